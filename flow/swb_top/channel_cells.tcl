# Repair buffers that the resize step left over a partition go to a
# horizontal channel straight above or below. The legalizer would move them
# sideways into the nearest gap, and the wire between two such buffers in
# neighbouring gaps then has no horizontal track, since the partitions
# obstruct M1 to M6 (top-place-19). The legalizer then takes each one past
# the rows halo into the channel. A buffer goes to the side of its chain's
# source, so that a record bus runs in its partition's outer channel and
# leaves the spine to the buses that must use it (top-place-21).
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# SOURCE
# The height of the driver at the head of the buffer chain, or of an input port.
proc source_y {inst} {
  for {set depth 0} {$depth < 64 && [is_buffer $inst]} {incr depth} {
    set driver ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        foreach term [[$pin getNet] getITerms] {
          if {[$term isOutputSignal]} {
            set driver $term
          }
        }
        foreach term [[$pin getNet] getBTerms] {
          return [[$term getBBox] yMin]
        }
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [[$driver getBBox] yMin]
    }
  }
  lassign [$inst getLocation] x y
  return $y
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  set centre_x [expr {$x + [$master getWidth] / 2}]
  set centre_y [expr {$y + [$master getHeight] / 2}]
  foreach box $partitions {
    if {$centre_x <= [$box xMin] || $centre_x >= [$box xMax] || $centre_y <= [$box yMin] || $centre_y >= [$box yMax]} {
      continue
    }
    set toward [source_y $inst]
    if {$toward eq "" || ($toward > [$box yMin] && $toward < [$box yMax])} {
      set up [expr {[$box yMax] - $centre_y < $centre_y - [$box yMin]}]
    } else {
      set up [expr {$toward >= [$box yMax]}]
    }
    if {$up} {
      set y [$box yMax]
    } else {
      set y [expr {[$box yMin] - [$master getHeight]}]
    }
    $inst setLocation $x $y
    incr moved
    break
  }
}
utl::info FLW 981 "Moved $moved cells from over the partitions to a horizontal channel"
