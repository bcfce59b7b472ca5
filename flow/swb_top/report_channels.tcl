set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 970 "No global routing grid to report channels from"
}

# CHANNELS
# Horizontal channels run the full core width. Strips and gaps are counted
# only beside the partition rows, so that no gcell is counted twice.
set columns {}
set die_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_bottom [$core yMax]
set south_top [$core yMin]
set north_bottom [$core yMax]
set north_top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend columns [$box xMin] [$box xMax]
  if {[$box yMin] < $die_middle} {
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_top [expr {max($north_top, [$box yMax])}]
  }
}
set columns [lsort -integer -unique $columns]
set channels [list \
  north [list [$core xMin] $north_top [$core xMax] [$core yMax]] \
  spine [list [$core xMin] $south_top [$core xMax] $north_bottom] \
  south [list [$core xMin] [$core yMin] [$core xMax] $south_bottom]]
set edges [concat [$core xMin] $columns [$core xMax]]
set names {west gap_1 gap_2 gap_3 east}
set index 0
foreach {x0 x1} $edges {
  foreach {row y0 y1} [list north $north_bottom $north_top south $south_bottom $south_top] {
    lappend channels "[lindex $names $index]_$row" [list $x0 $y0 $x1 $y1]
  }
  incr index
}

# USAGE
# Capacity and usage are in tracks summed over the gcells whose centre lies
# in the channel; overflow sums each gcell's excess.
set xs [$grid getGridX]
set ys [$grid getGridY]
set layers {}
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
for {set level $lowest} {$level <= $highest} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}
set report [open $::env(REPORTS_DIR)/5_1_channels.txt w]
puts $report [format "%-12s %-5s %10s %10s %6s %9s" channel layer capacity usage use% overflow]
foreach {name box} $channels {
  lassign $box x0 y0 x1 y1
  foreach layer $layers {
    set capacity 0.0
    set usage 0.0
    set overflow 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
      if {$x < $x0 || $x >= $x1} {
        continue
      }
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
        if {$y < $y0 || $y >= $y1} {
          continue
        }
        set cell_capacity [$grid getCapacity $layer $i $j]
        set cell_usage [$grid getUsage $layer $i $j]
        set capacity [expr {$capacity + $cell_capacity}]
        set usage [expr {$usage + $cell_usage}]
        set overflow [expr {$overflow + max(0.0, $cell_usage - $cell_capacity)}]
      }
    }
    set share [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
    puts $report [format "%-12s %-5s %10.0f %10.0f %6.1f %9.0f" $name [$layer getName] $capacity $usage $share $overflow]
  }
}
close $report
utl::info FLW 971 "Channel track use written to [file tail $::env(REPORTS_DIR)]/5_1_channels.txt"

# GCELL MAP
# Capacity and usage per gcell and direction, for the congestion picture.
set map [open $::env(REPORTS_DIR)/5_1_gcells.csv w]
puts $map "x0_um,y0_um,x1_um,y1_um,horizontal_capacity,horizontal_usage,vertical_capacity,vertical_usage"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set totals [dict create HORIZONTAL {0 0} VERTICAL {0 0}]
    foreach layer $layers {
      lassign [dict get $totals [$layer getDirection]] capacity usage
      dict set totals [$layer getDirection] [list [expr {$capacity + [$grid getCapacity $layer $i $j]}] \
        [expr {$usage + [$grid getUsage $layer $i $j]}]]
    }
    puts $map [format "%.3f,%.3f,%.3f,%.3f,%s,%s" \
      [ord::dbu_to_microns [lindex $xs $i]] [ord::dbu_to_microns [lindex $ys $j]] \
      [ord::dbu_to_microns [lindex $xs [expr {$i + 1}]]] [ord::dbu_to_microns [lindex $ys [expr {$j + 1}]]] \
      [join [dict get $totals HORIZONTAL] ,] [join [dict get $totals VERTICAL] ,]]
  }
}
close $map
utl::info FLW 972 "Gcell capacity and usage written to [file tail $::env(REPORTS_DIR)]/5_1_gcells.csv"
