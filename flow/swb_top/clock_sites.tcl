# Fixed cells by row, so that clock cells can be put on free legal sites.
# Movable cells may overlap a chosen site, and the detailed placement that
# follows moves them.
proc clock_sites_reset {} {
  set block [ord::get_db_block]
  set ::clock_site_blocked [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::clock_site_blocked [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set ::clock_site_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::clock_site_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] \
      [[$row getSite] getWidth] [$row getOrient]]
  }
}

proc clock_site_free {y x0 x1} {
  if {![dict exists $::clock_site_blocked $y]} {
    return 1
  }
  foreach span [dict get $::clock_site_blocked $y] {
    lassign $span b0 b1
    if {$x0 < $b1 && $x1 > $b0} {
      return 0
    }
  }
  return 1
}

# The free legal site nearest to X Y (the cell's centre) for MASTER, within
# REACH dbu. Returns x y orientation of the cell's origin, or an empty list.
proc clock_site {master x y {reach 40000}} {
  set width [$master getWidth]
  set height [$master getHeight]
  set best {}
  set best_cost $reach
  foreach row $::clock_site_rows {
    lassign $row y0 y1 x0 x1 site orient
    set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$dy >= $best_cost || $y1 - $y0 != $height || $x1 - $x0 < $width} {
      continue
    }
    set first [expr {$x0 + round(double($x - $width / 2 - $x0) / $site) * $site}]
    set limit [expr {($best_cost - $dy) / $site + 1}]
    for {set step 0} {$step <= $limit} {incr step} {
      foreach sign {1 -1} {
        set cx [expr {$first + $sign * $step * $site}]
        if {$cx < $x0 || $cx + $width > $x1} {
          continue
        }
        set cost [expr {$dy + abs($cx + $width / 2 - $x)}]
        if {$cost < $best_cost && [clock_site_free $y0 $cx [expr {$cx + $width}]]} {
          set best [list $cx $y0 $orient]
          set best_cost $cost
        }
      }
      if {$best ne {} && $step * $site > $best_cost} {
        break
      }
    }
  }
  return $best
}

# Puts INST on the free legal site nearest to X Y and fixes it there (FIRM
# is DEF's FIXED).
proc clock_place_fixed {inst x y {reach 40000}} {
  set site [clock_site [$inst getMaster] $x $y $reach]
  if {$site eq {}} {
    utl::error FLW 930 [format "No free legal site within %.1f um of (%.2f, %.2f) um for %s" \
      [ord::dbu_to_microns $reach] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getName]]
  }
  lassign $site sx sy orient
  $inst setOrient $orient
  $inst setLocation $sx $sy
  $inst setPlacementStatus FIRM
  dict lappend ::clock_site_blocked $sy [list $sx [expr {$sx + [[$inst getMaster] getWidth]}]]
}

# The tree's own cells are dont_touch, and global_connect skips dont_touch
# cells (ODB-0383): the routed top of top-final-5 had 305 of them with both
# supply pins on no net, which sign-off's grid check failed. Each cell is
# therefore put on the supply nets when it is made.
proc clock_supplies {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} {
      continue
    }
    set net [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
    if {$net eq "NULL"} {
      utl::error FLW 916 "No [expr {$type eq "POWER" ? "VDD" : "VSS"}] net for [$inst getName]"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
  }
}

# A buffer of MASTER fixed near X Y, its input on NET. Returns its output net.
proc clock_buffer {name master x y net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  clock_supplies $inst
  clock_place_fixed $inst $x $y
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lappend ::clock_fixed_cells $inst
  return $output
}

# Repeaters along the Manhattan path through POINTS, so that no two stages
# of the run are further apart than the segment length. The cell at the
# path's end is the caller's, so the run places one buffer fewer than its
# stages. Returns the net that the last repeater drives.
proc clock_run {name master net points segment} {
  set length 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set steps [expr {max(1, int(ceil(double($length) / $segment)))}]
  for {set step 1} {$step < $steps} {incr step} {
    lassign [clock_path_point $points [expr {double($length) * $step / $steps}]] x y
    set net [clock_buffer ${name}_$step $master $x $y $net]
  }
  return $net
}

proc clock_path_point {points distance} {
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg || $leg == 0 && $distance == 0} {
      set share [expr {$leg > 0 ? $distance / $leg : 0.0}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set distance [expr {$distance - $leg}]
  }
  lrange $points end-1 end
}
