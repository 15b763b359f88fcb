# Both corners stand in this session, so that the port budgets count from the register nearest
# the mean arrival at SS and at FF together. No timing view is written here.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach kind {AO OA SIMPLE} { read_liberty -corner $corner $lib_dir/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_211120.lib.gz }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach lib $::env(SDC_MACRO_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
}
read_db $::env(SDC_ODB)

# The parasitics come first, since the budgets' reference register is chosen as the SDC is read.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef -corner slow $::env(SDC_SPEF)
read_spef -corner fast $::env(SDC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE_FILE)
write_sdc -no_timestamp $::env(SDC_OUT)
