rtl/mcdp_rs_pkg.sv
rtl/mcdp_rs_enc.sv
rtl/mcdp_rs_dec.sv
tests/unit/rs_codec_tb.sv
