source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# CONSTRAINTS
# Mission mode, as sign-off times it first.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SWB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set summary [open $::env(REPORTS_DIR)/3_place_summary.txt w]

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set free_area [expr {$core_area - $macro_area}]
puts $summary [format "core area %.0f um2, partitions %.0f um2, channels %.0f um2" $core_area $macro_area $free_area]
puts $summary [format "top cells %d (taps included), %.0f um2, %.1f%% of the channels" $cells $cell_area [expr {100 * $cell_area / $free_area}]]
puts $summary [format "utilization %.1f%% (cells and partitions over the core)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# TIMING
puts $summary [format "worst setup slack %.1f ps (slow), total %.1f ps, %d endpoints failing" \
  [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max]]
puts $summary [format "worst hold slack %.1f ps (fast), total %.1f ps, %d endpoints failing" \
  [worst_slack -min] [total_negative_slack -min] [sta::endpoint_violation_count min]]
close $summary

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/3_place_setup_ends.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/3_place_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/3_place_hold_ends.txt

# PICTURE
proc box_line {kind box} {
  format "%s %.3f %.3f %.3f %.3f" $kind \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}
set box_file $::env(RESULTS_DIR)/3_place_boxes.txt
set boxes [open $box_file w]
puts $boxes [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind partition
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[regexp {^(DFF|SDF|ASYNC)} $name] && [string match u_xbar.* [$inst getName]]} {
    set kind crossbar_flop
  } elseif {[regexp {^(DFF|SDF|ASYNC)} $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } else {
    set kind cell
  }
  puts $boxes [box_line $kind [$inst getBBox]]
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    puts $boxes [box_line pin [$pin getBBox]]
  }
}
close $boxes
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] place_image.py] $box_file \
  [file normalize $::env(WORK_HOME)/swb_top_placed.png]
