# AXI4-LITE PORTS IN SHIFT MODE
# Shift mode clocks these ports with core_clk at no delay, while functional mode clocks them with
# cfg_clk, so only shift mode times them against the core tree's mean arrival. The layout reads
# that check 32 ps better than sign-off does on axil_wdata[26] into the register block (release
# run, top_route_26, where sign-off read -7.2 ps). 25 ps of it is the cfg_clk port wire, which runs
# 87 um up the channel beside the scan nets: the router's extraction reads it 9.6 fF, sign-off's
# 14.1 fF with 5.0 fF of coupling to those nets. The routed design's hold repair therefore takes
# this check with 30 ps in hand on the inputs. Taken into the whole flow instead, the check moved
# placement enough for global routing to end 3 tracks over at the mouth of that channel.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -min -30 -add_delay [get_ports axil_* -filter "direction == input"]
set_output_delay {*}$core -min 0 -add_delay [get_ports {axil_* irq} -filter "direction == output"]
