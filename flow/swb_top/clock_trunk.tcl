set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
if {$trunk_master eq "NULL"} {
  utl::error FLW 950 "No trunk buffer master $::env(TOP_TRUNK_BUFFER)"
}
set segment [ord::microns_to_dbu $::env(TOP_TRUNK_SEGMENT)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK PINS
# ::trunk_gates holds the ICG of each partition's root gate by partition
# number. Each must drive that partition's clock pin and nothing else.
set columns {}
set north_bottom [[$block getCoreArea] yMax]
set south_top [[$block getCoreArea] yMin]
set ::trunk_pins [dict create]
dict for {index gate} $::trunk_gates {
  set partition [$block findInst u_part_$index]
  if {$partition eq "NULL"} {
    utl::error FLW 951 "No partition u_part_$index for gate [$gate getName]"
  }
  set loads {}
  foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  set pin [lindex $loads 0]
  if {[llength $loads] != 1 || [$pin getInst] ne $partition || [[$pin getMTerm] getSigType] ne "CLOCK"} {
    utl::error FLW 952 "Gate [$gate getName] must drive only the clock pin of u_part_$index"
  }
  lassign [center [$pin getBBox]] x y
  dict set ::trunk_pins $index [list $x $y]
  lappend columns $x
  set box [$partition getBBox]
  if {$index < 4} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set columns [lsort -integer -unique $columns]
if {[dict size $::trunk_pins] != 8 || [llength $columns] != 4} {
  utl::error FLW 953 "Found [dict size $::trunk_pins] partition clock pins at [llength $columns] columns, expected 8 at 4"
}

# NODES
# The spine's middle is a row edge. The leaf nodes lie halfway between the
# two columns that each serves and the root node halfway between the leaf
# nodes, so that every partition's pin is the same length of trunk away.
set ::trunk_y [expr {($north_bottom + $south_top) / 2}]
set leaf_west [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set leaf_east [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
set root_x [expr {($leaf_west + $leaf_east) / 2}]

# PARTITION GATES
# Each gate stands on the spine row next to its partition, straight below
# its clock pin, so that its drop to the pin is a few um and the same for
# every partition. The rows end at the partitions' halo, so the nearest
# free site to the partition's edge lies on that row.
# The RTL's gate cell is the weakest ICG, which gave a partition's clock pin
# about 150 ps of slew at SS, so a stronger one of the same threshold drives
# the pin.
set gate_master [[ord::get_db] findMaster $::env(TOP_PARTITION_GATE)]
if {$gate_master eq "NULL"} {
  utl::error FLW 955 "No partition gate master $::env(TOP_PARTITION_GATE)"
}
clock_sites_reset
set ::clock_fixed_cells {}
dict for {index gate} $::trunk_gates {
  if {![$gate swapMaster $gate_master]} {
    utl::error FLW 956 "Cannot make [$gate getName] a $::env(TOP_PARTITION_GATE)"
  }
  lassign [dict get $::trunk_pins $index] x y
  if {$index < 4} {
    set y [expr {$north_bottom - $row_height / 2}]
  } else {
    set y [expr {$south_top + $row_height / 2}]
  }
  clock_place_fixed $gate $x $y
  [$gate findITerm CLK] disconnect
  lappend ::clock_fixed_cells $gate
}

# FEED
# A root buffer at the core_clk pin, then repeaters along the spine to the
# root node at the east edge of the second gap.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
lassign [center [[lindex [$port getBPins] 0] getBBox]] port_x port_y
set core [$block getCoreArea]
set root_buffer_x [expr {max($port_x, [$core xMin]) + [$trunk_master getWidth]}]
set net [clock_buffer clk_trunk_root $trunk_master $root_buffer_x $port_y $port_net]
set net [clock_run clk_trunk_feed $trunk_master $net [list $port_x $port_y $port_x $::trunk_y $root_x $::trunk_y] $segment]
set root_net [clock_buffer clk_trunk_root_node $trunk_master $root_x $::trunk_y $net]

# BRANCHES, LEAF NODES AND COLUMN BUFFERS
set ::trunk_nodes [dict create root [list $root_x $::trunk_y $root_net]]
foreach side {west east} leaf_x [list $leaf_west $leaf_east] pair [list {0 1} {2 3}] {
  set net [clock_run clk_trunk_branch_$side $trunk_master $root_net [list $root_x $::trunk_y $leaf_x $::trunk_y] $segment]
  set leaf_net [clock_buffer clk_trunk_leaf_$side $trunk_master $leaf_x $::trunk_y $net]
  dict set ::trunk_nodes leaf_$side [list $leaf_x $::trunk_y $leaf_net]
  foreach column $pair {
    set x [lindex $columns $column]
    set net [clock_run clk_trunk_column_${column}_run $trunk_master $leaf_net [list $leaf_x $::trunk_y $x $::trunk_y] $segment]
    set column_net [clock_buffer clk_trunk_column_$column $trunk_master $x $::trunk_y $net]
    dict set ::trunk_nodes column_$column [list $x $::trunk_y $column_net]

    # DROPS
    foreach index [list $column [expr {$column + 4}]] {
      [[dict get $::trunk_gates $index] findITerm CLK] connect $column_net
    }
  }
}

utl::info FLW 954 [format "Clock trunk: %d cells fixed, root node at (%.2f, %.2f) um, leaf nodes at x %.2f and %.2f um" \
  [llength $::clock_fixed_cells] [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $::trunk_y] \
  [ord::dbu_to_microns $leaf_west] [ord::dbu_to_microns $leaf_east]]
