set block [ord::get_db_block]

proc clock_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net is ungated when it is reached from the clock port through buffers only.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# LEAVES
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set flops 0
  foreach load [$net getITerms] {
    if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && [ungated $net]} {
    lappend leaves [list $inst $net]
  }
}
utl::info FLW 941 "[llength $leaves] ungated leaves in the register tree."

# RAM CLOCK PINS
foreach ram_name $::ram_clock_pins {
  set pin [[$block findInst $ram_name] findITerm clk]
  lassign [center [$pin getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer net
    lassign [center [$buffer getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "No ungated leaf for $ram_name."
  }
  lassign $best buffer net
  $pin connect $net
  utl::info FLW 943 "$ram_name clk joins [$net getName] from [$buffer getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away."
}

# SCAN CHAINS
# Placement stitched the chains by clock gate. With the tree built, they are
# stitched again by leaf buffer, so that a link crosses a leaf only where a
# group or a chain ends.
source [file join [file dirname [file normalize [info script]]] .. scan stitch_scan_chains.tcl]

# CONSTRAINTS
# The stage read its SDC with ideal clocks. Sourcing it again with the tree
# built propagates the clock and moves the port budgets to the mean arrival.
set ::clock_tree_built 1
source $::env(SWB_PART_SDC)

# REPAIR
# The platform bars every xp cell, the HB delay cells among them. With plain
# buffers alone, hold repair reached its buffer limit at 8,037 and left the RAM
# write data 40 ps short (run part-route-2). With the delay cells freed for this
# repair, 6,701 fix every endpoint to the margin.
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
estimate_parasitics -placement
# The chains stitched above have not had the slew and capacitance repair that
# placement gave the first stitch.
repair_design_helper
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clocks core_clk
report_tns -max
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
