# BALANCE
# Centres the partitions' register latency (pin arrival plus the view's
# clock tree path, rising edge at the slow corner) on the top's registers.
# Delay buffers go ahead of whichever side is early: the trunk root, or
# TREE_ROOTS, the port's loads that the trunk script found ahead of the
# top's own tree. It runs after the trunk and again after the second trim.
set view_lib [lsearch -inline -glob $::env(ADDITIONAL_LIBS) *swb_part_slow.lib]
set text [read [open $view_lib]]
set tree_path {}
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 953 "$view_lib has no ${kind}_clock_tree_path rise value"
  }
  lappend tree_path $value
}

proc latency_centres {tree_path} {
  set top {}
  set partitions {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$master eq "swb_part"} {
      lappend partitions $arrival
    } else {
      lappend top $arrival
    }
  }
  set top [lsort -real $top]
  set partitions [lsort -real $partitions]
  lassign $tree_path tree_min tree_max
  set top_centre [expr {([lindex $top 0] + [lindex $top end]) / 2.0}]
  set part_centre [expr {([lindex $partitions 0] + $tree_min + [lindex $partitions end] + $tree_max) / 2.0}]
  utl::info FLW 954 [format "Top registers %.1f to %.1f ps, partition pins %.1f to %.1f ps, their registers %.1f to %.1f ps" \
    [lindex $top 0] [lindex $top end] [lindex $partitions 0] [lindex $partitions end] \
    [expr {[lindex $partitions 0] + $tree_min}] [expr {[lindex $partitions end] + $tree_max}]]
  return [expr {$top_centre - $part_centre}]
}

if {![info exists ::centre_count]} {
  set ::centre_count 0
}
set tolerance $::env(TOP_TRUNK_TOLERANCE)
set trunk_loads [list [[$block findInst clk_trunk_root] findITerm A]]
for {set count 1} {$count <= 40} {incr count} {
  estimate_parasitics -placement
  set offset [latency_centres $tree_path]
  if {abs($offset) <= $tolerance} {
    break
  }
  incr ::centre_count
  if {$offset > 0} {
    delay_ahead clk_trunk_delay_$::centre_count $trunk_loads
  } else {
    delay_ahead clk_tree_delay_$::centre_count $tree_roots
  }
}
if {abs($offset) > $tolerance} {
  utl::error FLW 955 [format "Partition and top latency centres still %.1f ps apart" $offset]
}
utl::info FLW 956 [format "Latency centres %.1f ps apart after %d delay buffers" $offset [expr {$count - 1}]]
