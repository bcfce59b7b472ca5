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
set eco_nets {}
if {[info exists ::env(ECO_NETS)]} {
  set eco_nets $::env(ECO_NETS)
} else {
  set handle [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach token [regexp -all -inline {net:\S+} [read $handle]] {
    lappend eco_nets [string map {\\ {}} [string range $token 4 end]]
  }
  close $handle
}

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
# drop the router's patches from the database that it writes.
foreach corner {slow fast} {
  read_spef -corner $corner $eco_work/eco_before.spef
}
report_worst_slack -max
report_worst_slack -min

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
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# PORT BUFFERS
# Timing repair in the flow took the buffers off four scan inputs (run
# part-route-3), and every switching port needs one. The buffer is made in the
# database, since insert_buffer crashes on a net that a port drives.
set port_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name eq "core_clk"} {
    continue
  }
  set db_net [[$block findBTerm $name] getNet]
  if {$db_net eq "NULL"} {
    continue
  }
  set net [get_nets [$db_net getName]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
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
  set pin_box [[$block findBTerm $name] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
utl::info FLW 960 "Buffered $port_buffers input ports."

# SLEW AND TIMING
# The scan enable tree reached 410 ps at the clock gates' SE pins with routed
# parasitics, over the 320 ps limit, where repair_design at the same limit saw
# only two violations. A tighter limit in this session alone makes it split
# the scan enable's leaf nets (98 loads on one BUFx6f).
set_max_transition 290 [current_design]
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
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
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $place_before $inst_name] ||
          [dict get $place_before $inst_name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        set changed 1
        break
      }
    }
  }
  if {[string map {\\ {}} $name] in $eco_nets} {
    set changed 1
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 961 "$rerouted nets lose their wires."
global_route -end_incremental
detailed_route -output_drc $eco_work/eco_drc.rpt -verbose 1

# FILL
filler_placement $eco_fill
global_connect
check_placement
write_db $eco_db_out
