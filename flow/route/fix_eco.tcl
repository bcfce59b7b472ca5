# FINISHING ECO ON THE ROUTED TOP
# The last violations of the routed top, each repaired at its cause on the
# routed and filled database after the threshold swaps
# (flow/route/final_vt_swap.tcl), by a scripted round of few cells:
# - clock slew: a clock net whose worst sink slew at the slow corner is over
#   FIX_CLOCK_SLEW ps gets a stronger driver of the same family or, where
#   the driver is the strongest, a buffer of its own for the loads over it;
# - flat skew: top registers that the tree clocks earlier than the latest
#   register (the partitions' latest lies TOP_PART_LATENCY ps behind their
#   clock pins) by more than FIX_SKEW_TARGET ps at the slow corner get one
#   delay buffer ahead of their leaf, up to three;
# - input path skew (FIX_INPUT_SKEW_MARGIN, off unless set): one more skew
#   buffer ahead of a top leaf whose registers end input paths under the
#   margin, since flat timing counts the port budgets from a later mean
#   clock arrival than the top does;
# - slew and capacitance: (FIX_DATA_SLEW, off unless set) a buffer for the
#   far loads of each net that the extraction reads over that slew, and then
#   repair_design inside FIX_SLEW_MARGIN percent;
# - setup: sizing of the cells of each path under FIX_SETUP_MARGIN ps, and
#   (FIX_PART_IN_SETUP_MARGIN, off unless set) faster flavours, then other
#   drives, on each path into a partition input under that margin, since a
#   partition's timing view has no clock gating check;
# - hold: repair_timing to FIX_HOLD_MARGIN ps, and FIX_SCAN_HOLD_MARGIN ps
#   at the partitions' scan inputs, since hold inside a partition reads
#   worse in flat timing than through its timing view. On top-final-12,
#   flat-11 read -3.7 ps behind u_part_1/scan_in[5], where the view that
#   now stands (no driving cell, flow/abstract/swb_part_views.sdc) gives
#   about +6.8 ps in this two-corner session and +8.3 ps at the fast corner alone:
#   the partition's clock tree reads about 5 ps later in flat timing than in
#   the partition alone, and its input wires about 2 ps slower; and
#   FIX_PART_OUT_HOLD_MARGIN ps behind the partitions' outputs, whose view
#   gives the latest path's delay alone;
# - the nets of the route's markers lose their wires.
# Every cell that was there before is locked while the new and resized cells
# are legalized. Nets whose pins changed or moved lose their wires and are
# routed again: global route incrementally, with the partitions' M6
# obstructions closed to it, and then the detailed route; nets that still
# have a marker take new guides and are routed once more.
#
# The SDC is read after the SPEF. Its port budgets count from the registers'
# mean clock arrival, which the tree's wires set: read before the parasitics,
# the arrival came out 13 ps early at the fast corner, so input paths read
# 1.6 ps better in setup (final_vt_swap.tcl on top-final-8: +0.4 ps where
# sign-off read -1.1 ps) and 13 ps worse in hold than sign-off.

# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# SETTINGS
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set db_in [setting FIX_DB $::env(RESULTS_DIR)/6_1_fill.odb]
set db_out [setting FIX_DB_OUT $::env(RESULTS_DIR)/6_1_fill_fix.odb]
set spef [setting FIX_SPEF $::env(OBJECTS_DIR)/eco_before.spef]
set marker_report [setting FIX_MARKERS $::env(REPORTS_DIR)/5_route_drc.rpt]
set work [setting FIX_WORK $::env(OBJECTS_DIR)]
set dry [setting FIX_DRY 0]
set skew_target [setting FIX_SKEW_TARGET 94]
set part_latency [setting FIX_PART_LATENCY $::env(TOP_PART_LATENCY)]
set skew_buffer [setting FIX_SKEW_BUFFER BUFx4f_ASAP7_75t_L]
set ::clock_slew_buffer [setting FIX_CLOCK_BUFFER BUFx12f_ASAP7_75t_L]
set clock_slew_bound [setting FIX_CLOCK_SLEW $::env(TOP_FIX_CLOCK_SLEW)]
set slew_margin [setting FIX_SLEW_MARGIN 10]
set setup_margin [setting FIX_SETUP_MARGIN 8]
set hold_margin [setting FIX_HOLD_MARGIN 3]
set scan_hold_margin [setting FIX_SCAN_HOLD_MARGIN 15]
set part_out_hold_margin [setting FIX_PART_OUT_HOLD_MARGIN 18]
set part_out_setup_floor [setting FIX_PART_OUT_SETUP_FLOOR 100]
set route_iterations [setting FIX_ROUTE_ITERATIONS 12]
set fill_cells [setting FIX_FILL_CELLS $::env(FILL_CELLS)]

# DESIGN
read_db $db_in
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(SWB_PART_SDC)

# The slew limit of the kit's Liberty.
set slew_limit 320.0

