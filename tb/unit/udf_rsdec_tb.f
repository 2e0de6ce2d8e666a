rtl/udf_rs_pkg.sv
rtl/udf_rsdec.sv
rtl/udf_rs_syndrome.sv
rtl/udf_rs_solver.sv
rtl/udf_rs_chien.sv
rtl/udf_rs_forney.sv
rtl/udf_gf_mul.sv
rtl/udf_gf_inv.sv
rtl/udf_sram_cwbuf.sv
tb/macros/fakeregfile_128x64.sv
tb/unit/udf_rsdec_tb.sv
