read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# TOP PIN LAYER
set top_level 0
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}

# FULL OBSTRUCTIONS
# Before routing, M3 and M4 hold only the RAM pins, and write_abstract_lef would
# leave them open over the partition. A die-sized obstruction on every routing
# layer up to the pin layers marks them occupied, so the top routes nothing
# inside the outline that the routed partition will need.
set die [$block getDieArea]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top_level} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