proc state {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 970 [format "%s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
}
state "Routed database"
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
set masters_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

if {!$dry} {
  remove_fillers
}
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
# The partitions' abstract obstructs M6 wherever the partition routes on
# it, in blobs up to 25 um tall (the view's 258 M6 obstructions). The
# global route counts them as a share of each gcell's tracks, so its guides
# can cross a band that no M6 track passes, and the detailed route then
# left a jog to the next M7 track on a partition's VDD strap: the 18 M6
# shorts of top-route-7. The nets that this ECO changes see no M6 over a
# partition obstruction in its global route. A net that only loses its
# wires keeps its old guides (three probes on top-route-7's database: the
# guides after global_route -end_incremental were the old ones, with the
# obstructions closed, the net's pin reconnected or its cell moved), so the
# markers' nets get new guides below.
# Each partition M6 obstruction in die coordinates: {x1 y1 x2 y2 inst}.
proc partition_m6_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] ox oy
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach obs [$master getObstructions] {
      if {[[$obs getTechLayer] getName] ne "M6"} {
        continue
      }
      switch $orient {
        R0 {
          lappend boxes [list [expr {$ox + [$obs xMin]}] [expr {$oy + [$obs yMin]}] \
            [expr {$ox + [$obs xMax]}] [expr {$oy + [$obs yMax]}] $inst]
        }
        MX {
          lappend boxes [list [expr {$ox + [$obs xMin]}] [expr {$oy + $height - [$obs yMax]}] \
            [expr {$ox + [$obs xMax]}] [expr {$oy + $height - [$obs yMin]}] $inst]
        }
        default {
          utl::error FLW 969 "[$inst getName] has orientation $orient, which the M6 blockage does not handle."
        }
      }
    }
  }
  return $boxes
}
proc block_partition_m6 {} {
  set block [ord::get_db_block]
  set units [[$block getTech] getDbUnitsPerMicron]
  set count 0
  foreach box [partition_m6_boxes] {
    set_global_routing_region_adjustment [lmap value [lrange $box 0 3] {expr {double($value) / $units}}] \
      -layer M6 -adjustment 1.0
    incr count
  }
  utl::info FLW 968 "$count partition M6 obstructions closed to the ECO's global route."
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}]
}
# The M6 wire shapes of a net that lie on one of the boxes.
proc m6_wire_hits {net boxes} {
  set hits {}
  if {[$net getWire] eq "NULL"} {
    return $hits
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set s [odb::dbWirePathShape_shape_get $shape]
      if {[$s isVia] || [[odb::dbWirePathShape_layer_get $shape] getName] ne "M6"} {
        continue
      }
      set sbox [list [$s xMin] [$s yMin] [$s xMax] [$s yMax]]
      foreach box $boxes {
        if {[overlaps $sbox $box]} {
          lappend hits $sbox
          break
        }
      }
    }
  }
  return $hits
}
# Nets whose M6 wires lie on a partition M6 obstruction. The kit update's
# ECO gives the partitions the ECO partition's abstract, whose M6
# obstructions follow the partition's own ECO route, so a top wire that was
# clean over the frozen partition can short the new one. Only nets with an M6
# guide over an obstruction have their wires read.
set ::m6_hits [dict create]
proc obstructed_m6_nets {} {
  set block [ord::get_db_block]
  set boxes [partition_m6_boxes]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set suspect 0
    foreach g [$net getGuides] {
      if {[[$g getLayer] getName] ne "M6"} {
        continue
      }
      set b [$g getBox]
      set gbox [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      foreach box $boxes {
        if {[overlaps $gbox $box]} {
          set suspect 1
          break
        }
      }
      if {$suspect} {
        break
      }
    }
    if {!$suspect} {
      continue
    }
    set hits [m6_wire_hits $net $boxes]
    if {[llength $hits] > 0} {
      lappend names [$net getName]
      dict set ::m6_hits [$net getName] $hits
    }
  }
  return $names
}
if {!$dry} {
  source $::env(FASTROUTE_TCL)
  block_partition_m6
  global_route -start_incremental
}

# An instance that is dont_touch (the hand-built tree) is released for one
# command and held again.
proc with_touch {insts script} {
  set held {}
  foreach inst $insts {
    lappend held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
  }
  set result [uplevel 1 $script]
  foreach inst $insts state $held {
    $inst setDoNotTouch $state
  }
  return $result
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc net_driver {db_net} {
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CLOCK SLEW
# Sign-off bounds clock pins at 60 ps at the typical corner; the session has
# the slow and fast corners, and FIX_CLOCK_SLEW is the slow corner's slew
# that stands for that bound (TOP_FIX_CLOCK_SLEW in the level's settings).
proc stronger {master} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  if {![regexp {^(BUFx\w+?)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    return ""
  }
  set index [lsearch -exact $sizes $size]
  if {$index < 0} {
    return ""
  }
  foreach next [lrange $sizes [expr {$index + 1}] end] {
    if {[[ord::get_db] findMaster ${next}_ASAP7_75t_$flavour] ne "NULL"} {
      return ${next}_ASAP7_75t_$flavour
    }
  }
  return ""
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  lappend clock_pins [list [get_full_name $pin] [get_property $pin slew_max]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $clock_pins] 0 4] {
  utl::info FLW 987 [format "Clock slew at the slow corner: %s %.1f ps" {*}$item]
}
set clock_resized 0
set clock_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  sta::worst_slack_cmd max
  set over [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_bound} {
      set db_pin [sta::sta_to_db_pin $pin]
      dict lappend over [$db_pin getNet] [list $pin $slew]
    }
  }
  if {[dict size $over] == 0} {
    break
  }
  dict for {db_net loads} $over {
    set driver_inst [[net_driver $db_net] getInst]
    set master [[$driver_inst getMaster] getName]
    set next [stronger $master]
    set worst [tcl::mathfunc::max {*}[lmap item $loads {lindex $item 1}]]
    if {$next ne ""} {
      utl::info FLW 975 [format "Clock slew: net %s at %.1f ps, driver %s (%s) becomes %s." \
        [$db_net getName] $worst [$driver_inst getName] $master $next]
      with_touch [list $driver_inst] {
        replace_cell [$driver_inst getName] $next
      }
      incr clock_resized
      continue
    }
    # The driver is the strongest of its family: the loads over the bound
    # get a buffer of their own at their centre.
    set pins [lmap item $loads {lindex $item 0}]
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
      # A macro's centre is no legal site (a partition clock pin in the
      # kit update's ECO, eco-top-7, stopped detailed_placement), so a
      # macro load counts at its pin.
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set box [expr {[[$inst getMaster] isBlock] ? [[sta::sta_to_db_pin $pin] getBBox] : [$inst getBBox]}]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set units [[$block getTech] getDbUnitsPerMicron]
    set x [expr {$sx / [llength $pins] / $units}]
    set y [expr {$sy / [llength $pins] / $units}]
    utl::info FLW 990 [format "Clock slew: net %s at %.1f ps, driver %s (%s): %d loads take %s at (%.2f, %.2f)." \
      [$db_net getName] $worst [$driver_inst getName] $master [llength $pins] $::clock_slew_buffer $x $y]
    set first_load [sta::sta_to_db_pin [lindex $pins 0]]
    with_touch [list $driver_inst] {
      insert_buffer -buffer_cell $::clock_slew_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name fix_clock_buffer_$clock_buffers -net_name fix_clock_net_$clock_buffers
    }
    set new_buffer [[net_driver [$first_load getNet]] getInst]
    if {[[$new_buffer getMaster] getName] ne $::clock_slew_buffer} {
      utl::error FLW 991 "Clock buffer ahead of [$first_load getName] not found."
    }
    $new_buffer setDoNotTouch 1
    incr clock_buffers
  }
}
utl::info FLW 976 "Resized $clock_resized clock drivers and added $clock_buffers clock buffers."
state "After clock drivers"

# SKEW
# Latency as flat timing measures it: midway between the early and the late
# arrival of the rising edge at the slow corner, as the SDC's port budgets
# take it from sign-off's clock arrival procedures. A partition's latest
# register lies TOP_PART_LATENCY ps behind its clock pin at the slow corner.
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  utl::error FLW 984 "The SDC did not load the clock arrival procedures."
}
proc slow_latency {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk slow]} {
    utl::error FLW 985 "No slow-corner arrival of core_clk at [get_full_name $pin]."
  }
  return [sta::time_sta_ui [dict get $times core_clk slow]]
}
proc top_leaves {} {
  # The arrival procedures read the timing graph as it stands.
  sta::worst_slack_cmd max
  set leaves [dict create]
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set name [get_full_name $pin]
    if {[string match u_part_* $name]} {
      continue
    }
    set latency [slow_latency $pin]
    set db_net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $leaves $db_net] || $latency < [dict get $leaves $db_net]} {
      dict set leaves $db_net $latency
    }
  }
  return $leaves
}
sta::worst_slack_cmd max
set part_latest 0
foreach pin [get_pins u_part_*/core_clk] {
  set part_latest [expr {max($part_latest, [slow_latency $pin] + $part_latency)}]
}
set latest_top 0
foreach pin [all_registers -clock_pins -clock core_clk] {
  if {![string match u_part_* [get_full_name $pin]]} {
    set latest_top [expr {max($latest_top, [slow_latency $pin])}]
  }
}
# Under the kit update's capacitance a top register was the latest
# (eco-sim-checks-2: 707.1 ps against 706.8 ps in partition 0).
set skew_floor [expr {max($part_latest, $latest_top) - $skew_target}]
utl::info FLW 971 [format "Skew: partitions' latest register %.1f ps, top's latest %.1f ps, floor %.1f ps." \
  $part_latest $latest_top $skew_floor]
