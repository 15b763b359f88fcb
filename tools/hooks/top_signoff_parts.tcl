# NOISE CURES
# The router's repair buffers nets into and over hardened blocks against crosstalk, which no
# limit of ours asks for. At the top that was 30,487 buffers at global route, which broke timing
# by 561 ps and left 5,772 tracks of overflow (top_route_3).
set_signoff_parts -noise_cures 0

# PORT EDGES
source [file join [file dirname [info script]] .. .. flow scripts top_port_edges.tcl]
