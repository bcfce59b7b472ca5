set corner $::env(ABSTRACT_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*VT_${corner_tag}_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach lib [lsort [glob $lib_dir/fakeram_256x*.lib]] {
  read_liberty $lib
}

# DESIGN
read_db $::env(ABSTRACT_DB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# PARASITICS
# Before the tree the clock is ideal, and the clock pin of the view carries
# the whole flop load of the partition.
set placed 0
set clock_tree 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    incr placed
  }
  if {[string match clkbuf_* [$inst getName]]} {
    set clock_tree 1
  }
}
if {[file exists $::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} elseif {$placed > 0} {
  estimate_parasitics -placement
}
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
utl::info FLW 930 "Timing view $corner from $::env(ABSTRACT_DB), $placed placed cells, clock tree $clock_tree"

# VIEW
write_timing_model -library_name swb_part_$corner -cell_name swb_part $::env(ABSTRACT_LIB)
