rtl/udf_gnt.sv
tb/unit/udf_gnt_tb.sv