set skew_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set early {}
  dict for {db_net latency} [top_leaves] {
    if {$latency < $skew_floor} {
      lappend early [list $db_net $latency]
    }
  }
  utl::info FLW 972 "Skew round $round: [llength $early] leaf nets below the floor."
  if {[llength $early] == 0} {
    break
  }
  foreach item [lsort -real -index 1 $early] {
    lassign $item db_net latency
    set driver [net_driver $db_net]
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    # A buffer's leaf is delayed at the buffer's input, which moves one short
    # wire; a clock gate's leaf gets the buffer between gate and registers.
    if {[regexp {^(BUF|HB)} $driver_master]} {
      set input [$driver_inst findITerm A]
      set load [get_pins "[$driver_inst getName]/A"]
      set touched [list $driver_inst [[net_driver [$input getNet]] getInst]]
    } else {
      set load [get_pins -of_objects [get_nets [$db_net getName]] -filter "direction == input"]
      set touched [list $driver_inst]
    }
    utl::info FLW 973 [format "Skew: leaf %s (%s) at %.1f ps takes %s." [$db_net getName] $driver_master $latency $skew_buffer]
    set first_load [sta::sta_to_db_pin [lindex $load 0]]
    with_touch $touched {
      insert_buffer -buffer_cell $skew_buffer -load_pins $load \
        -buffer_name fix_skew_buffer_$skew_buffers -net_name fix_skew_net_$skew_buffers
    }
    # insert_buffer may add a number to the names it is given, so the new
    # buffer is found as the driver of the load's net.
    set new_buffer [[net_driver [$first_load getNet]] getInst]
    if {[[$new_buffer getMaster] getName] ne $skew_buffer} {
      utl::error FLW 986 "Skew buffer ahead of [$first_load getName] not found."
    }
    $new_buffer setDoNotTouch 1
    incr skew_buffers
  }
}
utl::info FLW 974 "Added $skew_buffers skew buffers."
state "After skew buffers"

