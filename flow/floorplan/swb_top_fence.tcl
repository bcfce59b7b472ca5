set block [ord::get_db_block]
set core [$block getCoreArea]
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]

# PARTITION EDGES
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set east_edge [$core xMin]
set north_bottom [$core yMax]
set north_top [$core yMin]
set south_top [$core yMin]
set south_bottom [$core yMax]
set column_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set east_edge [expr {max($east_edge, [$box xMax])}]
  lappend column_edges [$box xMin] [$box xMax]
  if {[$box yMin] > $die_middle} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_top [expr {max($north_top, [$box yMax])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
  }
}

# GROUPS
# The crossbar is placed in bit slices. The partitions obstruct M1 to M6 and
# the top has no horizontal layer above them, so the record buses can only
# gather in a vertical channel. Held in the spine, the select and its buses
# overflowed the spine's horizontal tracks at global route; held whole in the
# gap east of the third partition column, the eight-way data select of every
# port overflowed the gap's vertical tracks. In a slice, every buffer entry,
# port select and output place of a few record data bits sit together, so the
# select's wires stay inside the slice and only the record buses and the
# select controls run along the channel. Slices fill the gap column and the
# east strip. The control of the crossbar (loop fronts, fill and shift state,
# port queues, flags) is fenced in the spine between the two.
proc data_bit {name} {
  set name [string map {\\ {}} $name]
  # Buffer entries: a record is data, last, empty and a one-hot port (70
  # bits). Synthesis packs some buffers two entries to a word.
  if {[regexp {^u_xbar\.g_part\[\d+\]\.entry\[\d+\]\[(\d+)\]} $name -> index]} {
    return [expr {$index % 70 - 6}]
  }
  # Skid places: data, last and empty (66 bits).
  if {[regexp {^u_xbar\.g_port\[\d+\]\.skid_(first|second)\[(\d+)\]} $name -> place index]} {
    return [expr {$index % 66 - 2}]
  }
  if {[regexp {^u_xbar\.rd_rec_data\[(\d+)\]} $name -> index]} {
    return [expr {$index % 64}]
  }
  return -1
}

proc register_group {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_(fig_in|cdc|regs|status)\.} $name]} {
    return input_stage
  }
  if {[string match u_band.* $name]} {
    return band_map
  }
  if {[string match u_req_route.* $name]} {
    return request_router
  }
  if {![string match u_xbar.* $name]} {
    return ""
  }
  set bit [data_bit $name]
  if {$bit < 0} {
    return xbar_control
  }
  return "xbar_slice_[expr {$bit / $::env(XBAR_SLICE_BITS)}]"
}

proc is_sequential {inst} {
  regexp {^(DFF|SDF|ASYNC|ICG)} [[$inst getMaster] getName]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# REGISTERS
set owner [dict create]
set registers {}
foreach inst [$block getInsts] {
  if {[is_sequential $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
    dict set owner [$inst getName] [register_group [$inst getName]]
    lappend registers $inst
  }
}

# A clock gate goes with its registers when they all belong to one group.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set groups {}
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    set load [[$pin getInst] getName]
    if {[$pin isInputSignal]} {
      lappend groups [expr {[dict exists $owner $load] ? [dict get $owner $load] : ""}]
    }
  }
  set groups [lsort -unique $groups]
  dict set owner [$inst getName] [expr {[llength $groups] == 1 ? [lindex $groups 0] : ""}]
  lappend registers $inst
}

# Synthesis flattens the top, so the logic is found by tracing back from the
# registers. A cell joins a group when every register it feeds is in that group.
set starts [dict create]
foreach register $registers {
  dict lappend starts [dict get $owner [$register getName]] $register
}
set feeds [dict create]
dict for {group pending} $starts {
  set seen [dict create]
  while {$pending ne {}} {
    set inst [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isInputSignal] || $net eq "NULL" || [[$pin getMTerm] getName] in {CLK SE SI}
          || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach driver [$net getITerms] {
        set cell [$driver getInst]
        if {![$driver isOutputSignal] || [[$cell getMaster] isBlock] || [is_sequential $cell]} {
          continue
        }
        dict lappend feeds [$cell getName] $group
        lappend pending $cell
      }
    }
  }
}

