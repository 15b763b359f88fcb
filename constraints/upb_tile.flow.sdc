# The stock flow reads a copy of this file from its results, so the path comes from the
# environment.
source $::env(UPB_CONSTRAINTS)/upb_tile.func.sdc

# TEST
# Layout times the scan enable, so that the shift paths into the scan inputs get their hold
# repair. The enable only changes around a shift of 5 ns, which is five core periods, so its
# own paths get that long. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup -start 5 -from [get_ports scan_en]
set_multicycle_path -hold -start 4 -from [get_ports scan_en]
