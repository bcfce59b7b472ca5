
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(PLACED_DB)
foreach mode {flow func shift} {
  if {$mode eq "flow"} { unset -nocomplain ::env(SIGNOFF_MODE) } else { set ::env(SIGNOFF_MODE) $mode }
  read_sdc $::env(PART_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "=== MODE $mode"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  if {$mode ne "shift"} {
    report_checks -path_delay max -corner slow -group_path_count 5 -format end
    report_checks -path_delay min -corner fast -group_path_count 5 -format end
  }
  if {$mode eq "func"} {
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
    check_setup -verbose
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
}