# INPUT PATH SKEW
# The top's port budgets count from the registers' mean clock arrival, and
# flat timing takes that mean over the partitions' registers too: on
# eco-top-12 it read the fig_tvalid input's budget from 729.2 ps where
# sign-off took 720.9 ps, and its paths, +8.3 ps in sign-off, missed by
# 1.0 ps. With FIX_INPUT_SKEW_MARGIN set, the registers of a top leaf net
# that end a setup path from an input port under that many ps here take their
# clock through one more skew buffer, at their centre, if each keeps
# FIX_INPUT_SKEW_FROM ps of setup slack on the paths that start at it and
# FIX_INPUT_SKEW_HOLD ps of hold slack at its inputs, and the leaf's latency
# lies FIX_INPUT_SKEW_ROOM ps under the latest register's. The leaf's other
# registers keep their clock: on the leaves of eco-top-11's fig_tvalid
# registers some had 12.4 ps of hold. A BUFx4f buffer for a few registers
# added about 12 ps at the slow corner in a dry run of eco-top-11's start,
# and the scan inputs of those registers read 14.0 to 18.5 ps of hold.
set input_skew_margin [setting FIX_INPUT_SKEW_MARGIN 0]
set input_skew_from [setting FIX_INPUT_SKEW_FROM 100]
set input_skew_hold [setting FIX_INPUT_SKEW_HOLD 12]
set input_skew_room [setting FIX_INPUT_SKEW_ROOM 30]
set input_skew_buffers 0
set input_groups [dict create]
set input_ends {}
if {$input_skew_margin > 0} {
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(core_clk|fab_clk)$}]
  foreach path [find_timing_paths -path_delay max -from [get_ports $inputs] -group_path_count 400 \
      -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $path slack] >= $input_skew_margin} {
      break
    }
    set end [get_property $path endpoint]
    if {[get_property $end is_port] || [string match u_part_* [get_full_name $end]]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    lappend input_ends [get_full_name $end]
    set leaf [$clock_iterm getNet]
    if {![dict exists $input_groups $leaf] || $clock_iterm ni [dict get $input_groups $leaf]} {
      dict lappend input_groups $leaf $clock_iterm
    }
  }
}
set latest_register [expr {max($part_latest, $latest_top)}]
set leaf_latency [top_leaves]
set units [[$block getTech] getDbUnitsPerMicron]
dict for {db_net clock_iterms} $input_groups {
  set latency [expr {[dict exists $leaf_latency $db_net] ? [dict get $leaf_latency $db_net] : 1e9}]
  set driver_inst [[net_driver $db_net] getInst]
  if {$latency > $latest_register - $input_skew_room} {
    utl::warn FLW 809 [format "Input skew: leaf %s at %.1f ps is within %.0f ps of the latest register." \
      [$db_net getName] $latency $input_skew_room]
    continue
  }
  set loads {}
  set sx 0.0
  set sy 0.0
  foreach clock_iterm $clock_iterms {
    set inst [$clock_iterm getInst]
    set from_slack 1e9
    set hold_slack 1e9
    foreach other [$inst getITerms] {
      if {$other eq $clock_iterm || [$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [sta_pin $other]
      if {[$other isOutputSignal]} {
        set from_slack [expr {min($from_slack, [get_property $pin slack_max])}]
      } else {
        set hold_slack [expr {min($hold_slack, [get_property $pin slack_min])}]
      }
    }
    if {$from_slack < $input_skew_from || $hold_slack < $input_skew_hold} {
      utl::warn FLW 814 [format "Input skew: %s keeps its clock: %.1f ps of setup from it, %.1f ps of hold." \
        [$inst getName] $from_slack $hold_slack]
      continue
    }
    lappend loads [sta_pin $clock_iterm]
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {[llength $loads] == 0} {
    continue
  }
  set x [expr {$sx / [llength $loads] / $units}]
  set y [expr {$sy / [llength $loads] / $units}]
  set first_load [sta::sta_to_db_pin [lindex $loads 0]]
  with_touch [list $driver_inst] {
    insert_buffer -buffer_cell $skew_buffer -load_pins $loads -location [list $x $y] \
      -buffer_name fix_input_skew_buffer_$input_skew_buffers -net_name fix_input_skew_net_$input_skew_buffers
  }
  set new_buffer [[net_driver [$first_load getNet]] getInst]
  if {[[$new_buffer getMaster] getName] ne $skew_buffer} {
    utl::error FLW 810 "Input skew buffer ahead of [$first_load getName] not found."
  }
  $new_buffer setDoNotTouch 1
  incr input_skew_buffers
  utl::info FLW 811 [format "Input skew: leaf %s at %.1f ps: %d registers take %s at (%.2f, %.2f)." \
    [$db_net getName] $latency [llength $loads] $skew_buffer $x $y]
}
sta::worst_slack_cmd max
foreach name $input_ends {
  utl::info FLW 812 [format "Input skew: %s at %.1f ps of setup, %.1f ps of hold." $name \
    [get_property [get_pins $name] slack_max] [get_property [get_pins $name] slack_min]]
}
utl::info FLW 813 "Added $input_skew_buffers input skew buffers."
state "After input skew"

# SLEW AND CAPACITANCE
# From here on every net first gets the placement estimate and the routed
# ones then their extracted wires again, so that the resizer estimates each
# net that it changes or makes. Without the estimate a new net had no wire in
# this session: on top-final-12 a slew buffer that repair_design added 130 um
# from its loads read no wire, and sign-off read 0.3426 ns at its three loads
# (top-signoff-15), as did this session on the final extraction. With the
# estimate from the start, the clock slew step's insert_buffer stopped with
# EST-0104 (inconsistent parasitics state), so the clock steps above run on
# the extraction alone.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
state "Placement estimates under the extraction"

# DATA SLEW
# repair_design judges a net by its own placement estimate. On the kit
# update's ECO of top-final-14 the extraction read 318.1 ps at the fast
# corner on clone26802/A, a load of a net with 32 loads over 92 um whose
# slew is mostly its wire's; repair_design put a buffer beside the net's
# driver, its estimate then read 199.2 ps, and sign-off read 0.3183 ns
# (eco-top-signoff-5), 0.3212 ns (eco-top-signoff-6) and 0.3328 ns with
# five more loads of the net over 0.32 ns (eco-top-signoff-7) after routes
# that differed elsewhere. With FIX_DATA_SLEW set, each net that the
# extraction reads over that many ps at a standard cell load, at either
# corner, first gets a buffer at the centre of its loads within
# FIX_DATA_SLEW_SPAN ps of the worst that have FIX_DATA_SLEW_SETUP ps of
# setup slack, if other loads stay behind on the net: where every load
# qualifies, the slew is that of the wire from the driver to all of them,
# which a buffer at the loads does not shorten, and the net is left to
# repair_design (24 of the 25 nets over 300 ps in a dry run of eco-top-13's
# start, each with 2 to 6 loads). Loads of a partition and clock nets are
# left alone. The nets and cells of each such repair are dont_touch for
# repair_design.
set data_slew [setting FIX_DATA_SLEW 0]
set data_slew_span [setting FIX_DATA_SLEW_SPAN 50]
set data_slew_setup [setting FIX_DATA_SLEW_SETUP 30]
set data_slew_buffer [setting FIX_DATA_SLEW_BUFFER BUFx12f_ASAP7_75t_SL]
set data_buffers 0
set data_held {}
proc data_slew_over {bound} {
  set over [dict create]
  sta::worst_slack_cmd max
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $bound} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [[$db_pin getInst] isBlock]} {
      continue
    }
    set db_net [$db_pin getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [get_property $pin is_clock]} {
      continue
    }
    dict lappend over $db_net [list $pin $slew]
  }
  return $over
}
proc net_worst_slew {db_net} {
  set worst 0.0
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isBlock]} {
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  return $worst
}
if {$data_slew > 0} {
  set over [data_slew_over $data_slew]
  utl::info FLW 801 "Data slew: [dict size $over] nets over $data_slew ps in the extraction."
  dict for {db_net items} $over {
    set worst [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]
    set driver [net_driver $db_net]
    if {$driver eq "" || [[$driver getInst] isDoNotTouch]} {
      utl::warn FLW 802 [format "Data slew: net %s at %.1f ps has no driver that may change." [$db_net getName] $worst]
      continue
    }
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach iterm [$db_net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} {
        continue
      }
      set pin [sta_pin $iterm]
      if {[get_property $pin slew_max] < $worst - $data_slew_span ||
          [get_property $pin slack_max] < $data_slew_setup} {
        continue
      }
      lappend pins $pin
      set box [[$iterm getInst] getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set loads_before [llength [$db_net getITerms]]
    if {[llength $pins] == 0 || [llength $pins] >= $loads_before - 1} {
      utl::info FLW 803 [format "Data slew: net %s at %.1f ps left to repair_design: %d of %d loads qualify." \
        [$db_net getName] $worst [llength $pins] [expr {$loads_before - 1}]]
      continue
    }
    set units [[$block getTech] getDbUnitsPerMicron]
    set x [expr {$sx / [llength $pins] / $units}]
    set y [expr {$sy / [llength $pins] / $units}]
    set first_load [sta::sta_to_db_pin [lindex $pins 0]]
    insert_buffer -buffer_cell $data_slew_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name fix_slew_buffer_$data_buffers -net_name fix_slew_net_$data_buffers
    set new_net [$first_load getNet]
    set new_buffer [[net_driver $new_net] getInst]
    if {[[$new_buffer getMaster] getName] ne $data_slew_buffer} {
      utl::error FLW 804 "Data slew buffer ahead of [$first_load getName] not found."
    }
    incr data_buffers
    lappend data_held [list $db_net $new_net [$driver getInst] $new_buffer]
    utl::info FLW 805 [format "Data slew: net %s at %.1f ps, %d of %d loads take %s at (%.2f, %.2f); estimate %.1f ps before it, %.1f ps behind it." \
      [$db_net getName] $worst [llength $pins] [expr {$loads_before - 1}] $data_slew_buffer $x $y \
      [net_worst_slew $db_net] [net_worst_slew $new_net]]
  }
}
utl::info FLW 806 "Added $data_buffers data slew buffers."
foreach item $data_held {
  lassign $item net new_net driver_inst new_buffer
  foreach object [list $net $new_net $driver_inst $new_buffer] {
    $object setDoNotTouch 1
  }
}
state "After data slew"
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
foreach item $data_held {
  lassign $item net new_net driver_inst new_buffer
  foreach object [list $net $new_net $driver_inst $new_buffer] {
    $object setDoNotTouch 0
  }
}
state "After repair_design"

# SETUP
# Sizing keeps each net and so its extracted wire. repair_timing found no
# move on the one input path that misses (fix dry run on top-final-8: its
# cells are SLVT already), so each cell of a path under the margin tries
# every drive of its own function and flavour, and keeps the one that gives
# the best worst setup slack while the worst hold slack does not fall below
# its start or the hold margin.
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc drives {master} {
  if {![regexp {^([A-Za-z0-9]+?)x(\w+)_ASAP7_75t_(\w+)$} $master -> base size flavour]} {
    return {}
  }
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {$name ne $master && [regexp "^${base}x\\w+_ASAP7_75t_${flavour}\$" $name] && ![dont_use $name]} {
        lappend names $name
      }
    }
  }
  return $names
}
proc path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [$inst isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
      continue
    }
    if {$inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}
