rtl/upb_pkg.sv
rtl/upb_lsu.sv
tests/lsu/upb_lsu_tb.sv
