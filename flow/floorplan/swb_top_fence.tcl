set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]

# PARTITION EDGES
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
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
set column_edges [lsort -integer -unique $column_edges]
if {[llength $column_edges] != 8} {
  utl::error FLW 964 "Expected four partition columns, found edges at $column_edges"
}

# ORFS sources this inside a procedure, so the procedures below share the
# floorplan through globals.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::fence_row_height $row_height
set ::fence_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set ::fence_die_top [$die yMax]
proc row_above {y} {
  set y0 [lindex $::fence_core 1]
  expr {$y0 + int(ceil(double($y - $y0) / $::fence_row_height)) * $::fence_row_height}
}
proc row_below {y} {
  set y0 [lindex $::fence_core 1]
  expr {$y0 + (($y - $y0) / $::fence_row_height) * $::fence_row_height}
}
proc um {value} {
  ord::microns_to_dbu $value
}

# UNITS
# Each group lists the instance prefixes of its units. A root gate goes with
# the unit whose registers it clocks, in that unit's segment. The south row
# (R = 1, partitions 4 to 7) mirrors the north row about the spine.
set units [dict create \
  input_stage {u_fig_in u_cdc u_regs u_status} \
  band_map u_band \
  request_router u_req_route]
foreach row {0 1} {
  set first [expr {4 * $row}]
  dict set units record_data_$first u_xbar.u_rec_data_$first
  dict set units record_data_[expr {$first + 1}] [list u_xbar.u_rec_data_[expr {$first + 1}] u_xbar.u_gate_${row}_col3]
  set queue [list u_xbar.u_rec_data_[expr {$first + 2}] u_xbar.u_gate_${row}_gap3]
  set result u_xbar.u_gate_${row}_strip
  foreach port {0 1 2 3} {
    lappend queue u_xbar.u_part_queue_${row}_$port
    lappend result u_xbar.u_row_result_${row}_$port
  }
  dict set units partition_queues_$row $queue
  dict set units row_select_$row [list u_xbar.u_row_sel_$row u_xbar.u_rec_data_[expr {$first + 3}] u_xbar.u_gate_${row}_col4]
  dict set units row_results_$row $result
}
foreach port {0 1 2 3} {
  dict set units port_output_$port u_xbar.u_port_out_$port
}
dict set units port_registers {u_xbar.u_port_reg_0 u_xbar.u_port_reg_1 u_xbar.u_port_reg_2 u_xbar.u_port_reg_3}
foreach column {0 1 2 3} {
  dict set units broadcast_gate_$column u_bcast.u_gate_$column
  foreach partition [list $column [expr {$column + 4}]] {
    dict set units partition_gate_$partition u_clk_ctrl.u_part_gate_$partition
  }
}

# REGIONS
# The record path's regions are given in um of the die for the north row.
# The east strip keeps a column at the die edge outside every fence, because
# the render port buffers belong to no group and global placement would push
# them out of the strip.
proc mirrored {box} {
  lassign $box x0 y0 x1 y1
  list $x0 [expr {$::fence_die_top - $y1}] $x1 [expr {$::fence_die_top - $y0}]
}
proc clipped {box} {
  lassign $box x0 y0 x1 y1
  lassign $::fence_core core_x0 core_y0 core_x1 core_y1
  list [expr {max($x0, $core_x0)}] [row_above [expr {max($y0, $core_y0)}]] \
    [expr {min($x1, $core_x1)}] [row_below [expr {min($y1, $core_y1)}]]
}
set port_column [um $::env(TOP_FENCE_PORT_COLUMN)]
set gap_3 [list [expr {[lindex $column_edges 5] + $halo_x}] [expr {[lindex $column_edges 6] - $halo_x}]]
set column_4 [list [lindex $column_edges 6] [lindex $column_edges 7]]
set strip [list [expr {$east_edge + $halo_x}] [expr {[$core xMax] - $port_column}]]
set channel_y0 [row_above [expr {$north_top + $halo_y}]]
set die_top [$die yMax]
lassign $::env(TOP_RECORD_DATA_EDGES) data_west data_split
set spine_y0 [row_above [expr {$south_top + $halo_y}]]
set spine_y1 [row_below [expr {$north_bottom - $halo_y}]]
# The partition queues stop at the channel: where they filled the channel's
# rows at gap 3, the record buses running east to the row select crossed
# them, and that corner overflowed by 327 horizontal tracks (top-grt-28).
set queue_y0 [expr {$die_top - [um $::env(TOP_QUEUE_DEPTH)]}]
set result_y0 [expr {$die_top - [um $::env(TOP_RESULT_DEPTH)]}]
set output_y0 [expr {[$die yMin] + [um $::env(TOP_RESULT_DEPTH)]}]

