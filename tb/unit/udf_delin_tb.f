rtl/udf_delin.sv
rtl/udf_delin_corr.sv
rtl/udf_grant_queue.sv
rtl/udf_descr.sv
rtl/udf_compact.sv
tb/unit/udf_delin_tb.sv
