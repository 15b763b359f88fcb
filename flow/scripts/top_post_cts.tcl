set sram_clocks attach
source [file join [file dirname [info script]] sram_clocks.tcl]
global_connect
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] scan_leaves.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
