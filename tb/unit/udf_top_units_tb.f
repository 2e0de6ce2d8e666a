rtl/udf_top.sv
rtl/udf_sync.sv
rtl/udf_rst_sync.sv
rtl/udf_icg.sv
rtl/udf_cfg_if.sv
rtl/udf_regs.sv
rtl/udf_gnt.sv
rtl/udf_time.sv
rtl/udf_stitch.sv
rtl/udf_recent.sv
rtl/udf_ctx.sv
rtl/udf_sram_ctx.sv
rtl/udf_bdesc.sv
rtl/udf_egress.sv
rtl/udf_sram_store.sv
tb/macros/ICGx1_ASAP7_75t_R.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeram_256x64.sv
tb/unit/udf_port_model.sv
tb/unit/udf_top_units_tb.sv
