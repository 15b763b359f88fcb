# AXI4-LITE PORTS IN SHIFT MODE
# Shift mode clocks these ports with core_clk at no delay, while functional mode clocks them with
# cfg_clk, whose registers sit later in their tree than core_clk's mean arrival. Timed with
# cfg_clk alone, the layout left axil_wdata[26] 7.2 ps short of hold in shift mode at SS (release
# run, top_route_26). Taken into the whole flow, the same check moved placement enough for global
# routing to end 3 tracks over above tile 2, so only the routed design's hold repair takes it.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -min 0 -add_delay [get_ports axil_* -filter "direction == input"]
set_output_delay {*}$core -min 0 -add_delay [get_ports {axil_* irq} -filter "direction == output"]
