# CLOCKS
# cfg_clk is core_clk divided by two in the chip's clock unit, rising with it, so paths between
# the two are timed as synchronous.
create_clock -name core_clk -period 851 [get_ports core_clk]
create_clock -name cfg_clk -period 1702 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# TEST
# Functional mode holds both test inputs low, so the reset synchronizers are in the path and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 $outputs
set_load 8 [get_ports rs_* -filter "direction == output"]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# STREAM PORTS
set stream_in [get_ports {nd_* pt_*} -filter "direction == input"]
set stream_out [get_ports {nd_* pt_*} -filter "direction == output"]
set_input_delay {*}$core -max 340 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 340 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# RESULT PORTS
set result_in [get_ports rs_* -filter "direction == input"]
set result_out [get_ports rs_* -filter "direction == output"]
set_input_delay {*}$core -max 425 $result_in
set_input_delay {*}$core -min 0 $result_in
set_output_delay {*}$core -max 425 $result_out
set_output_delay {*}$core -min 0 $result_out

# REGISTER PORTS
set register_in [get_ports axil_* -filter "direction == input"]
set register_out [get_ports {axil_* irq} -filter "direction == output"]
set_input_delay {*}$cfg -max 766 $register_in
set_input_delay {*}$cfg -min 0 $register_in
set_output_delay {*}$cfg -max 766 $register_out
set_output_delay {*}$cfg -min 0 $register_out

# SCAN PORTS
# The chains carry no functional data, so they get half the core period on each side.
set scan_in [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -max 425 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 425 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# With scan_en held at 0 every scan flop takes its D input, and a scan input drives only the
# SI pin at the head of its chain, so no path of this mode starts there. The scan outputs are
# read only while shifting. Both are timed in mode shift (proof in the plan, Test). Here they
# keep a bound of two core periods, since the chain of cfg_clk flops makes them crossings too.
set_max_delay -ignore_clock_latency 1702 -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 1702 -to [get_ports {scan_out[*]}]

# RESETS
# Both resets are asserted asynchronously and pass a synchronizer in their own domain. The pin
# to the first stage is bounded to one period of its clock and has no hold check.
set_max_delay -ignore_clock_latency 851 -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1702 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
