set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Macro origins sit on a 2.16 um grid in y, which is both a row multiple (0.27)
# and an M4 track multiple (0.048), so the RAM pins land on tracks.
proc snap_y {y} {
  return [expr {round($y / 2.16) * 2.16}]
}

# POOL
# West edge, mirrored so that its pins face the logic to the east.
set pool [macros_of fakeram_256x128]
set pool_master [[lindex $pool 0] getMaster]
set pool_height [ord::dbu_to_microns [$pool_master getHeight]]
set stack_bottom [snap_y [expr {($core_bottom + $core_top - $pool_height) / 2}]]
place_macro -macro_name [[lindex $pool 0] getName] -location [list $core_left $stack_bottom] -orientation $::env(POOL_ORIENTATION)

# BANKS
# East edge, stacked with a gap, unmirrored so that their pins face west.
# Bank 0 starts level with the pool. A stack centred on the pool would sit
# half a grid step lower, so it cannot be centred exactly.
set banks [macros_of fakeram_256x64]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_left [expr {floor(($core_right - $bank_width) / 0.054) * 0.054}]
set bank_gap $::env(BANK_GAP)
if {abs([snap_y $bank_gap] - $bank_gap) > 0.001} {
  utl::error FLW 904 "BANK_GAP $bank_gap um is off the 2.16 um origin grid."
}
set y $stack_bottom
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $bank_left $y] -orientation $::env(BANK_ORIENTATION)
  set y [expr {$y + $bank_height + $bank_gap}]
}
