# ESTIMATES
# Estimates before routing follow the platform's extraction rules, also where the stock stages
# source setRC.tcl again. With the platform's wire values alone, global routing of top_route_16
# read the registers' clock 40 ps late at FF and 70 ps at SS against the routed extraction and
# the tiles' clock pins only 15 and 22 ps late, and its hold repair padded paths that met.
set_extraction_rules_file -flow $::env(RCX_RULES)
