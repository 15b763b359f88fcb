# ESTIMATES
# The router's own estimate settings, where it has any (tools/), hold for the tree and its repair.
if {[info exists ::env(UPB_ESTIMATES_TCL)]} { source $::env(UPB_ESTIMATES_TCL) }

# SRAM CLOCKS
set sram_clocks detach
source [file join [file dirname [info script]] sram_clocks.tcl]
