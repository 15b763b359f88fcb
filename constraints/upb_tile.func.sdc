# CLOCKS
create_clock -name core_clk -period 851 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST
# Scan shift is timed in its own mode, so the enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
# The block's timing views are written without the driver, which the top's own cells replace.
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 $outputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TILE PORTS
# Every port has a register at both ends. The top takes 600 ps of the cycle, so 226 ps remain
# inside the tile after the setup uncertainty.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs
