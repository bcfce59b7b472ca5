# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# DESIGN
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(SET_RC_TCL)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc report_state {label} {
  utl::info FLW 970 $label
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "Frozen design with the updated RC"

# BANNED CELLS
# Each banned cell is swapped for the cell of the same function and drive
# that the release still allows: an xp33 inverter for INVx1 of its Vt, an
# SLVT clock gate for its LVT twin.
set banned [split [string trim [read [open $::env(ECO_BANNED)]]] "\n"]
set_dont_use $banned
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} {
    continue
  }
  if {[regexp {^INVxp33_ASAP7_75t_(\w+)$} $master -> vt]} {
    set allowed INVx1_ASAP7_75t_$vt
  } elseif {[regexp {^(ICG\w+)_ASAP7_75t_SL$} $master -> cell]} {
    set allowed ${cell}_ASAP7_75t_L
  } else {
    utl::error FLW 971 "No allowed twin for banned cell $master ([$inst getName])."
  }
  utl::info FLW 972 "Banned [$inst getName] $master becomes $allowed."
  replace_cell [$inst getName] $allowed
  incr swapped
}
utl::info FLW 973 "Swapped $swapped banned instances."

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
  dict set place_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [[$inst getMaster] getName]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# REPAIR
# Every net first gets the placement estimate and the routed ones then their
# extracted wires again, so that the resizer estimates each net that it makes
# or changes (as in flow/route/fix_eco.tcl). The estimate comes after the
# incremental route starts: before it, repair_design stopped with EST-0104
# (inconsistent parasitics state).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
# The delay cells serve hold repair only. As repair_design's buffers they
# drove long wires at 0.39 ns of slew against 0.32 (part-eco-signoff-2).
set delay_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $delay_cells
report_state "After repair, before routing"

# PLACEMENT
# A cell that keeps its function and drive keeps its layout: the kit's
# threshold flavours share one footprint and one set of pin shapes, so a
# threshold swap neither moves the cell nor touches its wires.
proc layout_key {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}

proc same_layout {place_before inst} {
  set name [$inst getName]
  return [expr {[dict exists $place_before $name] &&
    [layout_key [lindex [dict get $place_before $name] 4]] eq [layout_key [[$inst getMaster] getName]]}]
}

# Every cell that was there before with its layout is locked, so only new
# and resized cells move.
set kept 0
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [same_layout $place_before $inst]} {
    $inst setPlacementStatus LOCKED
    incr kept
  }
}
utl::info FLW 977 "$kept cells keep their place and layout."
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $place_before $name]} {
    $inst setPlacementStatus [lindex [dict get $place_before $name] 3]
  }
}
check_placement

# WIRES
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  # A pin whose cell moved, or changed drive or function, has new shapes.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {![same_layout $place_before $inst] ||
        [lrange [dict get $place_before $inst_name] 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 974 "$rerouted nets lose their wires."

# The level's own global route settings apply. The top's allow the
# congestion that its frozen route left, so the incremental route ends
# instead of stopping on it.
set route_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
global_route -end_incremental {*}$route_args

# DETAILED ROUTE
# A pin without an access point (DRT-1231) on an untouched net stops the
# router: that net loses its wires too and the route runs again.
set_thread_count $::env(NUM_CORES)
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

proc route_with_retry {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {tee -variable output [list detailed_route -output_drc $report -drc_report_iter_step 1 \
        -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]} message]} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
      error $message
    }
    foreach {line pin} $pins {
      set net [[$block findITerm $pin] getNet]
      utl::warn FLW 975 "Attempt $attempt: no access point on $pin, so net [$net getName] loses its wires."
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "detailed_route stopped with DRT-1231 three times"
}

# The clock tree's non-default rule makes the router flag spacing between
# its pin connections and the rails that it can never clear, so the rules
# come off for the route and go back after it.
set rules [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
route_with_retry $drc_report
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
set left [llength [marker_nets $drc_report]]
utl::info FLW 976 "$left nets have router markers after the ECO route."

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
