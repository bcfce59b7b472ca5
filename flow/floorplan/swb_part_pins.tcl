set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Pins sit on the vertical M5 tracks (offset 0.012, pitch 0.048).
proc spread_pins {ports x_from x_to y} {
  set track_offset 0.012
  set track_pitch 0.048
  set names [lsort -dictionary [lmap port $ports {get_name $port}]]
  set count [llength $names]
  set step [expr {($x_to - $x_from) / max($count, 1)}]
  set index 0
  foreach name $names {
    set x [expr {$x_from + ($index + 0.5) * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}

# SPINE EDGE
# Broadcast in the west half over the append logic, then clock, reset and test,
# then status and requests towards the east end where the top's request logic sits.
set w $die_width
spread_pins [get_ports {bc_credit bc_valid bc_none bc_last bc_halo* bc_band* bc_rows* bc_cols* bc_fig*}] [expr {0.06 * $w}] [expr {0.56 * $w}] 0
spread_pins [get_ports {core_clk core_rst_n scan_en test_mode}] [expr {0.56 * $w}] [expr {0.60 * $w}] 0
spread_pins [get_ports {st_*}] [expr {0.60 * $w}] [expr {0.76 * $w}] 0
spread_pins [get_ports {rq_*}] [expr {0.76 * $w}] [expr {0.90 * $w}] 0

# OUTER EDGE
spread_pins [get_ports {scan_in* scan_out*}] [expr {0.06 * $w}] [expr {0.36 * $w}] $die_height
spread_pins [get_ports {rec_*}] [expr {0.55 * $w}] [expr {0.94 * $w}] $die_height
