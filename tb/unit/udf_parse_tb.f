rtl/udf_parse.sv
rtl/udf_parse_walk.sv
rtl/udf_parse_decode.sv
rtl/udf_hec.sv
tb/unit/udf_parse_tb.sv
