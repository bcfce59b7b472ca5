# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the trunks run on
# M4 to M7. Estimating them on M5 (19 ohm/um) keeps the builder from adding
# buffers for resistance that the routed tree will not have.
set_wire_rc -clock -layer M5

# PLACEMENT BUFFERS
# Placement's wire repair buffers the clock nets like any long net. Those
# buffers would stay at the head of every clock path, ahead of the tree, so
# they are taken out and their loads go back on the net that feeds them.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set wire_buffers {}
set clock_gates {}
set pending $clock_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend wire_buffers $inst
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    } elseif {[string match ICG* $master] && [[$pin getMTerm] getName] eq "CLK"} {
      lappend clock_gates $inst
      if {[[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
}
foreach inst $wire_buffers {
  if {[[$inst findITerm Y] getNet] eq "NULL"} {
    odb::dbInst_destroy $inst
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
utl::info FLW 974 "Removed [llength $wire_buffers] placement buffers from the clock nets."

# PARTITION CLOCK GATES
# Each partition's root gate drives only the partition's clock pin, and the
# partition's own tree (its view's clock tree path) comes after it. The tree
# builder skips such one-sink nets and would leave the gates at the end of a
# register leaf, about as late as the top's registers. The gates therefore
# leave the clock net here and sit at their partition's pin, and the POST
# hook feeds them from a trunk of their own, early enough that the partitions'
# registers line up with the top's.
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

# OTHER CLOCK GATES
# The builder treats a clock gate as a macro sink and balances the registers
# beside it against the whole tree below it, with chains of delay buffers.
# Every gate therefore leaves the clock net for the build. A gate that drives
# other gates (the broadcast and crossbar roots) gets its tree from the
# builder, any other gate a small tree of its own here. The POST hook hangs
# each gate back on its parent's tree at a point that suits the delay below
# the gate.
source [file join [file dirname [info script]] clock_local.tcl]
set ::gate_parents [dict create]
set build_nets $clock_nets
set local_levels [dict create]
foreach gate $clock_gates {
  if {[regexp {^u_clk_ctrl\.part_gate\[\d\]\.} [string map {\\ {}} [$gate getName]]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set drives_gates 0
  foreach pin [$output getITerms] {
    if {[$pin isInputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
      set drives_gates 1
    }
  }
  if {$drives_gates} {
    lappend build_nets $output
  } else {
    dict incr local_levels [local_tree $gate]
  }
  dict set ::gate_parents [$gate getName] [[[$gate findITerm CLK] getNet] getName]
  [$gate findITerm CLK] disconnect
}
set names {}
foreach net $build_nets {
  lappend names [$net getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list $names]]
utl::info FLW 975 "Took [dict size $::gate_parents] clock gates off the clock nets, $::local_count local buffers, gates by levels below: $local_levels. The builder gets: $names"

