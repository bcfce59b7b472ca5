# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the trunks run on
# M4 to M7. Estimating them on M5 (19 ohm/um) keeps the builder from adding
# buffers for resistance that the routed tree will not have.
set_wire_rc -clock -layer M5

# PARTITION CLOCK GATES
# Each partition's root gate drives only the partition's clock pin, and the
# partition's own tree (its view's clock tree path) comes after it. The tree
# builder skips such one-sink nets and would leave the gates at the end of a
# register leaf, about as late as the top's registers. The gates therefore
# leave the clock net here and sit at their partition's pin, and the POST
# hook feeds them from a trunk of their own, early enough that the partitions'
# registers line up with the top's.
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu $::env(TOP_GATE_CLEARANCE)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gates 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_clk_ctrl\.part_gate\[\d\]\.} $name] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set partition_pin ""
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "swb_part"} {
      set partition_pin $pin
    }
  }
  if {$partition_pin eq ""} {
    utl::error FLW 944 "Clock gate $name drives no partition clock pin"
  }
  set pin_box [$partition_pin getBBox]
  set part_box [[$partition_pin getInst] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  if {[$pin_box yMin] <= [$part_box yMin]} {
    set y [expr {[$part_box yMin] - $clearance - $row_height}]
  } else {
    set y [expr {[$part_box yMax] + $clearance}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] disconnect
  incr gates
}
if {$gates != 8} {
  utl::error FLW 945 "Found $gates partition clock gates, expected 8"
}
utl::info FLW 946 "Took the 8 partition clock gates off the clock net and placed them at their partitions' clock pins."

