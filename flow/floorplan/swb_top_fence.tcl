set block [ord::get_db_block]
set core [$block getCoreArea]
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]

# PARTITION EDGES
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set east_edge [$core xMin]
set north_bottom [$core yMax]
set south_top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set east_edge [expr {max($east_edge, [$box xMax])}]
  if {[$box yMin] > $die_middle} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}

# GROUPS
# The select loop of the crossbar (port queues, match and pull, the record
# buffers' pop control and their two head entries) is fenced in the east end
# of the spine, so that it stays within one short stretch of channel. The
# output stages (skid and output registers and the data select) are fenced in
# the east strip beside the render pins. The four tail entries of each buffer
# only shift toward the head, so they stay free and settle between the
# partitions' record pins and the heads.
proc register_group {name} {
  set name [string map {\\ {}} $name]
  if {![string match u_xbar.* $name]} {
    return ""
  }
  if {[regexp {^u_xbar\.g_part\[\d+\]\.entry} $name]} {
    return entry
  }
  if {[regexp {^u_xbar\.(g_port\[\d+\]\.skid_|rd_rec_)} $name]} {
    return xbar_output
  }
  return xbar_select
}

proc is_sequential {inst} {
  regexp {^(DFF|SDF|ASYNC|ICG)} [[$inst getMaster] getName]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Registers whose outputs reach the inputs of START through logic alone.
# Clock and scan pins are not followed: scan_en alone reaches every flop.
proc registers_feeding {start} {
  set found [dict create]
  set seen [dict create]
  set pending $start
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
        if {![$driver isOutputSignal] || [[$cell getMaster] isBlock]} {
          continue
        }
        if {[is_sequential $cell]} {
          dict set found [$cell getName] 1
        } else {
          lappend pending $cell
        }
      }
    }
  }
  return $found
}

# HEAD ENTRIES
# Synthesis packs the buffer entries into words unevenly (two entries to a
# word in some buffers, one in others), so the heads are found as the entries
# that the rest of the crossbar reads, and not by name.
set owner [dict create]
set registers {}
set readers {}
foreach inst [$block getInsts] {
  if {[is_sequential $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
    set group [register_group [$inst getName]]
    dict set owner [$inst getName] $group
    lappend registers $inst
    if {$group in {xbar_select xbar_output}} {
      lappend readers $inst
    }
  }
}
set heads 0
dict for {name found} [registers_feeding $readers] {
  if {[dict exists $owner $name] && [dict get $owner $name] eq "entry"} {
    dict set owner $name xbar_select
    incr heads
  }
}
dict for {name group} $owner {
  if {$group eq "entry"} {
    dict set owner $name ""
  }
}
utl::info FLW 963 "$heads record buffer head bits found"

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

set members [dict create xbar_select {} xbar_output {}]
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
# The east strip runs the full core height, short of a column at the die
# edge that stays free for the render port buffers, which belong to no group.
# The spine arm is as long as the select loop needs at the set utilization.
# The global placer bounds a fence by its bounding box and ignores the
# partitions inside it, so each fence is a single rectangle in a channel.
set strip [list [expr {$east_edge + $halo_x}] [$core yMin] \
  [expr {[$core xMax] - [ord::microns_to_dbu $::env(XBAR_FENCE_PORT_COLUMN)]}] [$core yMax]]
set spine_bottom [expr {$south_top + $halo_y}]
set spine_top [expr {$north_bottom - $halo_y}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set arm_area [expr {[dict get $member_area xbar_select] * 100.0 / $::env(XBAR_FENCE_UTILIZATION)}]
set arm_length [expr {int(ceil($arm_area / [ord::dbu_to_microns [expr {$spine_top - $spine_bottom}]] \
  / [ord::dbu_to_microns $site_width])) * $site_width}]
set arm [list [expr {[lindex $strip 0] - $arm_length}] $spine_bottom [lindex $strip 0] $spine_top]

foreach {group box} [list xbar_select $arm xbar_output $strip] {
  lassign $box x0 y0 x1 y1
  set area [expr {[ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
  set utilization [expr {100.0 * [dict get $member_area $group] / $area}]
  if {$utilization > $::env(XBAR_FENCE_UTILIZATION)} {
    utl::error FLW 962 [format "Fence %s would be %.0f%% full, over %s%%" $group $utilization $::env(XBAR_FENCE_UTILIZATION)]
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
