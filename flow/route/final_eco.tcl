# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# FILES
# In the flow the stage reads and writes the finishing stage's fill database
# and takes the marker nets from the router's report.
set eco_db [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "$::env(RESULTS_DIR)/6_1_fill.odb"}]
set eco_db_out [expr {[info exists ::env(ECO_DB_OUT)] ? $::env(ECO_DB_OUT) : "$::env(RESULTS_DIR)/6_1_fill_eco.odb"}]
set eco_work [expr {[info exists ::env(ECO_WORK)] ? $::env(ECO_WORK) : $::env(OBJECTS_DIR)}]
set eco_fill [expr {[info exists ::env(ECO_FILL_CELLS)] ? $::env(ECO_FILL_CELLS) : $::env(FILL_CELLS)}]

# Names stay as the router prints them. The database keeps the backslashes
# of escaped brackets too.
proc marker_nets {report} {
  set names {}
  set handle [open $report]
  foreach token [regexp -all -inline {net:\S+} [read $handle]] {
    set name [string range $token 4 end]
    if {$name ni $names} {
      lappend names $name
    }
  }
  close $handle
  return $names
}

set eco_nets [expr {[info exists ::env(ECO_NETS)] ? $::env(ECO_NETS) : [marker_nets $::env(REPORTS_DIR)/5_route_drc.rpt]}]

# DESIGN
read_db $eco_db
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
set ::clock_tree_built 1
source $::env(SWB_PART_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# From flow/route/final_extract.tcl, since extraction in this session would
# drop the router's patches from the database that it writes. Nets made below
# have no parasitics here, so slews on them read low until the final report.
foreach corner {slow fast} {
  read_spef -corner $corner $eco_work/eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# STATE BEFORE
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# PORT BUFFERS
# Timing repair in the flow took the buffers off four scan inputs (run
# part-route-3), and every switching port needs one. The buffer is made in the
# database, since insert_buffer crashes on a net that a port drives.
set core [$block getCoreArea]
set port_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name eq "core_clk"} {
    continue
  }
  set bterm [$block findBTerm $name]
  set db_net [$bterm getNet]
  if {$db_net eq "NULL"} {
    continue
  }
  set loads [get_pins -of_objects [get_nets [$db_net getName]] -filter "direction == input"]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1} {
    set master [get_property [get_cells -of_objects $loads] ref_name]
    if {[string match BUF* $master] || [string match HB* $master]} {
      continue
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_port_buffer_$port_buffers]
  set buffered [odb::dbNet_create $block eco_port_net_$port_buffers]
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $db_net
  [$buffer findITerm Y] connect $buffered
  set pin_box [$bterm getBBox]
  set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
utl::info FLW 960 "Buffered $port_buffers input ports."

# SCAN ENABLE
# With routed parasitics one leaf net of the scan enable tree (97 loads over
# 26 x 41 um on one BUFx6f, run part-route-3) reached 410 ps at its far SE
# pins, over Liberty's 320 ps. repair_design in this session sees no wire on
# it, so a net whose worst load is over 280 ps is split here instead: its
# loads are grouped by location, at most 32 a group, and each group gets a
# buffer of the driver's cell at its centre.
proc buffer_outputs {pin} {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
    return {}
  }
  return [get_pins -of_objects $cell -filter "direction == output"]
}

