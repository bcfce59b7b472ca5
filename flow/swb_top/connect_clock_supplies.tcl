# Puts the supply pins of a finished top's cells that are on no net on VDD
# and VSS, and writes the database back. The tree stage makes its cells
# dont_touch, which global_connect skips, so in top-final-5 (commit 77ee95e's
# flow) 305 clock trunk, tap and delay cells had both supply pins on no net;
# the tree stage now connects them when it makes them (clock_supplies in
# clock_sites.tcl). This script mends a database finished before that change.
# Usage: SUPPLY_DB=6_final.odb openroad -exit connect_clock_supplies.tcl
read_db $::env(SUPPLY_DB)
set block [ord::get_db_block]
set connected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} {
      continue
    }
    set name [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 917 "No $name net for [$inst getName]"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
    incr connected
  }
}
utl::info FLW 918 "$connected supply pins put on VDD and VSS."
write_db $::env(SUPPLY_DB)
