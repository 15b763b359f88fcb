rtl/upb_pkg.sv
rtl/upb_cfg_regs.sv
rtl/upb_core_csr.sv
tests/regs/upb_regs_tb.sv