set north [dict create \
  record_data_0 [list [um $data_west] $channel_y0 [um $data_split] $die_top] \
  record_data_1 [list [um $data_split] $channel_y0 [lindex $column_edges 5] $die_top] \
  partition_queues_0 [list [lindex $gap_3 0] $queue_y0 [lindex $gap_3 1] $channel_y0] \
  row_select_0 [list [lindex $column_4 0] $channel_y0 [lindex $column_4 1] $die_top] \
  row_results_0 [list [lindex $strip 0] $result_y0 [lindex $strip 1] $die_top]]
set boxes [dict create]
dict for {group box} $north {
  dict set boxes $group [clipped $box]
  regexp {^(.*)_(\d)$} $group -> kind index
  set south [expr {$kind in {record_data} ? "${kind}_[expr {$index + 4}]" : "${kind}_1"}]
  dict set boxes $south [clipped [mirrored $box]]
}

# The port registers take the spine window at the east end, and the output
# logic the strip between it and the row results, ports 0 and 1 north of
# the spine and ports 2 and 3 south of it.
dict set boxes port_registers [list [um $::env(TOP_PORT_WINDOW_WEST)] $spine_y0 [lindex $strip 1] $spine_y1]
set north_rows [expr {([row_below $result_y0] - $spine_y1) / $row_height}]
set south_rows [expr {($spine_y0 - [row_above $output_y0]) / $row_height}]
set north_split [expr {$spine_y1 + $north_rows / 2 * $row_height}]
set south_split [expr {$spine_y0 - $south_rows / 2 * $row_height}]
dict set boxes port_output_0 [list [lindex $strip 0] $north_split [lindex $strip 1] [row_below $result_y0]]
dict set boxes port_output_1 [list [lindex $strip 0] $spine_y1 [lindex $strip 1] $north_split]
dict set boxes port_output_2 [list [lindex $strip 0] $south_split [lindex $strip 1] $spine_y0]
dict set boxes port_output_3 [list [lindex $strip 0] [row_above $output_y0] [lindex $strip 1] $south_split]

# The input stage fills the west strip beside its pins. The band map sits
# above the spine and the request router below it in the gap east of the
# second column, each only as tall as its cells need, since the router's
# tile registers fan out to the whole router, and both end at the partition
# rows, since the crossing with the spine overflowed when they filled it
# (top-place-18).
dict set boxes input_stage [list [expr {[$core xMin] + $port_column}] [$core yMin] \
  [expr {[lindex $column_edges 0] - $halo_x}] [$core yMax]]
set logic_x0 [expr {[lindex $column_edges 3] + $halo_x}]
set logic_x1 [expr {[lindex $column_edges 4] - $halo_x}]

# GATES IN THE SPINE
# Each partition gate and its enable register sit below its partition's
# clock pin, at the spine's edge on the partition's side, and each broadcast
# gate sits east of its column's clock pins, clear of the trunk's column
# buffer between them.
lassign $::env(TOP_GATE_BOX) gate_width gate_height
set gate_width [um $gate_width]
set gate_rows [expr {max(1, [um $gate_height] / $row_height)}]
set clock_x [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
      set pin_box [$pin getBBox]
      dict set clock_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] 1
    }
  }
}
set clock_x [lsort -integer [dict keys $clock_x]]
if {[llength $clock_x] != 4} {
  utl::error FLW 967 "Partition clock pins lie at [llength $clock_x] x positions, expected four columns"
}
set spine_middle [row_below [expr {($spine_y0 + $spine_y1) / 2}]]
foreach x $clock_x column {0 1 2 3} {
  set x0 [expr {$x - $gate_width / 2}]
  set x1 [expr {$x0 + $gate_width}]
  dict set boxes partition_gate_$column [list $x0 [expr {$spine_y1 - $gate_rows * $row_height}] $x1 $spine_y1]
  dict set boxes partition_gate_[expr {$column + 4}] [list $x0 $spine_y0 $x1 [expr {$spine_y0 + $gate_rows * $row_height}]]
  set x0 [expr {$x + [um 2.16]}]
  dict set boxes broadcast_gate_$column [list $x0 [expr {$spine_middle - $gate_rows / 2 * $row_height}] \
    [expr {$x0 + $gate_width}] [expr {$spine_middle + ($gate_rows - $gate_rows / 2) * $row_height}]]
}

