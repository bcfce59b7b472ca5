set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set spine_y [expr {($die_bottom + $die_top) / 2}]

proc track_grid {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  return [list [ord::dbu_to_microns [lindex $lines 0]] \
    [ord::dbu_to_microns [expr {[lindex $lines 1] - [lindex $lines 0]}]]]
}

# Pins on the west and east edges sit on M4 tracks, four tracks apart,
# centred on the spine in the order given.
proc place_side_pins {names x center} {
  lassign [track_grid M4] offset pitch
  set step [expr {4 * $pitch}]
  set y [expr {$center - ([llength $names] - 1) * $step / 2}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

# WEST EDGE
# AHB north of the spine, then the clocks, resets and test controls, then the
# figure stream south of it. fab_clk and core_clk each sit next to their own group.
set west [port_names {ahb_* fab_clk fab_rst_n test_mode scan_en core_rst_n core_clk fig_*}]
place_side_pins [lreverse $west] $die_left $spine_y

# EAST EDGE
# The request pins sit at the spine, beside the port registers, because the
# requests run along it to the request router. Each port's record pins sit
# beside its output logic in the east strip, ports 0 and 1 north of the
# spine and ports 2 and 3 south of it. A port's logic takes half of the
# strip between the spine and its row's result registers, port 0 and port 3
# the outer halves.
set requests [port_names {rd_req_*}]
place_side_pins $requests $die_right $spine_y
set north_bottom $die_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] > [ord::microns_to_dbu $spine_y]} {
      set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
    }
  }
}
set results_bottom [expr {$die_top - $::env(TOP_RESULT_DEPTH)}]
set outer [expr {$north_bottom + 0.75 * ($results_bottom - $north_bottom)}]
set inner [expr {$north_bottom + 0.25 * ($results_bottom - $north_bottom)}]
set placed_east [llength $requests]
foreach port {0 1 2 3} center [list $outer $inner [expr {2 * $spine_y - $inner}] [expr {2 * $spine_y - $outer}]] {
  set names {}
  foreach pattern {valid ready last empty} {
    lappend names "rd_rec_$pattern\[$port\]"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "rd_rec_data\[[expr {64 * $port + $bit}]\]"
  }
  foreach name $names {
    if {[get_ports -quiet $name] eq ""} {
      utl::error FLW 954 "No port $name for the record pins of port $port"
    }
  }
  place_side_pins $names $die_right $center
  incr placed_east [llength $names]
}
if {$placed_east != [llength [get_ports rd_*]]} {
  utl::error FLW 953 "East edge pins $placed_east do not cover the [llength [get_ports rd_*]] render port pins"
}

# NORTH AND SOUTH EDGES
# Each partition chain comes out straight above or below its pin on the
# partition, at the outer edge of its row.
set part_master [[ord::get_db] findMaster swb_part]
set part_chains 0
foreach term [$part_master getMTerms] {
  if {[string match {scan_in\[*} [$term getName]]} {
    incr part_chains
  }
}
set partitions [llength [lsearch -all [lmap inst [$block getInsts] {$inst getMaster}] $part_master]]

# Synthesis against a view with fewer partition chains leaves the extra scan
# ports unconnected without a warning, so the counts must agree here.
set scan_ports [llength [get_ports scan_in*]]
set top_chains [expr {$::env(SCAN_CORE_CHAINS) + $::env(SCAN_FAB_CHAINS)}]
if {$scan_ports != $partitions * $part_chains + $top_chains} {
  utl::error FLW 952 "$scan_ports scan ports, but $partitions partitions of $part_chains chains and $top_chains top chains"
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $part_master} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> index
  set y [expr {$index < 4 ? $die_top : $die_bottom}]
  foreach pin [$inst getITerms] {
    if {![regexp {^(scan_in|scan_out)\[(\d+)\]$} [[$pin getMTerm] getName] -> port bit]} {
      continue
    }
    set box [$pin getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set top_name "$port\[[expr {$part_chains * $index + $bit}]\]"
    place_pin -pin_name $top_name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    lappend placed $top_name
  }
}

# The top's own chains leave on the north edge over the west strip.
lassign [track_grid M5] offset pitch
set x [expr {$offset + 2 * $pitch}]
set west_column $die_right
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $part_master} {
    set west_column [expr {min($west_column, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
  }
}
foreach name [port_names {scan_in* scan_out*}] {
  if {$name ni $placed} {
    if {$x > $west_column} {
      utl::error FLW 955 "Top scan pin $name at x $x um lies past the west strip (partitions from $west_column um)"
    }
    place_pin -pin_name $name -layer M5 -location [list $x $die_top] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + 4 * $pitch}]
  }
}
