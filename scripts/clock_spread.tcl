proc fail {message} {
  puts stderr "clock_spread: $message"
  exit 1
}

foreach name {SPREAD_DB SPREAD_CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set (SPREAD_DB, SPREAD_CORNER slow or fast, optional SPREAD_VIEWS and SPREAD_LIMIT_PS)"
  }
}
set corner $::env(SPREAD_CORNER)
if {![dict exists {slow SS fast FF typical TT} $corner]} {
  fail "unknown corner $corner"
}
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set root [file normalize [file join [file dirname [info script]] ..]]
set views [expr {[info exists ::env(SPREAD_VIEWS)] ? $::env(SPREAD_VIEWS) : "$root/build/flow/swb_part_abstract"}]
set limit [expr {[info exists ::env(SPREAD_LIMIT_PS)] ? $::env(SPREAD_LIMIT_PS) : 100}]
set view_lib $views/swb_part_$corner.lib

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*VT_${corner_tag}_nldm_2*.lib*]] {
  read_liberty $lib
}
if {![file exists $view_lib]} {
  fail "no partition view $view_lib"
}
read_liberty $view_lib

# PARTITION TREE PATH
# The view gives the partition's own tree as min and max clock tree path
# arcs on core_clk. Rising edges are the ones that clock the registers.
set text [read [open $view_lib]]
set tree_path [dict create]
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} {
    fail "$view_lib has no ${kind}_clock_tree_path rise value on core_clk"
  }
  dict set tree_path $kind $value
}

# DESIGN
read_db $::env(SPREAD_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers == 0} {
  fail "$::env(SPREAD_DB) has no clock tree buffers"
}

# ROOT GATE OF A SINK
# Walks from a clock pin back to the port and names the last root gate of
# the clock controller on the way, or "ungated".
proc root_gate {inst} {
  set group ungated
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set name [string map {\\ {}} [$driver getName]]
    if {[regexp {^(.+\.u_(?:part_)?gate(?:_[0-9a-z]+)*)\.u_icg} $name -> gate]} {
      set group $gate
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set pin [$driver findITerm $input]
    if {$pin eq "NULL"} {
      return undriven
    }
    set net [$pin getNet]
  }
  if {$net eq "NULL"} {
    return undriven
  }
  return $group
}

# SINKS
set groups [dict create]
set partitions {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set inst_name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    fail "no arrival at [get_full_name $pin]"
  }
  if {[[$inst getMaster] getName] eq "swb_part"} {
    lappend partitions [list $inst_name $arrival]
  } else {
    dict lappend groups [root_gate $inst] $arrival
  }
}
if {[llength $partitions] != 8} {
  fail "found [llength $partitions] partition clock pins on core_clk, expected 8"
}
if {[dict exists $groups undriven]} {
  fail "[llength [dict get $groups undriven]] registers have no driven clock path"
}

# TABLE
set low 1e9
set high -1e9
puts [format "%-26s %6s %9s %9s" group sinks min_ps max_ps]
foreach group [lsort [dict keys $groups]] {
  set values [lsort -real [dict get $groups $group]]
  set first [lindex $values 0]
  set last [lindex $values end]
  puts [format "%-26s %6d %9.1f %9.1f" "top $group" [llength $values] $first $last]
  set low [expr {min($low, $first)}]
  set high [expr {max($high, $last)}]
}
foreach entry [lsort -index 0 $partitions] {
  lassign $entry name arrival
  set first [expr {$arrival + [dict get $tree_path min]}]
  set last [expr {$arrival + [dict get $tree_path max]}]
  puts [format "%-26s %6s %9.1f %9.1f   pin %.1f" "$name flops" view $first $last $arrival]
  set low [expr {min($low, $first)}]
  set high [expr {max($high, $last)}]
}
set spread [expr {$high - $low}]
puts [format "core_clk latency at %s: %.1f to %.1f ps, spread %.1f ps (limit %s)" $corner $low $high $spread $limit]
if {$spread > $limit} {
  fail [format "spread %.1f ps exceeds %s ps at %s" $spread $limit $corner]
}
