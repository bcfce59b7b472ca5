set block [ord::get_db_block]
set ::segment_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::segment_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc is_clock_buffer {inst} {
  regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]
}

# Buffers and sinks of the tree on NET, down to the next clock gates.
proc segment_tree {net buffers sinks} {
  upvar $buffers found_buffers
  upvar $sinks found_sinks
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[is_clock_buffer $inst]} {
      lappend found_buffers $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        segment_tree $output found_buffers found_sinks
      }
    } else {
      lappend found_sinks $pin
    }
  }
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc over_partition {box} {
  foreach blocked $::segment_blocked {
    lassign $blocked x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# TREE BUFFERS IN THEIR SEGMENTS
# The builder puts a buffer at the centre of what it drives, and the
# legalizer takes one that lands over a partition to the nearest row, which
# can be another channel (top-final-3: branches zig-zagged across the
# columns, 215 ps on one hop). Every buffer that sits over a partition or
# outside the box of its segment's sinks goes to the free legal site
# nearest the centre of its own loads, which lies in the segment's channel.
# With MOVE 0 the buffers outside are only counted.
proc segment_buffers_home {{move 1}} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 2]
  set moved 0
  set checked 0
  set fanout_misses {}
  foreach name $::clock_segment_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 984 "Segment clock net $name is gone after the tree"
    }
    set buffers {}
    set sinks {}
    segment_tree $net buffers sinks
    if {$sinks eq {}} {
      continue
    }
    # The segment is the box of its sinks and of the gate or segment buffer
    # that drives them.
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    set ends $sinks
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend ends $pin
      }
    }
    foreach pin $ends {
      lassign [box_center [[$pin getInst] getBBox]] x y
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
    foreach inst $buffers {
      if {[$inst isFixed]} {
        continue
      }
      incr checked
      set box [$inst getBBox]
      lassign [box_center $box] x y
      if {![over_partition $box] && $x >= $x0 - $margin && $x <= $x1 + $margin
          && $y >= $y0 - $margin && $y <= $y1 + $margin} {
        continue
      }
      # The builder's dummy loads drive nothing and stay where they are.
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set loads {}
      set load_x 0
      set load_y 0
      foreach pin [$output getITerms] {
        if {[$pin isInputSignal]} {
          lassign [box_center [[$pin getInst] getBBox]] px py
          incr load_x $px
          incr load_y $py
          lappend loads $pin
        }
      }
      if {$loads eq {}} {
        continue
      }
      incr moved
      if {!$move} {
        continue
      }
      set site [clock_site [$inst getMaster] [expr {$load_x / [llength $loads]}] [expr {$load_y / [llength $loads]}]]
      if {$site eq {}} {
        utl::error FLW 985 "No free legal site near the loads of clock buffer [$inst getName]"
      }
      lassign $site sx sy orient
      $inst setOrient $orient
      $inst setLocation $sx $sy
      $inst setPlacementStatus PLACED
    }

    # A segment gate drives at most TOP_GATE_FANOUT buffers.
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    set direct 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        incr direct
      }
    }
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]] && $direct > $::env(TOP_GATE_FANOUT)} {
      lappend fanout_misses "$name ($direct)"
    }
  }
  if {$move} {
    utl::info FLW 986 "Moved $moved of $checked tree buffers back into their segments"
  } else {
    utl::info FLW 986 "$moved of $checked tree buffers lie outside their segments"
  }
  if {$fanout_misses ne {}} {
    utl::warn FLW 987 "Segment gates over $::env(TOP_GATE_FANOUT) loads: $fanout_misses"
  }
}

# TAP DELAYS
# The partitions' registers lie at their pin's arrival plus the view's
# clock tree path, and each segment's registers are brought to the middle
# of that window by delay buffers behind its tap buffer, in whole buffers,
# over a few rounds, since a buffer's delay depends on its neighbours once
# legalized. A segment later than the window's middle is only reported.
set view_lib [lsearch -inline -glob $::env(ADDITIONAL_LIBS) *swb_part_slow.lib]
set text [read [open $view_lib]]
set ::segment_tree_path {}
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 988 "$view_lib has no ${kind}_clock_tree_path rise value"
  }
  lappend ::segment_tree_path $value
}

