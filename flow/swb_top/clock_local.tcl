set ::local_master [[ord::get_db] findMaster $::env(TOP_LOCAL_BUFFER)]
if {$::local_master eq "NULL"} {
  utl::error FLW 973 "No local clock buffer master $::env(TOP_LOCAL_BUFFER)"
}
set ::local_size $::env(TOP_LOCAL_SINKS)
set ::local_reach [ord::microns_to_dbu $::env(TOP_LOCAL_REACH)]
set ::local_fanout $::env(TOP_LOCAL_FANOUT)
if {![info exists ::local_count]} {
  set ::local_count 0
}

proc pin_point {pin} {
  set box [[$pin getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pins_box {pins} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach pin $pins {
    lassign [pin_point $pin] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  list $x0 $y0 $x1 $y1
}

# Halves PINS across the longer side of their box until every group has at
# most SIZE pins within a half perimeter of REACH.
proc split_pins {pins size reach} {
  lassign [pins_box $pins] x0 y0 x1 y1
  if {[llength $pins] <= 1 || ([llength $pins] <= $size && ($x1 - $x0) + ($y1 - $y0) <= $reach)} {
    return [list $pins]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [pin_point $pin] $axis] $pin]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size $reach] \
    [split_pins [lrange $sorted $half end] $size $reach]
}

# One buffer for every group of PINS on NET, at the group's centre.
# Returns the new buffers' inputs.
proc local_level {net pins size reach} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set inputs {}
  foreach group [split_pins $pins $size $reach] {
    set x 0
    set y 0
    foreach pin $group {
      lassign [pin_point $pin] px py
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $group] - [$::local_master getWidth] / 2}]
    set y [expr {$y / [llength $group] / $row_height * $row_height}]
    incr ::local_count
    set inst [odb::dbInst_create $block $::local_master clk_local_$::local_count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block clk_local_$::local_count]
    $output setSigType CLOCK
    foreach pin $group {
      $pin disconnect
      $pin connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    lappend inputs [$inst findITerm A]
  }
  return $inputs
}

# The gate drives its registers itself when they fit one group. Otherwise
# each group gets a buffer, and further levels are added only while the gate
# or a buffer would drive more than the fanout limit. Where the top level
# still spreads beyond reach, one buffer beside the gate drives it, so that
# the gate itself drives a short wire. The gate then moves to
# the centre of what it drives, because placement puts it beside the logic of
# its enable, which can be a whole channel away from its registers.
proc local_tree {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend pins $pin
    }
  }
  set levels 0
  if {[llength [split_pins $pins $::local_size $::local_reach]] > 1} {
    set pins [local_level $net $pins $::local_size $::local_reach]
    set levels 1
    while {[llength $pins] > $::local_fanout} {
      # Registers spread along a whole channel can leave every group at one
      # pin, so the level would never shrink. It is then grouped by count.
      set reach [expr {3 * $::local_reach}]
      if {[llength [split_pins $pins $::local_fanout $reach]] >= [llength $pins]} {
        set reach 1e12
      }
      set pins [local_level $net $pins $::local_fanout $reach]
      incr levels
    }
    lassign [pins_box $pins] x0 y0 x1 y1
    if {[llength $pins] > 1 && ($x1 - $x0) + ($y1 - $y0) > $::local_reach} {
      set pins [local_level $net $pins $::local_fanout 1e12]
      incr levels
    }
  }
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  lassign [pins_box $pins] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2 - [[$gate getMaster] getWidth] / 2}]
  set y [expr {($y0 + $y1) / 2 / $row_height * $row_height}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $levels
}
