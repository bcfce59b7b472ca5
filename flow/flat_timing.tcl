set corner $::env(FLAT_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
set block_module $::env(FLAT_BLOCK_MODULE)

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*VT_${corner_tag}_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach lib [lsort [glob $lib_dir/fakeram_256x*.lib]] {
  read_liberty $lib
}

# NETLISTS
# The partition netlist defines the module that every copy at the top refers to.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BLOCK_NETLIST)
link_design $::env(FLAT_TOP)

set copies {}
foreach cell [get_cells -filter "ref_name == $block_module"] {
  lappend copies [get_full_name $cell]
}
set copies [lsort $copies]
puts "flat_timing: copies [llength $copies] $copies"
puts "flat_timing: instances [llength [get_cells -hierarchical *]]"

# CONSTRAINTS
# The top SDC takes its mode from SIGNOFF_MODE and propagates the clocks once
# the tree is built.
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The partition SDC gives the RAMs, which have a typical view only, twice the
# standard-cell margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x*]

# PARASITICS
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(FLAT_BLOCK_SPEF)
  }
  puts "flat_timing: parasitics spef"

  # Drivers without parasitics are harmless only where they drive nothing, as
  # unused inputs and the tree's dummy loads do.
  set annotation $::env(FLAT_REPORTS)/${corner}_annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  set file [open $annotation]
  set text [read $file]
  close $file
  set partial [expr {[regexp {Found (\d+) partially unannotated} $text -> count] ? $count : -1}]
  set unannotated 0
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    incr unannotated
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      lappend loaded $name
    }
  }
  puts "flat_timing: annotation $unannotated [llength $loaded] $partial [lrange $loaded 0 4]"
} else {
  puts "flat_timing: parasitics none"
}

# SLACK
set side [expr {$corner eq "slow" ? "max" : "min"}]
puts "flat_timing: worst_slack $side [format %.1f [worst_slack -$side]]"
puts "flat_timing: total_negative_slack $side [format %.1f [total_negative_slack -$side]]"
report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
  > $::env(FLAT_REPORTS)/${corner}_paths.rpt
report_clock_latency -clock core_clk > $::env(FLAT_REPORTS)/${corner}_latency.rpt

# SCAN ENABLE
# Shift mode leaves scan_en free, so its paths reach every scan enable and
# clock gate test pin, at the top and in every copy.
if {$::env(FLAT_MODE) eq "shift"} {
  # One path a path group, worst first. A constant scan_en leaves no path,
  # or one of unbounded slack.
  set scan_paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $scan_paths] >= 1} {
    set scan_path [lindex $scan_paths 0]
    set scan_slack [get_property $scan_path slack]
    set scan_end [lindex [get_property $scan_path points] end]
    if {[string is double -strict $scan_slack] && abs($scan_slack) < 1e9} {
      puts "flat_timing: scan_en_slack $side [format %.1f $scan_slack]\
        [format %.1f [get_property $scan_end arrival]] [get_full_name [get_property $scan_end pin]]"
    }
  }
  report_checks -from [get_ports scan_en] -path_delay $side -group_path_count 3 -digits 1 \
    > $::env(FLAT_REPORTS)/${corner}_scan_en.rpt
}

# SKEW
# Arrival of the rising clock edge at every core_clk register pin, flops and
# RAMs, at the top and in every copy. Midway between the early and the late
# arrival is the latency without the OCV derate.
set pins [all_registers -clock_pins -clock core_clk]
set low ""
set high ""
set counted {}
set level_low {}
set level_high {}
set outside 0
foreach pin $pins {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  # A register behind a clock gate whose enable is held at 1 gets no rising
  # edge in the timer, and an unbounded arrival.
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e9 || abs($late) > 1e9} {
    incr outside
    continue
  }
  set latency [expr {($early + $late) / 2.0}]
  set name [get_full_name $pin]
  set level [lindex [split $name /] 0]
  if {$level ni $copies} {
    set level top
  }
  dict incr counted $level
  if {![dict exists $level_low $level] || $latency < [dict get $level_low $level]} {
    dict set level_low $level $latency
  }
  if {![dict exists $level_high $level] || $latency > [dict get $level_high $level]} {
    dict set level_high $level $latency
  }
  if {$low eq "" || $latency < [lindex $low 0]} {
    set low [list $latency $name]
  }
  if {$high eq "" || $latency > [lindex $high 0]} {
    set high [list $latency $name]
  }
}
puts "flat_timing: registers [llength $pins] without_arrival $outside by_level $counted"
set skew_report [open $::env(FLAT_REPORTS)/${corner}_skew.rpt w]
dict for {level count} $counted {
  puts $skew_report [format "%-10s %6d registers, latency %7.1f to %7.1f ps" $level $count \
    [dict get $level_low $level] [dict get $level_high $level]]
}
close $skew_report
if {$low ne ""} {
  puts "flat_timing: latency_min [format %.1f [lindex $low 0]] [lindex $low 1]"
  puts "flat_timing: latency_max [format %.1f [lindex $high 0]] [lindex $high 1]"
  puts "flat_timing: skew [format %.1f [expr {[lindex $high 0] - [lindex $low 0]}]]"
}
puts "flat_timing: done"
