# The stock flow reads a copy of this file from its results, so the path comes from the
# environment.
source $::env(UPB_CONSTRAINTS)/upb_top.func.sdc

# TEST
# Layout times the scan enable, so that the shift paths into the scan inputs get their hold
# repair. The enable only changes around a shift of 5 ns, which is five core periods, so its
# own paths get that long, counted in core periods also where cfg_clk captures. The sign-off
# modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup -start 5 -from [get_ports scan_en]
set_multicycle_path -hold -start 4 -from [get_ports scan_en]

# Shift mode times the reset pins, which functional mode bounds without a hold check, so the
# layout repairs their hold as well.
unset_path_exceptions -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Functional mode gives the reset pins no input delay, while shift mode clocks them with core_clk
# at no delay, so the layout takes that hold check from shift mode.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {core_rst_n cfg_rst_n}]

# Flat timing across the hierarchy takes the ports' reference from every register, the tiles'
# included, and at FF read hold at nd_tdata[24] 0.1 ps short (top_route_10), where the layout
# repairs hold to a margin of 10 ps against the top's registers alone. The layout keeps 10 ps
# more hold on the stream inputs. On the result inputs that margin cost rs_tready's paths into
# the packer four hold buffers and 4.3 ps of setup at sign-off (top_route_15), so they keep
# the functional constraint.
set_input_delay {*}$core -min -10 $stream_in
