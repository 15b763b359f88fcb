# The views' make rule gives the path, as the flow's constraints do.
source $::env(UPB_CONSTRAINTS)/upb_top.func.sdc

# TEST
# One view serves both modes, so the test inputs stay free and get arcs against both clocks.
unset_case_analysis [get_ports {test_mode scan_en}]

# RESETS AND SCAN PORTS
# A Liberty arc carries no exception, so the reset and scan ports lose their path delays and the
# reset pins their false hold path. Their arcs are then the plain setup, hold and clock-to-output
# of the register behind each, which shift mode needs, and which functional mode's chip timing
# can bound again by its own exceptions.
unset_path_exceptions -from [get_ports {core_rst_n cfg_rst_n scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
