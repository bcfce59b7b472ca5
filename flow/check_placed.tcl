set failures 0

proc verdict {name good detail} {
  upvar failures failures
  if {$good} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# CONSTRAINTS
# Shift mode is left to sign-off: with SE held at 1, OpenSTA passes no clock
# through the ICGs, so every gated register would read as unclocked here.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PART_SDC)
verdict "constraints func" [check_setup -verbose] "check_setup on the placed netlist"

# PLACEMENT
verdict "legal placement" [expr {[catch {check_placement -verbose} message] == 0}] \
  [expr {$message eq "" ? "check_placement is clean" : $message}]

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set overlaps {}
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps [$other getName]
    }
  }
  verdict "macro [$inst getName]" [expr {$inside && $placed && $overlaps eq {}}] \
    "[$inst getPlacementStatus] [$inst getOrient], inside core $inside, overlaps {$overlaps}"
}

# SUPPLIES
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr {$floating eq {}}] \
  [expr {$floating eq {} ? "every supply pin is on VDD or VSS" : "[llength $floating] open, first [lrange $floating 0 4]"}]

foreach net {VDD VSS} {
  set clean [expr {[catch {check_power_grid -net $net} connected] == 0 && $connected == 1}]
  verdict "grid $net" $clean "check_power_grid -net $net"
}

puts "placed checks: failed $failures"
if {$failures > 0} {
  exit 1
}
