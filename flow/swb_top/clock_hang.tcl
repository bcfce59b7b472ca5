set block [ord::get_db_block]
set ::repeater_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
if {![info exists ::repeater_count]} {
  set ::repeater_count 0
}
set reach [ord::microns_to_dbu $::env(TOP_HANG_REACH)]
set segment [ord::microns_to_dbu $::env(TOP_TRUNK_SEGMENT)]
set wire_cost [expr {$::env(TOP_HANG_WIRE) / [ord::microns_to_dbu 1.0]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc driver_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc sta_pin {pin} {
  get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Nets of the tree below NET that a buffer drives, and the latest register on
# the way. Clock gates end the list of nets, and with THROUGH the latest
# register is also looked for below them.
proc tree_nets {net nets {through 0}} {
  upvar $nets result
  set latest -1e9
  set ::has_registers($net) 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set latest [expr {max($latest, [tree_nets $output result $through])}]
        lappend result $output
      }
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$through && $output ne "NULL" && [[$pin getMTerm] getName] eq "CLK"} {
        set beyond {}
        set latest [expr {max($latest, [tree_nets $output beyond 1])}]
      }
    } elseif {$master ne "swb_part" && [[$pin getMTerm] getName] eq "CLK"} {
      set ::has_registers($net) 1
      set latest [expr {max($latest, [get_property [sta_pin $pin] arrival_max_rise])}]
    }
  }
  return $latest
}

proc net_distance {net x y} {
  set best 1e12
  set point {}
  foreach pin [$net getITerms] {
    lassign [[$pin getInst] getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best} {
      set best $distance
      set point [list $px $py]
    }
  }
  list $best $point
}

# The registers of NET move behind a buffer of their own, so that the trim
# can still delay them once a gate hangs on NET beside them.
proc isolate_registers {net row_height} {
  set registers {}
  set x 0
  set y 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "CLK"
        && ![string match ICG* [[[$pin getInst] getMaster] getName]]} {
      lappend registers $pin
      lassign [[$pin getInst] getLocation] px py
      incr x $px
      incr y $py
    }
  }
  set x [expr {$x / [llength $registers]}]
  set y [expr {$y / [llength $registers] / $row_height * $row_height}]
  incr ::repeater_count
  set inst [odb::dbInst_create [ord::get_db_block] $::repeater_master clk_hang_$::repeater_count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create [ord::get_db_block] clk_hang_${::repeater_count}_net]
  $output setSigType CLOCK
  foreach pin $registers {
    $pin disconnect
    $pin connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
}

# Repeaters from POINT toward the gate, at most a segment apart, the first
# beside the tree net so that the net itself gains only a short stub.
proc repeat_to {net point gate_x gate_y distance segment row_height} {
  set steps [expr {int(ceil(double($distance) / $segment))}]
  lassign $point x0 y0
  for {set step 0} {$step < $steps} {incr step} {
    incr ::repeater_count
    set inst [odb::dbInst_create [ord::get_db_block] $::repeater_master clk_hang_$::repeater_count]
    set x [expr {$x0 + ($gate_x - $x0) * $step / $steps}]
    set y [expr {($y0 + ($gate_y - $y0) * $step / $steps) / $row_height * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create [ord::get_db_block] clk_hang_${::repeater_count}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set net $output
  }
  return $net
}

# GATES BACK ON THEIR TREES
# Each gate's insertion delay is measured with a clock of its own on its CLK
# pin, and each tree net's arrival from its parent's source. A gate can reach
# its registers at the arrival of a net near it, plus TOP_HANG_WIRE ps a um
# of distance, plus its own delay. The target is the latest of the parent's
# own registers and of every gate's earliest reach. Each gate then goes on
# the net within reach that brings its registers latest without passing the
# target, so that the trim only adds a little from above, or else on its
# earliest net through repeaters. Root gates' children come first, since
# they set the root gates' own delay.
set parents [dict create]
dict for {name parent_name} $::gate_parents {
  dict lappend parents $parent_name $name
}
set order {}
foreach parent_name [dict keys $parents] {
  set parent [$block findNet $parent_name]
  if {$parent eq "NULL"} {
    utl::error FLW 976 "Parent clock net $parent_name is gone after the tree"
  }
  set source [driver_pin $parent]
  if {$source ne "" && [string match ICG* [[[$source getInst] getMaster] getName]]} {
    set order [linsert $order 0 $parent_name]
  } else {
    lappend order $parent_name
  }
}

set hung 0
set repeated 0
foreach parent_name $order {
  set parent [$block findNet $parent_name]
  set gates {}
  foreach name [dict get $parents $parent_name] {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
      utl::error FLW 976 "Clock gate $name is gone after the tree"
    }
    lappend gates $gate
  }

  # MEASURE
  set index 0
  set probes {}
  set source [driver_pin $parent]
  if {$source ne "" && [string match ICG* [[[$source getInst] getMaster] getName]]} {
    create_clock -name hang_parent -period 1111 [sta_pin $source]
    lappend probes hang_parent
  }
  foreach gate $gates {
    incr index
    create_clock -name hang_gate_$index -period 1111 [get_pins "[$gate getName]/CLK"]
    lappend probes hang_gate_$index
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set nets {}
  set target [tree_nets $parent nets]
  if {[llength $nets] == 0} {
    utl::error FLW 979 "Parent clock net $parent_name has no tree to hang its gates on"
  }
  set arrival [dict create]
  foreach net $nets {
    dict set arrival $net [get_property [sta_pin [driver_pin $net]] arrival_max_rise]
  }
  set delay [dict create]
  foreach gate $gates {
    set below {}
    dict set delay $gate [expr {max(0.0, [tree_nets [[$gate findITerm GCLK] getNet] below 1])}]
  }

  # TARGET
  set reaches [dict create]
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    set options {}
    foreach net $nets {
      lassign [net_distance $net $gate_x $gate_y] distance point
      set value [expr {[dict get $arrival $net] + $wire_cost * $distance + [dict get $delay $gate]}]
      lappend options [list $value $net $distance $point]
    }
    set options [lsort -real -index 0 $options]
    dict set reaches $gate $options
    set target [expr {max($target, [lindex $options 0 0])}]
  }

  # HANG
  set loads [dict create]
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    set choice [lindex [dict get $reaches $gate] 0]
    foreach option [dict get $reaches $gate] {
      lassign $option value net distance
      if {$value > $target} {
        break
      }
      if {$distance <= $reach && (![dict exists $loads $net] || [dict get $loads $net] < $::env(TOP_HANG_LOADS))} {
        set choice $option
      }
    }
    lassign $choice value net distance point
    dict incr loads $net
    if {$::has_registers($net) && [dict get $loads $net] == 1} {
      isolate_registers $net $row_height
    }
    if {$distance > $reach} {
      set net [repeat_to $net $point $gate_x $gate_y $distance $segment $row_height]
      incr repeated
    }
    [$gate findITerm CLK] connect $net
    incr hung
  }
  foreach probe $probes {
    delete_clock [get_clocks $probe]
  }
  utl::info FLW 977 [format "%d clock gates back on %s, target %.1f ps from its source" [llength $gates] $parent_name $target]
}
utl::info FLW 978 "$hung clock gates back on their trees, $repeated of them through $::repeater_count repeaters."