set sized 0
set hold_floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd min]], $hold_margin)}]
for {set pass 1} {$pass <= 10} {incr pass} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$setup >= $setup_margin} {
    break
  }
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set changed 0
  foreach inst [path_insts $path] {
    set name [$inst getName]
    set start [[$inst getMaster] getName]
    set best $start
    set best_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    foreach candidate [drives $start] {
      replace_cell $name $candidate
      set candidate_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set candidate_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
      if {$candidate_setup > $best_setup + 0.05 && $candidate_hold >= $hold_floor} {
        set best $candidate
        set best_setup $candidate_setup
      }
    }
    replace_cell $name $best
    if {$best ne $start} {
      utl::info FLW 988 [format "Setup: %s %s becomes %s, worst setup %.1f ps." $name $start $best $best_setup]
      incr sized
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}
utl::info FLW 989 "Sized $sized cells for setup."
state "After setup sizing"

# SETUP INTO THE PARTITIONS
# A partition's timing view has no clock gating check. bc_valid drives a
# clock gate's enable inside the partition, and the view's setup value there
# is that of its registers: on the kit update's ECO of top-final-14
# (eco-top-11) this session read +36.0 ps at u_part_6/bc_valid and flat
# timing -14.0 ps at the gate (eco-sim-checks-3). With
# FIX_PART_IN_SETUP_MARGIN set, each cell of the worst path to each
# partition data input under that many ps (scan, test and clock pins aside),
# from the partition back, first takes a faster threshold flavour of the same
# cell, which keeps its footprint, pins and wires; a path still short then
# tries the other drives of its cells, while no pin of the nets that they
# load rises over the slew that repair_design keeps (FIX_SLEW_MARGIN percent
# under the limit) or its slew before. Each change must
# raise the pin's slack, keep the worst setup slack and keep the worst hold
# slack above its floor. The pins are named before the first edit, since an
# edit leaves the path objects stale.
set part_in_margin [setting FIX_PART_IN_SETUP_MARGIN 0]
proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
# Faster flavours of a cell, slowest first.
proc faster_flavours {master} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> stem flavour]} {
    return {}
  }
  set names {}
  foreach other [lrange {L R SL} [expr {[lsearch {L R SL} $flavour] + 1}] end] {
    set name ${stem}_ASAP7_75t_$other
    if {[[ord::get_db] findMaster $name] ne "NULL" && ![dont_use $name]} {
      lappend names $name
    }
  }
  return $names
}
# The worst slew over the input pins of the nets that drive the cell.
proc input_net_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal] && ![[$other getInst] isBlock]} {
        set worst [expr {max($worst, [get_property [sta_pin $other] slew_max])}]
      }
    }
  }
  return $worst
}
set in_names {}
if {$part_in_margin > 0} {
  set in_pins {}
  foreach pin [get_pins -of_objects [get_cells u_part_*] -filter "direction == input"] {
    if {![regexp {/(scan_in|scan_en|test_mode|core_clk)} [get_full_name $pin]]} {
      lappend in_pins $pin
    }
  }
  foreach path [find_timing_paths -path_delay max -to $in_pins -group_path_count 100 \
      -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $path slack] < $part_in_margin} {
      lappend in_names [get_full_name [get_property $path endpoint]]
    }
  }
}
set in_swapped 0
set in_sized 0
foreach name $in_names {
  set pin [get_pins $name]
  set before [get_property $pin slack_max]
  foreach kind {flavour drive} {
    if {[get_property $pin slack_max] >= $part_in_margin} {
      break
    }
    set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    foreach inst [lreverse [path_insts $path]] {
      if {[get_property $pin slack_max] >= $part_in_margin} {
        break
      }
      set inst_name [$inst getName]
      set start [[$inst getMaster] getName]
      set best $start
      set best_slack [get_property $pin slack_max]
      set setup_floor [expr {min([worst_setup], $setup_margin)}]
      set slew_floor [expr {max([input_net_slew $inst], $slew_limit * (1 - $slew_margin / 100.0))}]
      set candidates [expr {$kind eq "flavour" ? [faster_flavours $start] : [drives $start]}]
      foreach candidate $candidates {
        replace_cell $inst_name $candidate
        set slack [get_property $pin slack_max]
        if {$slack > $best_slack + 0.05 && [worst_setup] >= $setup_floor && [worst_hold] >= $hold_floor
            && ($kind eq "flavour" || [input_net_slew $inst] <= $slew_floor)} {
          set best $candidate
          set best_slack $slack
        }
      }
      replace_cell $inst_name $best
      if {$best ne $start} {
        utl::info FLW 815 [format "Partition input setup: %s %s becomes %s, %.1f ps at %s." \
          $inst_name $start $best $best_slack $name]
        incr [expr {$kind eq "flavour" ? "in_swapped" : "in_sized"}]
      }
    }
  }
  utl::info FLW 816 [format "Partition input setup: %s from %.1f to %.1f ps." $name $before \
    [get_property $pin slack_max]]
}
utl::info FLW 817 "Cells on paths into the partitions: $in_swapped take a faster flavour, $in_sized another drive."
state "After setup into the partitions"
report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout}