proc partition_window {} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
        lappend arrivals [get_property [get_pins "[$inst getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  lassign $::segment_tree_path tree_min tree_max
  list [expr {[lindex $arrivals 0] + $tree_min}] [expr {[lindex $arrivals end] + $tree_max}] \
    [lindex $arrivals 0] [lindex $arrivals end]
}

# Register arrivals below NET, through buffers and clock gates.
proc segment_arrivals {net} {
  set arrivals {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[is_clock_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$pin getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[[$pin getMTerm] getName] eq "CLK"} {
      lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      continue
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend arrivals {*}[segment_arrivals $output]
    }
  }
  return $arrivals
}

proc tap_delay {tap count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_TAP_DELAY_BUFFER)]
  # The tap's loads are the fixed run's first repeater or the gate, which
  # are dont_touch, so they are released for the reconnection only.
  set output [[$tap findITerm Y] getNet]
  set loads {}
  foreach pin [$output getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
      set held [[$pin getInst] isDoNotTouch]
      [$pin getInst] setDoNotTouch 0
      $pin disconnect
      [$pin getInst] setDoNotTouch $held
    }
  }
  lassign [box_center [$tap getBBox]] x y
  set net $output
  for {set step 0} {$step < $count} {incr step} {
    incr ::tap_delay_count
    set net [clock_buffer clk_tap_delay_$::tap_delay_count $master $x $y $net]
    set_dont_touch [get_cells clk_tap_delay_$::tap_delay_count]
  }
  foreach pin $loads {
    set held [[$pin getInst] isDoNotTouch]
    [$pin getInst] setDoNotTouch 0
    $pin connect $net
    [$pin getInst] setDoNotTouch $held
  }
}

proc segment_delays {} {
  if {![info exists ::tap_delay_count]} {
    set ::tap_delay_count 0
  }
  set step $::env(TOP_TAP_DELAY_STEP)
  set tolerance $::env(TOP_TAP_TOLERANCE)
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    lassign [partition_window] low high pin_low pin_high
    set target [expr {($low + $high) / 2}]
    set added 0
    set late {}
    dict for {label segment} $::tap_segments {
      lassign $segment tap net
      set arrivals [lsort -real [segment_arrivals $net]]
      if {$arrivals eq {}} {
        continue
      }
      set middle [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2}]
      set early [expr {$target - $middle}]
      if {$early > $tolerance} {
        set count [expr {max(1, int(round($early / $step)))}]
        tap_delay $tap $count
        incr added $count
      } elseif {$early < -$tolerance} {
        lappend late [format "%s %.1f ps" $label [expr {-$early}]]
      }
    }
    utl::info FLW 989 [format "Tap round %d: partition pins %.1f to %.1f ps, their registers %.1f to %.1f ps, target %.1f ps, %d delay buffers added" \
      $round $pin_low $pin_high $low $high $target $added]
    if {$added == 0} {
      break
    }
    detailed_placement
  }
  if {$late ne {}} {
    utl::warn FLW 990 "Segments later than the partitions' window middle: $late"
  }
}

# LEAF DELAYS
# Within a segment, registers on short branches come earlier than those
# behind the synthesis gates below the same leaf: top-cts-19 had the record
# data segments over the third column at 573 to 705 ps, against the
# partitions' 615 to 678 ps. Delaying a whole leaf driver would move its
# gates' registers too (top-cts-21 found only 11 buffers to add that way),
# so on every clock net of a segment the registers it drives directly whose
# earliest lies half a step or more below the floor move behind a chain of
# delay buffers of their own, as many as keep the latest of them at or under
# the ceiling. The floor is the partitions' window low edge, or the top's
# latest register less TOP_LEAF_SPREAD where that is higher; the ceiling is
# the top's latest register when the first round starts.
proc register_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "CLK"
        && ![string match ICG* [[[$pin getInst] getMaster] getName]]
        && ![is_clock_buffer [$pin getInst]]} {
      lappend loads $pin
    }
  }
  return $loads
}

