# LIBRARIES
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners {slow SS typical TT fast FF}
define_corners {*}[dict keys $corners]
dict for {corner corner_tag} $corners {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*VT_${corner_tag}_nldm_2*.lib*]] {
    read_liberty -corner $corner $lib
  }
  foreach lib [lsort [glob $lib_dir/fakeram_256x*.lib]] {
    read_liberty -corner $corner $lib
  }
  if {[dict exists $::env(VIEW_MACRO_LIBS) $corner]} {
    read_liberty -corner $corner [dict get $::env(VIEW_MACRO_LIBS) $corner]
  }
}

# DESIGN
read_db $::env(VIEW_DB)
source $::env(VIEW_LAYER_RC)
dict for {corner corner_tag} $corners {
  read_spef -corner $corner [string map [list CORNER $corner_tag] $::env(VIEW_SPEF)]
}

# CONSTRAINTS
# The SDC takes its mode from SIGNOFF_MODE, as in sign-off. With all three
# corners loaded, each port budget refers to the register whose clock
# arrival is nearest the mean at every corner.
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_MODE_SDC)