# HOLD
# The delay cells are free for hold repair alone: with them free from the
# start, repair_design took HB1xp67 as a slew buffer on a long net (the
# first try, top-final-9: 181.6 ps through one of them, setup -98.3 ps).
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing -hold -hold_margin $hold_margin
set scan_cells 0
foreach load [get_pins u_part_*/scan_in*] {
  for {set round 0} {$round < 3 && [get_property $load slack_min] < $scan_hold_margin} {incr round} {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $load \
      -buffer_name fix_scan_hold_$scan_cells -net_name fix_scan_hold_net_$scan_cells
    incr scan_cells
  }
}
utl::info FLW 977 "Added $scan_cells delay cells at the partitions' scan inputs."
# A partition's timing view carries one clock-to-output delay for each output
# and edge, that of its latest path, and the top times hold with it as well.
# Behind u_part_7/rec_data[27] of top-final-13 the view gave 224.0 ps at the
# fast corner where flat timing's earliest path took 208.6 ps, so the top
# read hold +11.8 ps at u_xbar.u_rec_data_7.place[5][27] and flat-12 read
# -2.7 ps. A top register whose hold path starts in a partition and reads
# under FIX_PART_OUT_HOLD_MARGIN ps gets a delay cell ahead of it, up to
# three, while its setup slack stays over FIX_PART_OUT_SETUP_FLOOR ps.
# The endpoints are named before the first edit, since an edit leaves the
# path objects stale (a dry run on top-final-13 crashed on the second one).
set out_cells 0
set out_loads {}
foreach path [find_timing_paths -path_delay min -from [get_cells u_part_*] -group_path_count 200 \
    -endpoint_path_count 1 -sort_by_slack] {
  set load [get_property $path endpoint]
  if {[get_property $path slack] < $part_out_hold_margin && ![get_property $load is_port]} {
    lappend out_loads [get_full_name $load]
  }
}
foreach name $out_loads {
  set load [get_pins $name]
  for {set round 0} {$round < 3 && [get_property $load slack_min] < $part_out_hold_margin
      && [get_property $load slack_max] > $part_out_setup_floor} {incr round} {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $load \
      -buffer_name fix_out_hold_$out_cells -net_name fix_out_hold_net_$out_cells
    incr out_cells
  }
  utl::info FLW 994 [format "Partition output hold: %s at %.1f ps of hold, %.1f ps of setup." \
    [get_full_name $load] [get_property $load slack_min] [get_property $load slack_max]]
}
utl::info FLW 995 "Added $out_cells delay cells behind the partitions' outputs."
state "After hold repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CHANGES
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set earliest [tcl::mathfunc::min {*}[dict values [top_leaves]]]
utl::info FLW 978 [format "Cells added %d, resized %d; the top's earliest register at %.1f ps against the floor of %.1f ps." \
  $added $resized $earliest $skew_floor]