proc leaf_walk {net floor ceiling step} {
  set added 0
  set loads [register_loads $net]
  if {$loads ne {}} {
    set arrivals {}
    foreach pin $loads {
      lappend arrivals [get_property [get_pins "[[$pin getInst] getName]/CLK"] arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set count [expr {min(int(floor(($floor - [lindex $arrivals 0]) / $step + 0.5)),
                         int(floor(($ceiling - [lindex $arrivals end]) / $step)))}]
    if {$count > 0} {
      leaf_delay $net $loads $count
      incr added $count
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[is_clock_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$output ne "NULL" && ![string match clk_leaf_delay_* [$inst getName]]} {
      incr added [leaf_walk $output $floor $ceiling $step]
    }
  }
  return $added
}

# The chain starts at the centre of the registers that it takes.
proc leaf_delay {net loads count} {
  set master [[ord::get_db] findMaster $::env(TOP_TAP_DELAY_BUFFER)]
  set x 0
  set y 0
  foreach pin $loads {
    lassign [box_center [[$pin getInst] getBBox]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  foreach pin $loads {
    $pin disconnect
  }
  # The last stage drives the registers, so it is the tap's stronger cell.
  for {set step 0} {$step < $count} {incr step} {
    incr ::leaf_delay_count
    if {$step == $count - 1} {
      set master [[ord::get_db] findMaster $::env(TOP_TAP_BUFFER)]
    }
    set net [clock_buffer clk_leaf_delay_$::leaf_delay_count $master $x $y $net]
    set_dont_touch [get_cells clk_leaf_delay_$::leaf_delay_count]
  }
  foreach pin $loads {
    $pin connect $net
  }
}

# ENABLE REGISTERS
# A root gate's enable register hangs on the gate's own clock net, ahead of
# the gate, so it is clocked as early as the gate: flat-5 read it at 329.7
# ps against 614.1 to 730.7 ps for the rest, which made the core skew 401.0
# ps and broke hold on the scan links that start there. Its register only
# launches the enable a cycle ahead, and the gate's latch takes it at the
# next edge of its own early clock, so the register goes behind a chain of
# delay buffers of its own to the same floor as the leaves. The gate's
# enable path then runs from about the floor to a clock pin one period after
# the gate's edge, and its hold from the floor to the gate's edge.
proc enable_walk {floor ceiling step} {
  set added 0
  dict for {name pins} $::gate_registers {
    set by_net [dict create]
    foreach pin $pins {
      set net [$pin getNet]
      if {$net ne "NULL"} {
        dict lappend by_net [$net getName] $pin
      }
    }
    dict for {net_name loads} $by_net {
      set arrivals {}
      foreach pin $loads {
        lappend arrivals [get_property [get_pins "[[$pin getInst] getName]/CLK"] arrival_max_rise]
      }
      set arrivals [lsort -real $arrivals]
      set count [expr {min(int(floor(($floor - [lindex $arrivals 0]) / $step + 0.5)),
                           int(floor(($ceiling - [lindex $arrivals end]) / $step)))}]
      if {$count > 0} {
        leaf_delay [[ord::get_db_block] findNet $net_name] $loads $count
        incr added $count
      }
    }
  }
  return $added
}

# The enable registers' clock arrivals, for the reports.
proc enable_arrivals {} {
  set arrivals {}
  dict for {name pins} $::gate_registers {
    foreach pin $pins {
      lappend arrivals [get_property [get_pins "[[$pin getInst] getName]/CLK"] arrival_max_rise]
    }
  }
  return [lsort -real $arrivals]
}

proc leaf_delays {} {
  if {![info exists ::leaf_delay_count]} {
    set ::leaf_delay_count 0
  }
  set step $::env(TOP_TAP_DELAY_STEP)
  set ceiling ""
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    lassign [partition_window] low high
    set top_high $high
    dict for {label segment} $::tap_segments {
      lassign $segment tap net
      foreach arrival [segment_arrivals $net] {
        set top_high [expr {max($top_high, $arrival)}]
      }
    }
    if {$ceiling eq ""} {
      set ceiling $top_high
    }
    set floor [expr {max($low, $ceiling - $::env(TOP_LEAF_SPREAD))}]
    set added 0
    dict for {label segment} $::tap_segments {
      lassign $segment tap net
      incr added [leaf_walk $net $floor $ceiling $step]
    }
    set enable_added [enable_walk $floor $ceiling $step]
    incr added $enable_added
    utl::info FLW 919 [format "Leaf round %d: %d delay buffers ahead of root gate enable registers" $round $enable_added]
    utl::info FLW 915 [format "Leaf round %d: registers up to %.1f ps, floor %.1f ps, ceiling %.1f ps, %d delay buffers added" \
      $round $top_high $floor $ceiling $added]
    if {$added == 0} {
      break
    }
    detailed_placement
  }
}

# Each segment's register latency against the partitions' window.
proc segment_report {} {
  segment_buffers_home 0
  estimate_parasitics -placement
  lassign [partition_window] low high pin_low pin_high
  set report [open $::env(REPORTS_DIR)/4_cts_segments.txt w]
  puts $report [format "%-40s %-12s %7s %9s %9s" segment node sinks min_ps max_ps]
  puts $report [format "%-40s %-12s %7d %9.1f %9.1f" partition_registers pins 8 $low $high]
  set all_low $low
  set all_high $high
  dict for {label segment} $::tap_segments {
    lassign $segment tap net node
    set arrivals [lsort -real [segment_arrivals $net]]
    if {$arrivals eq {}} {
      puts $report [format "%-40s %-12s %7d %9s %9s" $label $node 0 - -]
      continue
    }
    set all_low [expr {min($all_low, [lindex $arrivals 0])}]
    set all_high [expr {max($all_high, [lindex $arrivals end])}]
    puts $report [format "%-40s %-12s %7d %9.1f %9.1f" $label $node [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
  }
  set enables [enable_arrivals]
  if {$enables ne {}} {
    set all_low [expr {min($all_low, [lindex $enables 0])}]
    set all_high [expr {max($all_high, [lindex $enables end])}]
    puts $report [format "%-40s %-12s %7d %9.1f %9.1f" root_gate_enable_registers gates [llength $enables] [lindex $enables 0] [lindex $enables end]]
  }
  puts $report [format "core registers %.1f to %.1f ps, spread %.1f ps (slow, placement parasitics)" $all_low $all_high [expr {$all_high - $all_low}]]
  close $report
  utl::info FLW 991 [format "core_clk registers %.1f to %.1f ps, spread %.1f ps, by segment in 4_cts_segments.txt" \
    $all_low $all_high [expr {$all_high - $all_low}]]
}
