set block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
if {$::trunk_master eq "NULL"} {
  utl::error FLW 950 "No trunk buffer master $::env(TOP_TRUNK_BUFFER)"
}
set ::delay_master [[ord::get_db] findMaster $::env(TOP_TRUNK_DELAY_BUFFER)]
if {$::delay_master eq "NULL"} {
  utl::error FLW 950 "No delay buffer master $::env(TOP_TRUNK_DELAY_BUFFER)"
}
set ::segment [ord::microns_to_dbu $::env(TOP_TRUNK_SEGMENT)]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer at X Y whose input joins NET. Returns its output net.
proc trunk_buffer {name master x y net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $output
}

# Repeaters from FROM to TO, no further apart than the segment length, with
# the last one at TO. Returns the net that the last one drives.
proc trunk_run {name net from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set steps [expr {max(1, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $::segment)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    set net [trunk_buffer ${name}_$step $::trunk_master $x $y $net]
  }
  return $net
}

# A delay buffer between LOADS and the net that they are on.
proc delay_ahead {name loads} {
  set net [[lindex $loads 0] getNet]
  lassign [center [[lindex $loads 0] getBBox]] x y
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  foreach load $loads {
    $load disconnect
  }
  set output [trunk_buffer $name $::delay_master $x [expr {$y / $row_height * $row_height}] $net]
  foreach load $loads {
    $load connect $output
  }
}

# PORT
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set tree_roots [$port_net getITerms]
set port_box [[lindex [$port getBPins] 0] getBBox]
lassign [center $port_box] port_x port_y
set core [$block getCoreArea]
set port_x [expr {max($port_x, [$core xMin] + [ord::microns_to_dbu 2])}]

# GATE COLUMNS
# The eight gates stand at four column positions, north and south of the
# spine, so the trunk is an H in one dimension: a run to the middle of the
# columns, two equal runs to the middle of each column pair, and one buffer
# there for its four gates.
set gate_pins {}
set columns {}
set spine_y 0
foreach gate [$block getInsts] {
  if {![regexp {^u_clk_ctrl\.part_gate\[\d\]\.} [string map {\\ {}} [$gate getName]]]
      || ![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set pin [$gate findITerm CLK]
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] getName] eq "swb_part"} {
      lassign [center [$load getBBox]] x y
    }
  }
  lassign [center [$pin getBBox]] gate_x gate_y
  lappend gate_pins [list $x $pin]
  lappend columns $x
  incr spine_y $gate_y
}
set spine_y [expr {$spine_y / [llength $gate_pins]}]
set columns [lsort -integer -unique $columns]
if {[llength $gate_pins] != 8 || [llength $columns] != 4} {
  utl::error FLW 951 "Found [llength $gate_pins] partition clock gates at [llength $columns] columns, expected 8 at 4"
}
set middle [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set west_pair [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_pair [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]

# TRUNK
set root [trunk_buffer clk_trunk_root $::trunk_master $port_x $port_y $port_net]
set middle_net [trunk_run clk_trunk_middle $root [list $port_x $port_y] [list $middle $spine_y]]
set west_net [trunk_run clk_trunk_west $middle_net [list $middle $spine_y] [list $west_pair $spine_y]]
set east_net [trunk_run clk_trunk_east $middle_net [list $middle $spine_y] [list $east_pair $spine_y]]
foreach entry $gate_pins {
  lassign $entry x pin
  $pin connect [expr {$x < $middle ? $west_net : $east_net}]
}
utl::info FLW 952 "Partition clock trunk from core_clk to [llength $gate_pins] gates built."
