rtl/udf_sync.sv
rtl/udf_rst_sync.sv
rtl/udf_cfg_if.sv
rtl/udf_regs.sv
tb/unit/udf_cfg_tb.sv
