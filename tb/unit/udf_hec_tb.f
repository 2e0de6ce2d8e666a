rtl/udf_hec.sv
tb/unit/udf_hec_tb.sv
