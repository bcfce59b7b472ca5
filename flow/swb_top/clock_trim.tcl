set ::trim_master [[ord::get_db] findMaster $::env(TOP_TRIM_BUFFER)]
if {$::trim_master eq "NULL"} {
  utl::error FLW 957 "No trim buffer master $::env(TOP_TRIM_BUFFER)"
}
if {$::env(TOP_TRIM_TOLERANCE) < $::env(TOP_TRIM_STEP)} {
  utl::error FLW 982 "TOP_TRIM_TOLERANCE ($::env(TOP_TRIM_TOLERANCE) ps) is below TOP_TRIM_STEP ($::env(TOP_TRIM_STEP) ps), so a trim could pass the latest register"
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {![string match ICG* $master] && $master ne "swb_part" && [$inst findITerm CLK] ne "NULL"}
}

# Latest register arrival (rising, slow corner) under every clock net of
# the top's core_clk tree, found by walking down from NET.
proc latest_below {net latest children} {
  upvar $latest result
  upvar $children below
  set worst -1e9
  set direct -1e9
  set registers {}
  set nets {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $inst] && [[$pin getMTerm] getName] eq "CLK"} {
      set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      set worst [expr {max($worst, $arrival)}]
      set direct [expr {max($direct, $arrival)}]
      lappend registers $pin
    } elseif {[string match BUF* $master] || ([string match ICG* $master] && [[$pin getMTerm] getName] eq "CLK")} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      set child [$output getNet]
      if {$child ne "NULL"} {
        lappend nets $child
        set worst [expr {max($worst, [latest_below $child result below])}]
      }
    }
  }
  set result($net) $worst
  set below($net) $nets
  set ::trim_direct($net) [list $direct $registers]
  return $worst
}

# A chain of COUNT trim buffers ahead of the input of NET's driver, so that
# each trim buffer drives one input and its delay stays the same.
proc trim_chain {net count} {
  set driver [[net_driver $net] getInst]
  set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  set source [$input getNet]
  lassign [$driver getLocation] x y
  $input disconnect
  for {set step 1} {$step <= $count} {incr step} {
    incr ::trim_count
    set inst [odb::dbInst_create [ord::get_db_block] $::trim_master clk_trim_$::trim_count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create [ord::get_db_block] clk_trim_${::trim_count}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $output
    set source $output
  }
  $input connect $source
}

# A chain of COUNT trim buffers from NET at the centre of REGISTERS, which
# move to its end.
proc trim_registers {net registers count} {
  set x 0
  set y 0
  foreach pin $registers {
    lassign [[$pin getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set x [expr {$x / [llength $registers]}]
  set y [expr {$y / [llength $registers] / $row_height * $row_height}]
  set source $net
  for {set step 1} {$step <= $count} {incr step} {
    incr ::trim_count
    set inst [odb::dbInst_create [ord::get_db_block] $::trim_master clk_trim_$::trim_count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create [ord::get_db_block] clk_trim_${::trim_count}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $output
    set source $output
  }
  foreach pin $registers {
    $pin disconnect
    $pin connect $source
  }
}

# Walks down from NET and delays every subtree whose latest register is
# more than the tolerance early, by whole trim buffers, as high up as it can,
# until it is within the tolerance of the target. STEP is set above a trim
# buffer's delay and the tolerance at least one step, so that rounds approach
# the target from below and never pass it: COUNT buffers delay by less than
# COUNT steps, which is less than EARLY - TOLERANCE + STEP.
proc trim_down {net shift target step tolerance latest children} {
  upvar $latest result
  upvar $children below
  if {$result($net) < -1e8} {
    return
  }
  if {[net_driver $net] eq ""} {
    foreach child $below($net) {
      trim_down $child $shift $target $step $tolerance result below
    }
    return
  }
  set early [expr {$target - $result($net) - $shift}]
  if {$early > $tolerance} {
    set count [expr {int(ceil(($early - $tolerance) / $step))}]
    if {$count > 0} {
      trim_chain $net $count
      set shift [expr {$shift + $count * $step}]
    }
  }

  # Registers on a net beside a later subtree cannot be delayed from above.
  # In the second pass one register stayed 320 ps early on a builder net,
  # and the partitions were centred on it.
  lassign $::trim_direct($net) direct registers
  set early [expr {$target - $direct - $shift}]
  if {[llength $below($net)] > 0 && [llength $registers] > 0 && $early > $tolerance} {
    trim_registers $net $registers [expr {int(ceil(($early - $tolerance) / $step))}]
  }
  foreach child $below($net) {
    trim_down $child $shift $target $step $tolerance result below
  }
}

# ROUNDS
# The top's registers are brought up to within the tolerance of the latest
# one, because the builder's delay chains can only be added to. Each round measures again, since the
# step of a trim buffer depends on its load. The chains are legalized before
# that, because a chain of 26 buffers stacked at one point grew by about
# 180 ps at the slow corner once legalization spread it out (top-cts-5).
if {![info exists ::trim_count]} {
  set ::trim_count 0
}
set root_net [[[ord::get_db_block] findBTerm core_clk] getNet]
set step $::env(TOP_TRIM_STEP)
set tolerance $::env(TOP_TRIM_TOLERANCE)
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  array unset latest
  array unset children
  array unset ::trim_direct
  set target [latest_below $root_net latest children]
  set before $::trim_count
  trim_down $root_net 0 $target $step $tolerance latest children
  utl::info FLW 958 "Trim round $round: latest register at [format %.1f $target] ps, [expr {$::trim_count - $before}] trim buffers added"
  if {$::trim_count == $before} {
    break
  }
  detailed_placement
}