if {$dry} {
  utl::info FLW 979 "Dry run: no placement or route."
  exit
}

# PLACEMENT
# A resized cell must move if it grew, and the tree's buffers are FIXED, so a
# resized FIXED cell is PLACED for the legalizer and FIXED again after it.
# A cell that only took another threshold flavour keeps its footprint and
# pins: it stays locked, and its nets keep their wires.
proc same_footprint {a b} {
  regsub {_ASAP7_75t_(L|R|SL)$} $a {} a
  regsub {_ASAP7_75t_(L|R|SL)$} $b {} b
  return [expr {$a eq $b}]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $place_before $name]} {
    continue
  }
  set same [same_footprint [dict get $masters_before $name] [[$inst getMaster] getName]]
  if {$same && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  } elseif {!$same && [$inst isFixed]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $place_before $name]} {
    continue
  }
  set status [lindex [dict get $place_before $name] 3]
  if {[$inst getPlacementStatus] eq "LOCKED" || ($status eq "FIXED" && ![$inst isFixed])} {
    $inst setPlacementStatus $status
  }
}
check_placement

# WIRES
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
set eco_nets [marker_nets $marker_report]
set obstructed [obstructed_m6_nets]
utl::info FLW 945 "[llength $obstructed] nets run on M6 over a partition M6 obstruction: $obstructed"
foreach name $obstructed {
  if {$name ni $eco_nets} {
    lappend eco_nets $name
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {![dict exists $place_before $inst_name] ||
        [lrange [dict get $place_before $inst_name] 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]] ||
        ![same_footprint [dict get $masters_before $inst_name] [[$inst getMaster] getName]]} {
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
utl::info FLW 980 "$rerouted nets lose their wires."
global_route -end_incremental

# DETOUR GUIDES
# A marker net whose M6 guides cross a partition is given new M6 and M7
# guides: up on M7 at the gcell column where it reaches M6 at each end, and
# across on M6 in the nearest band where no M6 obstruction of the crossed
# partitions lies (two gcell rows at least); its guides on M1 to M5 stay.
# The route then has a track all the way across.
proc free_bands {inst} {
  set master [$inst getMaster]
  lassign [$inst getLocation] ox oy
  set height [$master getHeight]
  set spans {}
  foreach obs [$master getObstructions] {
    if {[[$obs getTechLayer] getName] ne "M6"} {
      continue
    }
    switch [$inst getOrient] {
      R0 { lappend spans [list [expr {$oy + [$obs yMin]}] [expr {$oy + [$obs yMax]}]] }
      MX { lappend spans [list [expr {$oy + $height - [$obs yMax]}] [expr {$oy + $height - [$obs yMin]}]] }
      default { utl::error FLW 966 "[$inst getName] has orientation [$inst getOrient], which the detour does not handle." }
    }
  }
  set bands {}
  set edge $oy
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $edge} {
      lappend bands [list $edge $low]
    }
    set edge [expr {max($edge, $high)}]
  }
  if {$edge < $oy + $height} {
    lappend bands [list $edge [expr {$oy + $height}]]
  }
  return $bands
}
proc guide {net layer via box} {
  set tech [[ord::get_db] getTech]
  odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect {*}$box] 0
}
proc crossed_partitions {boxes} {
  set crossed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bb [$inst getBBox]
    set bbox [list [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax]]
    foreach box $boxes {
      if {[overlaps $box $bbox] && $inst ni $crossed} {
        lappend crossed $inst
      }
    }
  }
  return $crossed
}
# Two gcell rows, on the grid of the row at row_y, inside a band that is
# free in every crossed partition, nearest to row_y; empty if none.
proc nearest_band {crossed row_y pitch} {
  set origin [expr {$row_y % $pitch}]
  set bands [free_bands [lindex $crossed 0]]
  foreach inst [lrange $crossed 1 end] {
    set next {}
    foreach band $bands {
      foreach other [free_bands $inst] {
        set low [expr {max([lindex $band 0], [lindex $other 0])}]
        set high [expr {min([lindex $band 1], [lindex $other 1])}]
        if {$high > $low} {
          lappend next [list $low $high]
        }
      }
    }
    set bands $next
  }
  set best ""
  set best_distance 1e12
  foreach band $bands {
    lassign $band low high
    set first [expr {(($low - $origin + $pitch - 1) / $pitch) * $pitch + $origin}]
    set last [expr {(($high - $origin) / $pitch) * $pitch + $origin}]
    if {$last - $first < 2 * $pitch} {
      continue
    }
    set distance [expr {abs($first - $row_y)}]
    if {$distance < $best_distance} {
      set best [list $first [expr {$first + 2 * $pitch}]]
      set best_distance $distance
    }
  }
  return $best
}
# Guides up on M7 at two end cells and across on M6 in the band cy1 to cy2.
proc detour_path {net ends cy1 cy2} {
  set west 1e12
  set east -1e12
  foreach end $ends {
    lassign $end x1 y1 x2 y2
    guide $net M6 M7 [list $x1 $y1 $x2 $y2]
    guide $net M7 M7 [list $x1 [expr {min($y1, $cy1)}] $x2 [expr {max($y2, $cy2)}]]
    guide $net M6 M7 [list $x1 $cy1 $x2 $cy2]
    set west [expr {min($west, $x1)}]
    set east [expr {max($east, $x2)}]
  }
  guide $net M6 M6 [list $west $cy1 $east $cy2]
}
proc detour_guides {net hits} {
  set m6 {}
  set m5_ends {}
  foreach g [$net getGuides] {
    set b [$g getBox]
    set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    set layer [[$g getLayer] getName]
    set via [[$g getViaLayer] getName]
    if {$layer eq "M6"} {
      lappend m6 $box
    } elseif {$layer eq "M5" && $via eq "M6"} {
      lappend m5_ends $box
    }
  }
  if {[llength $m6] == 0} {
    return 0
  }
  if {[llength $m5_ends] != 2} {
    return [detour_segments $net $hits]
  }
  set crossed [crossed_partitions $m6]
  if {[llength $crossed] == 0} {
    return 0
  }
  lassign [lindex $m5_ends 0] ax1 ay1 ax2 ay2
  set best [nearest_band $crossed $ay1 [expr {$ay2 - $ay1}]]
  if {$best eq ""} {
    return 0
  }
  lassign $best cy1 cy2
  foreach g [$net getGuides] {
    if {[[$g getLayer] getName] in {M6 M7}} {
      odb::dbGuide_destroy $g
    }
  }
  detour_path $net $m5_ends $cy1 $cy2
  utl::info FLW 965 [format "Detour: %s crosses %s on M6 in %.3f to %.3f um." [$net getName] \
    [join [lmap inst $crossed {$inst getName}] ", "] [expr {$cy1 / 1000.0}] [expr {$cy2 / 1000.0}]]
  return 1
}
# A net with more than two M5 to M6 ends (one with jogs between M6 runs) has
# each planar M6 guide that holds one of its hits (its M6 wire shapes on a
# partition M6 obstruction) replaced: the guide keeps its end cells, goes up
# on M7 there and across on M6 in the nearest free band.
proc detour_segments {net hits} {
  set moved 0
  foreach g [$net getGuides] {
    if {[[$g getLayer] getName] ne "M6" || [[$g getViaLayer] getName] ne "M6"} {
      continue
    }
    set b [$g getBox]
    lassign [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] x1 y1 x2 y2
    set hit 0
    foreach box $hits {
      if {[overlaps [list $x1 $y1 $x2 $y2] $box]} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      continue
    }
    set pitch [expr {$y2 - $y1}]
    set ends [list [list $x1 $y1 [expr {$x1 + $pitch}] $y2] [list [expr {$x2 - $pitch}] $y1 $x2 $y2]]
    set crossed [crossed_partitions [list [list $x1 $y1 $x2 $y2]]]
    set best [expr {[llength $crossed] == 0 ? "" : [nearest_band $crossed $y1 $pitch]}]
    if {$best eq ""} {
      utl::warn FLW 946 [format "No detour for %s on M6 from %.3f to %.3f um at %.3f um." [$net getName] \
        [expr {$x1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y1 / 1000.0}]]
      continue
    }
    lassign $best cy1 cy2
    odb::dbGuide_destroy $g
    detour_path $net $ends $cy1 $cy2
    utl::info FLW 965 [format "Detour: %s leaves M6 from %.3f to %.3f um at %.3f um for %.3f to %.3f um (%s)." \
      [$net getName] [expr {$x1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y1 / 1000.0}] \
      [expr {$cy1 / 1000.0}] [expr {$cy2 / 1000.0}] [join [lmap inst $crossed {$inst getName}] ", "]]
    incr moved
  }
  return [expr {$moved > 0}]
}
# A net's hits are read from its wire before the wire goes, or else are
# those that obstructed_m6_nets found.
proc detour_nets {names} {
  set block [ord::get_db_block]
  set boxes [partition_m6_boxes]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set hits {}
    if {[$net getWire] ne "NULL"} {
      set hits [m6_wire_hits $net $boxes]
      odb::dbWire_destroy [$net getWire]
    } elseif {[dict exists $::m6_hits $name]} {
      set hits [dict get $::m6_hits $name]
    }
    incr count [detour_guides $net $hits]
  }
  return $count
}

