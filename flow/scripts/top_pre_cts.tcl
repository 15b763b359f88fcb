set sram_clocks detach
source [file join [file dirname [info script]] sram_clocks.tcl]
