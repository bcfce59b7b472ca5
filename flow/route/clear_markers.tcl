# MARKER REPAIR
# Nets that the router leaves with a marker lose their wires and are routed
# again on their own guides, with every other wire held. Run part-route-3
# ended its iterations with one M4 spacing marker between a bank's read data
# and the other bank. Global routing is not redone: incremental global
# routing in a later session rerouted enough nets that the router found 494
# new markers.
proc marker_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    foreach token [regexp -all -inline {net:\S+} $line] {
      set name [string range $token 4 end]
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  close $handle
  return $names
}

set marker_report $::env(REPORTS_DIR)/5_route_drc.rpt
set marker_block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set names [marker_nets $marker_report]
  if {[llength $names] == 0} {
    break
  }
  utl::info FLW 950 "Marker repair round $round: [llength $names] nets, [join $names { }]"
  foreach name $names {
    set net [$marker_block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
      set net [$marker_block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || $net eq ""} {
      utl::error FLW 951 "Marker net $name is not in the design."
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $marker_report -verbose 1
}
set left [llength [marker_nets $marker_report]]
utl::info FLW 952 "Marker repair done, $left marker nets left."