# DETAILED ROUTE
# As in flow/route/final_eco.tcl: a pin without an access point (DRT-1231)
# costs its net's wires and another try, and the clock nets' non-default
# rules are off for the route.
proc route_with_retry {report iterations} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {tee -variable output [list detailed_route -output_drc $report -drc_report_iter_step 1 \
        -droute_end_iter $iterations -verbose 1]} message]} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
      error $message
    }
    foreach {line pin} $pins {
      set net [[$block findITerm $pin] getNet]
      utl::warn FLW 981 "Attempt $attempt: no access point on $pin, so net [$net getName] loses its wires."
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "detailed_route stopped with DRT-1231 three times"
}
set rules [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 964 "[detour_nets $eco_nets] marker nets take detour guides."
set drc_report $work/fix_drc.rpt
route_with_retry $drc_report $route_iterations
# Nets with a marker left lose their wires, take detour guides where they
# cross a partition on M6, and are routed once more.
set signal_names {}
foreach name [marker_nets $drc_report] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend signal_names $name
  }
}
if {[llength $signal_names] > 0} {
  utl::info FLW 982 "[llength $signal_names] marker nets are routed again: $signal_names"
  utl::info FLW 964 "[detour_nets $signal_names] marker nets take detour guides."
  route_with_retry $drc_report $route_iterations
}
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
set left [llength [marker_nets $drc_report]]
utl::info FLW 983 "$left nets have router markers after the ECO's route."

# FILL
# global_connect skips dont_touch cells, so the ECO's clock buffers, which
# are dont_touch like the rest of the tree, are released for it: in the
# first try (top-final-9) their 34 supply pins stayed on no net.
filler_placement $fill_cells
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  utl::error FLW 967 "$floating supply pins are on no net after global_connect."
}
check_placement
write_db $db_out
