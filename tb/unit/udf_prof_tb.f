rtl/udf_prof.sv
rtl/udf_sram_prof.sv
tb/macros/fakeram7_128x64.sv
tb/unit/udf_prof_tb.sv
