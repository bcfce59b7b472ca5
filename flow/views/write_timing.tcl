set corner $::env(VIEW_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*VT_${corner_tag}_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach lib [lsort [glob $lib_dir/fakeram_256x*.lib]] {
  read_liberty $lib
}
if {$::env(VIEW_MACRO_LIB) ne ""} {
  read_liberty $::env(VIEW_MACRO_LIB)
}

# DESIGN
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_LAYER_RC)

# PARASITICS
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# VIEW
set design $::env(VIEW_DESIGN)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIB)
