rtl/upb_pkg.sv
rtl/upb_sram_256x64.sv
rtl/upb_sram_256x128.sv
rtl/upb_round_robin.sv
rtl/upb_xbar_queue.sv
rtl/upb_xbar.sv
rtl/upb_node_store.sv
rtl/upb_particle_buffer.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
tests/xbar/upb_xbar_tb.sv
