# Repair buffers that the resize step left over a partition go to the nearer
# horizontal channel, straight above or below. The legalizer would move them
# sideways into the nearest gap, and the wire between two such buffers in
# neighbouring gaps then has no horizontal track, since the partitions
# obstruct M1 to M6. In a channel every such wire has a path (top-place-19).
set block [ord::get_db_block]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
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
    if {[$box yMax] - $centre_y < $centre_y - [$box yMin]} {
      set y [expr {[$box yMax] + $halo_y}]
    } else {
      set y [expr {[$box yMin] - $halo_y - [$master getHeight]}]
    }
    $inst setLocation $x $y
    incr moved
    break
  }
}
utl::info FLW 973 "Moved $moved cells from over the partitions to the nearer horizontal channel"