# REGISTERS
proc is_sequential {inst} {
  regexp {^(DFF|SDF|ASYNC|ICG)} [[$inst getMaster] getName]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# The group of the longest unit prefix that the name starts with.
set ::fence_prefix_group [dict create]
dict for {group prefixes} $units {
  foreach prefix $prefixes {
    dict set ::fence_prefix_group $prefix $group
  }
}
proc unit_prefix {name} {
  set name [string map {\\ {}} $name]
  set path ""
  set found ""
  foreach part [lrange [split $name .] 0 end-1] {
    set path [expr {$path eq "" ? $part : "$path.$part"}]
    if {[dict exists $::fence_prefix_group $path]} {
      set found $path
    }
  }
  return $found
}

set owner [dict create]
set registers {}
set matched [dict create]
foreach inst [$block getInsts] {
  if {![is_sequential $inst]} {
    continue
  }
  set prefix [unit_prefix [$inst getName]]
  if {$prefix eq ""} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      dict set owner [$inst getName] ""
      lappend registers $inst
    }
    continue
  }
  dict incr matched $prefix
  dict set owner [$inst getName] [dict get $::fence_prefix_group $prefix]
  lappend registers $inst
}

# A clock gate outside every unit goes with its registers when they all
# belong to one group.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $owner [$inst getName]]} {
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
# registers. A cell joins a group when every register it feeds that belongs
# to a fenced unit is in that group; registers of no fenced unit (the
# broadcast stages, a few registers that synthesis left without a name) do
# not count. When they did, 989 cells of the request router that also feed
# such registers stayed outside every fence and gathered in the spine at the
# second gap, whose vertical tracks then overflowed by 979 (top-grt-27).
# The port selects in front of the row result registers belong to the row
# select, so that only the selected results run to the strip.
proc logic_group {group} {
  if {[regexp {^row_results_(\d)$} $group -> row]} {
    return row_select_$row
  }
  return $group
}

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
        dict lappend feeds [$cell getName] [logic_group $group]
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
  set groups [lsort -unique [lsearch -all -inline -not -exact $groups ""]]
  set group [lindex $groups 0]
  if {[llength $groups] == 1} {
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

# BAND MAP AND ROUTER
foreach {group side y_start} [list band_map 1 [row_above $north_bottom] request_router -1 [row_below $south_top]] {
  if {![dict exists $member_area $group]} {
    continue
  }
  set area [expr {[dict get $member_area $group] * 100.0 / $::env(TOP_LOGIC_UTILIZATION)}]
  set rows [expr {int(ceil($area / [ord::dbu_to_microns [expr {$logic_x1 - $logic_x0}]] \
    / [ord::dbu_to_microns $row_height]))}]
  set y_end [expr {$y_start + $side * $rows * $row_height}]
  dict set boxes $group [list $logic_x0 [expr {min($y_start, $y_end)}] $logic_x1 [expr {max($y_start, $y_end)}]]
}

# REGION LIST
# Written before the members are checked, so that the regions can be
# looked at on a netlist that lacks some units.
set listing [open $::env(REPORTS_DIR)/2_fences.txt w]
dict for {group box} $boxes {
  lassign $box x0 y0 x1 y1
  puts $listing [format "%s %.3f %.3f %.3f %.3f" $group [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}
close $listing

# EVERY UNIT PRESENT
# A prefix that matches no register means that the netlist and this list
# have drifted apart, and the unit would be placed anywhere.
set missing {}
foreach prefix [lsort [dict keys $::fence_prefix_group]] {
  if {![dict exists $matched $prefix]} {
    lappend missing $prefix
  }
}
if {$missing ne {}} {
  utl::error FLW 968 "[llength $missing] of [dict size $::fence_prefix_group] fenced units match no register: $missing"
}

# FENCES
# Other cells must fit outside the fences, and the fences are dropped
# before legalization, so they only steer global placement.
dict for {group box} $boxes {
  if {![dict exists $members $group]} {
    utl::error FLW 965 "Fence $group has no members"
  }
  lassign $box x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    utl::error FLW 969 "Fence $group is empty: $box"
  }
  set area [expr {[ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
  set utilization [expr {100.0 * [dict get $member_area $group] / $area}]
  set limit [expr {$group in {band_map request_router} ? $::env(TOP_LOGIC_UTILIZATION) : $::env(TOP_FENCE_UTILIZATION)}]
  if {$utilization > $limit + 0.5} {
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
