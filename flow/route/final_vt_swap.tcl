# THRESHOLD SWAP ON THE ROUTED DATABASE
# The kit's threshold flavours share one footprint and one set of pin shapes,
# so a cell that takes a faster flavour keeps its place and every wire: the
# routed database needs no new route, only a new GDS. On the top a repair
# that adds or resizes cells means a detailed route of the whole die (the
# finishing ECO of top-final-4, the kit update ECO of eco-top-4), so this
# stage repairs with threshold swaps alone, in up to four rounds:
# - the driver of every net with a load over VT_SWAP_SLEW_PCT percent of the
#   kit's 320 ps slew limit steps one flavour faster (R to L to SL);
# - so does every data-path cell of each path with less than
#   VT_SWAP_SETUP_MARGIN ps of setup slack;
# - a round's swaps on any path that then misses hold are taken back.
# Clock gates and the kit's banned xp33 inverters never change, nor does a
# dont_touch cell (the hand-built trunk and taps). The stage reads the
# extracted SPEF of the same database (flow/route/final_extract.tcl, or the
# kit update's extraction in the ECO).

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
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set db_in [setting VT_SWAP_DB $::env(RESULTS_DIR)/6_1_fill.odb]
set db_out [setting VT_SWAP_DB_OUT $::env(RESULTS_DIR)/6_1_fill_vt.odb]
set spef [setting VT_SWAP_SPEF $::env(OBJECTS_DIR)/eco_before.spef]
set ::slew_limit 320.0
set ::slew_pct [setting VT_SWAP_SLEW_PCT 90]
set setup_margin [setting VT_SWAP_SETUP_MARGIN 10]
read_db $db_in
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(SWB_PART_SDC)
source $::env(SET_RC_TCL)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# The next faster flavour of a master, or "" where there is none or the cell
# must not change.
proc faster_master {inst} {
  if {[$inst isDoNotTouch]} {
    return ""
  }
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] || [string match *xp33* $name]} {
    return ""
  }
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
    set next ${base}_ASAP7_75t_L
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    set next ${base}_ASAP7_75t_SL
  } else {
    return ""
  }
  if {[[ord::get_db] findMaster $next] eq "NULL"} {
    return ""
  }
  return $next
}

# Nets' drivers whose worst load slew is over the share of the limit.
proc slew_drivers {pct} {
  set drivers {}
  set bound [expr {$::slew_limit * $pct / 100.0}]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    set worst 0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$driver ne "" && $worst > $bound} {
      lappend drivers $driver
    }
  }
  return $drivers
}

proc state {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [llength [slew_drivers 100]]
  utl::info FLW 935 [format "%s: setup %.1f ps, hold %.1f ps, %d nets over the slew limit" $label $setup $hold $slews]
  return [list $setup $hold]
}

# Instances on the data path of PATH.
proc path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    # A port has no cell of its own: get_cells gives the top instance,
    # which has no database instance (the stage stopped on an input path
    # of the third revised route with TypeError in sta_to_db_inst).
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ni $insts} {
        lappend insts $inst
      }
    }
  }
  return $insts
}

# BANNED CELLS
# For the kit update ECO (ECO_BANNED names the release's banned cells): an
# SLVT clock gate becomes its LVT twin, which has the same layout. A banned
# xp33 inverter would need INVx1, another footprint, and so the placing ECO
# (eco/eco_repair.tcl): the stage stops on one.
set banned_swaps 0
if {[info exists ::env(ECO_BANNED)]} {
  set banned [split [string trim [read [open $::env(ECO_BANNED)]]] "\n"]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $banned} {
      continue
    }
    if {![regexp {^(ICG\w+)_ASAP7_75t_SL$} $master -> cell]} {
      utl::error FLW 937 "Banned [$inst getName] ($master) has no twin of the same layout."
    }
    replace_cell [$inst getName] ${cell}_ASAP7_75t_L
    incr banned_swaps
  }
  utl::info FLW 938 "Swapped $banned_swaps banned instances for their LVT twins."
}

lassign [state "Routed database"] setup_start hold_start
set swapped_total 0
set restored_total 0
for {set round 1} {$round <= 4} {incr round} {
  set candidates [slew_drivers $::slew_pct]
  set slew_count [llength $candidates]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    foreach inst [path_insts $path] {
      if {$inst ni $candidates} {
        lappend candidates $inst
      }
    }
  }
  set round_swaps [dict create]
  foreach inst $candidates {
    set next [faster_master $inst]
    if {$next eq ""} {
      continue
    }
    dict set round_swaps [$inst getName] [[$inst getMaster] getName]
    replace_cell [$inst getName] $next
  }
  # Swaps on a path that now misses hold go back.
  set restored 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach inst [path_insts $path] {
      set name [$inst getName]
      if {[dict exists $round_swaps $name]} {
        replace_cell $name [dict get $round_swaps $name]
        dict unset round_swaps $name
        incr restored
      }
    }
  }
  set count [dict size $round_swaps]
  incr swapped_total $count
  incr restored_total $restored
  lassign [state [format "Round %d: %d slew drivers and setup cells, %d swapped, %d taken back for hold" \
    $round $slew_count $count $restored]] setup hold
  if {$count == 0} {
    break
  }
}
utl::info FLW 936 [format "Threshold swaps: %d kept, %d taken back; setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
  $swapped_total $restored_total $setup_start $setup $hold_start $hold]
write_db $db_out