set members [dict create]
foreach register $registers {
  set group [dict get $owner [$register getName]]
  if {$group ne ""} {
    dict lappend members $group $register
  }
}
dict for {name groups} $feeds {
  set group [lindex $groups 0]
  if {[llength $groups] == 1 && $group ne ""} {
    dict lappend members $group [$block findInst $name]
  }
}
set member_area [dict create]
dict for {group insts} $members {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [cell_area $inst]}]
  }
  dict set member_area $group $area
}

# FENCES
# The control sits in the gap column, centred on the spine, so that it is
# beside every slice and leaves the spine's tracks to the buses. Slices fill
# the rest of the gap column, the east strip (short of a column at the die
# edge that stays free for the render port buffers), and the north and south
# channels over the third and fourth partition columns, where the record
# buses of their rows arrive. The global placer bounds a fence by its
# bounding box and ignores the partitions inside it, so each fence is a
# single rectangle in a channel.
set column_edges [lsort -integer -unique $column_edges]
if {[llength $column_edges] != 8} {
  utl::error FLW 964 "Expected four partition columns, found edges at $column_edges"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc row_above {y} {
  upvar core core row_height row_height
  expr {[$core yMin] + int(ceil(double($y - [$core yMin]) / $row_height)) * $row_height}
}
proc row_below {y} {
  upvar core core row_height row_height
  expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}
}
set gap_x0 [expr {[lindex $column_edges 5] + $halo_x}]
set gap_x1 [expr {[lindex $column_edges 6] - $halo_x}]
set strip_x0 [expr {$east_edge + $halo_x}]
set strip_x1 [expr {[$core xMax] - [ord::microns_to_dbu $::env(XBAR_FENCE_PORT_COLUMN)]}]
set outer_x0 [expr {[lindex $column_edges 4] + $halo_x}]
set outer_x1 [expr {[lindex $column_edges 7] - $halo_x}]
set north_y0 [row_above [expr {$north_top + $halo_y}]]
set south_y1 [row_below [expr {$south_bottom - $halo_y}]]

# Control: as tall as its cells need at the control utilization.
set control_area [expr {[dict get $member_area xbar_control] * 100.0 / $::env(XBAR_CONTROL_UTILIZATION)}]
set control_rows [expr {int(ceil($control_area / [ord::dbu_to_microns [expr {$gap_x1 - $gap_x0}]] \
  / [ord::dbu_to_microns $row_height] / 2.0))}]
set spine_middle [row_below [expr {($south_top + $north_bottom) / 2}]]
set control_y0 [expr {$spine_middle - $control_rows * $row_height}]
set control_y1 [expr {$spine_middle + $control_rows * $row_height}]
set boxes [dict create xbar_control [list $gap_x0 $control_y0 $gap_x1 $control_y1]]

# Slices: each area is cut into equal parts along its long side.
set areas [list \
  [list $gap_x0 $control_y1 $gap_x1 $north_y0] $::env(XBAR_GAP_SLICES) \
  [list $gap_x0 $south_y1 $gap_x1 $control_y0] $::env(XBAR_GAP_SLICES) \
  [list $strip_x0 [$core yMin] $strip_x1 [$core yMax]] $::env(XBAR_STRIP_SLICES) \
  [list $outer_x0 $north_y0 $outer_x1 [$core yMax]] $::env(XBAR_OUTER_SLICES) \
  [list $outer_x0 [$core yMin] $outer_x1 $south_y1] $::env(XBAR_OUTER_SLICES)]