proc cluster_loads {points count} {
  set sorted [lsort -real -index 1 $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lrange [lindex $sorted [expr {($i * [llength $sorted] + [llength $sorted] / 2) / $count}]] 1 2]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point pin x y
      set best 0
      set best_distance 1e30
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    for {set i 0} {$i < $count} {incr i} {
      set group [lindex $groups $i]
      if {[llength $group] == 0} {
        continue
      }
      set sx 0
      set sy 0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      lset centres $i [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  return [list $groups $centres]
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
set pending [list [get_nets [$scan_enable_net getName]]]
set split_nets {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set worst 0
  foreach pin $loads {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lappend pending {*}[lmap output [buffer_outputs $pin] {get_nets -of_objects $output}]
  }
  if {$worst > 280 && [llength $loads] > 32} {
    lappend split_nets [list $net $worst]
  }
}

set scan_buffers 0
foreach item $split_nets {
  lassign $item net worst
  set db_net [sta::sta_to_db_net $net]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set master [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster]
  set points {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    lappend points [list [sta::sta_to_db_pin $pin] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count [expr {([llength $points] + 31) / 32}]
  lassign [cluster_loads $points $count] groups centres
  utl::info FLW 962 "Scan enable net [get_full_name $net]: [llength $points] loads, worst slew $worst ps, split in $count."
  foreach group $groups centre $centres {
    if {[llength $group] == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block $master eco_scan_enable_buffer_$scan_buffers]
    set buffered [odb::dbNet_create $block eco_scan_enable_net_$scan_buffers]
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation {*}[lmap value $centre {expr {int($value)}}]
    $buffer setPlacementStatus PLACED
    incr scan_buffers
  }
}
utl::info FLW 963 "Added $scan_buffers scan enable buffers."

# HOLD
repair_timing -hold -hold_margin 5

# Hold repair can leave a port path short (RSZ-0064). Such an endpoint gets a
# delay cell of its own, up to three.
set hold_cells 0
foreach port [get_ports scan_in*] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set buffer [$iterm getInst]
    set output [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == output"]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      for {set round 0} {$round < 3 && [get_property $load slack_min] < 0} {incr round} {
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $load \
          -buffer_name eco_hold_buffer_$hold_cells -net_name eco_hold_net_$hold_cells
        incr hold_cells
      }
    }
  }
}
utl::info FLW 964 "Added $hold_cells delay cells on scan inputs."
report_worst_slack -max
report_worst_slack -min

# PLACEMENT
# Every cell that was there before is locked, so only the new cells move.
foreach inst [$block getInsts] {
  if {[dict exists $place_before [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $place_before $name]} {
    $inst setPlacementStatus [lindex [dict get $place_before $name] 3]
  }
}
check_placement

# WIRES
# Nets whose pins changed or whose cells moved lose their wires, and so does
# the net of the router's last marker.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![dict exists $place_before $inst_name] ||
        [lrange [dict get $place_before $inst_name] 0 2] ne [list {*}[[$iterm getInst] getLocation] [[$iterm getInst] getOrient]]} {
      set changed 1
    }
  }
  if {$name in $eco_nets} {
    set changed 1
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 961 "$rerouted nets lose their wires."
global_route -end_incremental

# DETAILED ROUTE
# The router can stop with DRT-1231 on a pin without an access point, on a net
# that was not touched. That net loses its wires too and the router runs
# again, at most three times. Threads are pinned, since the router's memory
# grows with them (19 GB at 10). Run part-route-3 spent its passes from the
# ninth to the 64th on one marker, so a route stops after 20.
set_thread_count 8
proc route_with_retry {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {tee -variable output [list detailed_route -output_drc $report -drc_report_iter_step 1 -droute_end_iter 20 -verbose 1]} message]} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
      error $message
    }
    foreach {line pin} $pins {
      set net [[$block findITerm $pin] getNet]
      utl::warn FLW 965 "Attempt $attempt: no access point on $pin, so net [$net getName] loses its wires."
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "detailed_route stopped with DRT-1231 three times"
}

# The router reads the clock tree's routed wires back under their
# non-default rule (double spacing) and then flags 555 M1 and M2 spacings
# between their pin connections and the rails, which it can never clear (run
# part-final-1, first pass). The rules are taken off the nets for the route
# and put back after it. The tree's wires stay as the route stage left them.
set rules [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 968 "[dict size $rules] nets route without their non-default rule."

set drc_report $eco_work/eco_drc.rpt
route_with_retry $drc_report

# Nets with a marker left lose their wires and are routed once more.
set names [marker_nets $drc_report]
if {[llength $names] > 0} {
  utl::info FLW 966 "[llength $names] marker nets are routed again."
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_with_retry $drc_report
}
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
set left [llength [marker_nets $drc_report]]
if {$left > 0} {
  utl::warn FLW 967 "$left nets still have router markers."
}

# FILL
filler_placement $eco_fill
global_connect
check_placement
write_db $eco_db_out
