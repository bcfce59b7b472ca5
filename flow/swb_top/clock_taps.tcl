set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TOP_TAP_BUFFER)]
if {$tap_master eq "NULL"} {
  utl::error FLW 957 "No tap buffer master $::env(TOP_TAP_BUFFER)"
}

# CHANNELS
# Partition columns and rows, from the partitions themselves.
set ::tap_columns {}
set north_bottom [[$block getCoreArea] yMax]
set north_top [[$block getCoreArea] yMin]
set south_top [[$block getCoreArea] yMin]
set south_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend ::tap_columns [list [$box xMin] [$box xMax]]
  if {[$box yMin] > $::trunk_y} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_top [expr {max($north_top, [$box yMax])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
  }
}
set ::tap_columns [lsort -unique -integer -index 0 $::tap_columns]
set ::tap_rows [list $south_bottom $south_top $north_bottom $north_top]
set core [$block getCoreArea]
set ::tap_strips [list [expr {([$core xMin] + [lindex $::tap_columns 0 0]) / 2}] \
  [expr {([lindex $::tap_columns 3 1] + [$core xMax]) / 2}]]
set ::tap_gaps {}
for {set k 1} {$k < 4} {incr k} {
  lappend ::tap_gaps [expr {([lindex $::tap_columns [expr {$k - 1}] 1] + [lindex $::tap_columns $k 0]) / 2}]
}

# The channel that holds X Y, and the trunk node that serves it. Registers
# in the spine take the nearest column buffer. The strips take the first or
# the fourth column's buffer, and a path along the spine and then up or down
# the strip. The gaps and the outer channels take the node beside the
# nearest gap, and a path up or down that gap.
proc tap_route {x y} {
  lassign $::tap_rows south_bottom south_top north_bottom north_top
  set side [expr {$y > $::trunk_y ? "north" : "south"}]
  if {$y >= $south_top && $y <= $north_bottom} {
    set best ""
    foreach column {0 1 2 3} {
      lassign [dict get $::trunk_nodes column_$column] node_x
      if {$best eq "" || abs($node_x - $x) < $distance} {
        set best $column
        set distance [expr {abs($node_x - $x)}]
      }
    }
    return [list spine_$best column_$best ""]
  }
  if {$x < [lindex $::tap_columns 0 0]} {
    return [list west_$side column_0 [lindex $::tap_strips 0]]
  }
  if {$x > [lindex $::tap_columns 3 1]} {
    return [list east_$side column_3 [lindex $::tap_strips 1]]
  }
  set gap 0
  for {set k 1} {$k <= 3} {incr k} {
    set gap_x [lindex $::tap_gaps [expr {$k - 1}]]
    if {$gap == 0 || abs($gap_x - $x) < $distance} {
      set gap $k
      set distance [expr {abs($gap_x - $x)}]
    }
  }
  set node [lindex {- leaf_west root leaf_east} $gap]
  set gap_x [lindex $::tap_gaps [expr {$gap - 1}]]
  if {$y > $north_top || $y < $south_bottom} {
    return [list ${side}_channel_gap_$gap $node $gap_x]
  }
  return [list gap_${gap}_$side $node $gap_x]
}

# A segment's tap: one buffer on its node, then repeaters along its path to
# X Y. Returns the tap buffer and the net that reaches X Y.
proc tap_build {name x y node route_x} {
  lassign [dict get $::trunk_nodes $node] node_x node_y node_net
  set master [[ord::get_db] findMaster $::env(TOP_TAP_BUFFER)]
  set net [clock_buffer clk_tap_$name $master $node_x $node_y $node_net]
  set tap [lindex $::clock_fixed_cells end]
  if {$route_x eq ""} {
    set points [list $node_x $node_y $x $node_y $x $y]
  } else {
    set points [list $node_x $node_y $route_x $node_y $route_x $y $x $y]
  }
  set net [clock_run clk_tap_${name}_run $master $net $points [ord::microns_to_dbu $::env(TOP_TRUNK_SEGMENT)]]
  list $tap $net
}

proc inst_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SEGMENT GATES
# Each gate and its enable register hang on the end of the gate's tap.
set ::tap_segments [dict create]
dict for {name gate} $::segment_gates {
  lassign [inst_point $gate] x y
  lassign [tap_route $x $y] key node route_x
  set label [string map {. _} $name]
  lassign [tap_build $label $x $y $node $route_x] tap net
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $net
  foreach pin [dict get $::gate_registers $name] {
    $pin disconnect
    $pin connect $net
  }
  dict set ::tap_segments $label [list $tap [[$gate findITerm GCLK] getNet] $node $key]
}

# UNGATED REGISTERS
# What is left on the clock port's net is grouped by channel and node. Each
# group gets a tap and, in place of a gate, a segment buffer at its centre.
set port_net [[$block findBTerm core_clk] getNet]
set groups [dict create]
foreach pin [$port_net getITerms] {
  if {![$pin isInputSignal] || [[$pin getInst] getName] eq "clk_trunk_root"} {
    continue
  }
  lassign [inst_point [$pin getInst]] x y
  dict lappend groups [tap_route $x $y] $pin
}
dict for {route pins} $groups {
  lassign $route key node route_x
  set x 0
  set y 0
  foreach pin $pins {
    lassign [inst_point [$pin getInst]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  lassign [tap_build ungated_$key $x $y $node $route_x] tap net
  set net [clock_buffer clk_segment_$key $tap_master $x $y $net]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  dict set ::tap_segments ungated_$key [list $tap $net $node $key]
  utl::info FLW 958 "Ungated segment $key: [llength $pins] clock pins on a tap from $node"
}
foreach pin [$port_net getITerms] {
  if {[[$pin getInst] getName] ne "clk_trunk_root"} {
    utl::error FLW 959 "[[$pin getInst] getName] is still on the core_clk port net"
  }
}

# LOAD BALANCE
# A node carries one tap input for each of its segments, and the east
# column's node has the most. The lighter nodes of each level get tap
# buffers that drive nothing, up to the heaviest node's count, as the tree
# builder's dummy loads do, so that every partition sees the same load.
set taps [dict create]
dict for {label segment} $::tap_segments {
  dict incr taps [lindex $segment 2]
}
set balance 0
foreach level {{leaf_west leaf_east} {column_0 column_1 column_2 column_3}} {
  set most 0
  foreach node $level {
    set count [expr {[dict exists $taps $node] ? [dict get $taps $node] : 0}]
    set most [expr {max($most, $count)}]
  }
  foreach node $level {
    lassign [dict get $::trunk_nodes $node] x y net
    set count [expr {[dict exists $taps $node] ? [dict get $taps $node] : 0}]
    for {set k $count} {$k < $most} {incr k} {
      set inst [odb::dbInst_create $block $tap_master clk_tap_balance_${node}_$k]
      clock_supplies $inst
      clock_place_fixed $inst $x $y
      [$inst findITerm A] connect $net
      lappend ::clock_fixed_cells $inst
      incr balance
    }
  }
}
utl::info FLW 963 "[dict size $::tap_segments] segment taps from the trunk and $balance balancing loads,\
  [llength $::clock_fixed_cells] clock cells fixed in all"