set slice 0
foreach {area count} $areas {
  lassign $area x0 y0 x1 y1
  for {set k 0} {$k < $count} {incr k} {
    if {$y1 - $y0 > $x1 - $x0} {
      set rows [expr {($y1 - $y0) / $row_height}]
      set box [list $x0 [expr {$y0 + $rows * $k / $count * $row_height}] \
        $x1 [expr {$y0 + $rows * ($k + 1) / $count * $row_height}]]
    } else {
      set box [list [expr {$x0 + ($x1 - $x0) * $k / $count}] $y0 [expr {$x0 + ($x1 - $x0) * ($k + 1) / $count}] $y1]
    }
    dict set boxes xbar_slice_$slice $box
    incr slice
  }
}
# Input stage, band map and request router: the input stage (figure input,
# registers and their crossing) in the west strip beside its pins, and the
# band map above the spine and the request router below it in the gap east
# of the second partition column. They filled the spine before, which left
# it too few tracks for the buses that must pass along it (top-grt-5). The
# band map's request starts and widths (114 bits) feed the router, and
# fenced one gap apart they were 169 of the 1,424 nets across the second
# column (top-place-16). Each is only as tall as its cells need, since the
# router's tile registers fan out to the whole router, and both end at the
# partition rows, since the crossing with the spine overflowed when they
# filled it (top-place-18).
dict set boxes input_stage [list [expr {[$core xMin] + [ord::microns_to_dbu $::env(XBAR_FENCE_PORT_COLUMN)]}] \
  [$core yMin] [expr {[lindex $column_edges 0] - $halo_x}] [$core yMax]]
# With TOP_LOGIC_FENCES = channels, both go instead to the north and south
# channels over the first two columns, which leaves the spine crossing at
# the second gap free but lengthens their paths to the partitions.
if {$::env(TOP_LOGIC_FENCES) eq "channels"} {
  set logic_x0 [expr {[lindex $column_edges 0] + $halo_x}]
  set logic_x1 [expr {[lindex $column_edges 3] - $halo_x}]
  dict set boxes band_map [list $logic_x0 $north_y0 $logic_x1 [$core yMax]]
  dict set boxes request_router [list $logic_x0 [$core yMin] $logic_x1 $south_y1]
} elseif {$::env(TOP_LOGIC_FENCES) eq "gap"} {
  set logic_x0 [expr {[lindex $column_edges 3] + $halo_x}]
  set logic_x1 [expr {[lindex $column_edges 4] - $halo_x}]
  foreach {group side y_start} [list band_map 1 [row_above $north_bottom] request_router -1 [row_below $south_top]] {
    set area [expr {[dict get $member_area $group] * 100.0 / $::env(TOP_LOGIC_UTILIZATION)}]
    set rows [expr {int(ceil($area / [ord::dbu_to_microns [expr {$logic_x1 - $logic_x0}]] \
      / [ord::dbu_to_microns $row_height]))}]
    set y_end [expr {$y_start + $side * $rows * $row_height}]
    dict set boxes $group [list $logic_x0 [expr {min($y_start, $y_end)}] $logic_x1 [expr {max($y_start, $y_end)}]]
  }
} else {
  utl::error FLW 980 "TOP_LOGIC_FENCES is $::env(TOP_LOGIC_FENCES), not gap or channels"
}

if {$slice * $::env(XBAR_SLICE_BITS) != 64} {
  utl::error FLW 966 "$slice slices of $::env(XBAR_SLICE_BITS) bits do not cover the 64 record data bits"
}

dict for {group box} $boxes {
  if {![dict exists $members $group]} {
    utl::error FLW 965 "Fence $group has no members"
  }
  lassign $box x0 y0 x1 y1
  set area [expr {[ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
  set utilization [expr {100.0 * [dict get $member_area $group] / $area}]
  set limit [expr {$group eq "xbar_control" ? $::env(XBAR_CONTROL_UTILIZATION) : \
    $group in {band_map request_router} ? $::env(TOP_LOGIC_UTILIZATION) : $::env(XBAR_FENCE_UTILIZATION)}]
  if {$utilization > $limit} {
    utl::error FLW 962 [format "Fence %s would be %.0f%% full, over %s%%" $group $utilization $limit]
  }
  set region [odb::dbRegion_create $block $group]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set fence [odb::dbGroup_create $region $group]
  foreach inst [dict get $members $group] {
    $fence addInst $inst
  }
  utl::info FLW 960 [format "Fence %s: %d cells, %.0f um2, x %.2f to %.2f um, y %.2f to %.2f um, %.0f%% utilization" \
    $group [llength [dict get $members $group]] [dict get $member_area $group] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1] $utilization]
}
