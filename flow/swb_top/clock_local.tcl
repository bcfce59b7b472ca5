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
    set output [odb::dbNet_create $block clk_local_${::local_count}_net]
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

# Drives PINS from NET. Above FANOUT pins, or beyond REACH, the pins are
# halved across the longer side of their box, and each half of more than one
# pin gets a buffer at its centre, which is halved again in the same way.
proc bisect_tree {net pins} {
  lassign [pins_box $pins] x0 y0 x1 y1
  if {[llength $pins] <= $::local_fanout && ($x1 - $x0) + ($y1 - $y0) <= $::local_reach} {
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    return 0
  }
  set depth 0
  foreach half [split_pins $pins [expr {([llength $pins] + 1) / 2}] 1e12] {
    if {[llength $half] == 1} {
      [lindex $half 0] disconnect
      [lindex $half 0] connect $net
      continue
    }
    set input [lindex [local_level $net $half [llength $half] 1e12] 0]
    set below [bisect_tree [[[$input getInst] findITerm Y] getNet] $half]
    set depth [expr {max($depth, $below + 1)}]
  }
  return $depth
}

# The gate drives its registers itself when they fit one group. Otherwise
# each group gets a buffer, and the buffers are driven through a halving
# tree, so that no net of it spans much more than its share of the gate's
# registers. In top-final-2 the buffers above the groups were grouped by
# count alone where the registers spread over the third and fourth columns,
# and such nets spanned 450 um (900 um of routed wire, one net for eight
# buffers). The gate then moves to the centre of what it drives, because
# placement puts it beside the logic of its enable, which can be a whole
# channel away from its registers.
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
    set levels [expr {1 + [bisect_tree $net $pins]}]
  }
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }

  # The gate is a weak cell. Where its loads still spread beyond reach, one
  # buffer at their centre drives them and the gate drives only that buffer.
  lassign [pins_box $loads] x0 y0 x1 y1
  if {[llength $loads] > 1 && ($x1 - $x0) + ($y1 - $y0) > $::local_reach} {
    set loads [local_level $net $loads [llength $loads] 1e12]
    incr levels
  }
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  lassign [pins_box $loads] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2 - [[$gate getMaster] getWidth] / 2}]
  set y [expr {($y0 + $y1) / 2 / $row_height * $row_height}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $levels
}
