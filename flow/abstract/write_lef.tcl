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

# OBSTRUCTIONS
# Every routing layer below the top pin layer (M1 to M5) is obstructed over
# the whole outline: before routing, M3 and M4 hold only the RAM pins, and the
# top must route nothing there that the routed partition will need. The top
# pin layer (M6) keeps its own shapes only, the supply straps and the
# partition's signal wires, merged by write_abstract_lef. On the finished
# partition these leave about 47% of the M6 tracks free from edge to edge,
# and the top's horizontal wiring may use them, since the top has no other
# horizontal layer over the partitions (M7 runs vertically). A partition
# database before routing would leave all of M6 but the straps open, so the
# view of an unrouted partition obstructs M6 too.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set die [$block getDieArea]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && ($level < $top_level || ($level == $top_level && !$routed))} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}
utl::info FLW 931 "Abstract of [expr {$routed ? {a routed} : {an unrouted}}] partition: M1 to M[expr {$routed ? $top_level - 1 : $top_level}] obstructed over the outline."

write_abstract_lef $::env(ABSTRACT_LEF)
