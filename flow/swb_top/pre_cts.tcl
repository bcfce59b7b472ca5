# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the trunks run on
# M4 to M7. Estimating them on M5 (19 ohm/um) keeps the builder from adding
# buffers for resistance that the routed tree will not have.
set_wire_rc -clock -layer M5

# PLACEMENT BUFFERS
# Placement's wire repair buffers the clock nets like any long net. Those
# buffers would stay at the head of every clock path, ahead of the tree, so
# they are taken out and their loads go back on the net that feeds them.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set wire_buffers {}
set pending $clock_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend wire_buffers $inst
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    } elseif {[string match ICG* $master] && [[$pin getMTerm] getName] eq "CLK"} {
      if {[[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
}
foreach inst $wire_buffers {
  if {[[$inst findITerm Y] getNet] eq "NULL"} {
    odb::dbInst_destroy $inst
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
utl::info FLW 974 "Removed [llength $wire_buffers] placement buffers from the clock nets."

# ROOT GATES
# Each root gate is an ICG and its enable register under one instance. A
# name that matches no ICG stops the stage, since its unit would otherwise
# be clocked through whatever tree the builder made.
set gate_names {}
for {set index 0} {$index < 8} {incr index} {
  lappend gate_names u_clk_ctrl.u_part_gate_$index
}
lappend gate_names u_fig_in.u_gate u_band.u_gate u_req_route.u_gate
for {set column 0} {$column < 4} {incr column} {
  lappend gate_names u_bcast.u_gate_$column
}
foreach row {0 1} {
  foreach place {col3 gap3 col4 strip} {
    lappend gate_names u_xbar.u_gate_${row}_$place
  }
}
for {set port 0} {$port < 4} {incr port} {
  lappend gate_names u_xbar.u_port_out_$port.u_gate
}
set gate_cells [dict create]
set ::gate_registers [dict create]
foreach inst [$block getInsts] {
  set path ""
  set gate ""
  set parts [split [string map {\\ {}} [$inst getName]] .]
  foreach part [lrange $parts 0 end-1] {
    set path [expr {$path eq "" ? $part : "$path.$part"}]
    if {$path in $gate_names} {
      set gate $path
    }
  }
  if {$gate eq ""} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend gate_cells $gate $inst
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    dict lappend ::gate_registers $gate [$inst findITerm CLK]
  }
}
set missing {}
foreach name $gate_names {
  if {![dict exists $gate_cells $name] || [llength [dict get $gate_cells $name]] != 1} {
    lappend missing $name
  }
  if {![dict exists $::gate_registers $name]} {
    dict set ::gate_registers $name {}
  }
}
if {$missing ne {}} {
  utl::error FLW 947 "[llength $missing] of [llength $gate_names] root gates have not exactly one ICG: $missing"
}

# TRUNK
source [file join [file dirname [info script]] clock_sites.tcl]
set ::trunk_gates [dict create]
set ::segment_gates [dict create]
foreach name $gate_names {
  set cell [lindex [dict get $gate_cells $name] 0]
  if {[regexp {^u_clk_ctrl\.u_part_gate_(\d)$} $name -> index]} {
    dict set ::trunk_gates $index $cell
  } else {
    dict set ::segment_gates $name $cell
  }
}
source [file join [file dirname [info script]] clock_trunk.tcl]

# A partition gate's enable register takes its clock from the gate's drop.
dict for {index gate} $::trunk_gates {
  foreach pin [dict get $::gate_registers u_clk_ctrl.u_part_gate_$index] {
    $pin disconnect
    $pin connect [[$gate findITerm CLK] getNet]
  }
}

# SEGMENT GATES
# Synthesis gives each segment gate the smallest ICG. In flat-5 the gate
# over the fourth column drove its first tree buffers through 15.9 fF of
# routed wire at 245 ps of slew and 154 ps of delay, 80 ps more than its
# neighbour's, and the worst setup path (-132.2 ps) ran between the two
# segments. The segment gates take TOP_SEGMENT_GATE, as the partition gates
# take TOP_PARTITION_GATE.
set segment_master [[ord::get_db] findMaster $::env(TOP_SEGMENT_GATE)]
if {$segment_master eq "NULL"} {
  utl::error FLW 932 "No segment gate master $::env(TOP_SEGMENT_GATE)"
}
dict for {name gate} $::segment_gates {
  if {![$gate swapMaster $segment_master]} {
    utl::error FLW 933 "Cannot make [$gate getName] a $::env(TOP_SEGMENT_GATE)"
  }
}
utl::info FLW 934 "[dict size $::segment_gates] segment gates are $::env(TOP_SEGMENT_GATE)"

# SEGMENT TAPS
source [file join [file dirname [info script]] clock_taps.tcl]

# The trunk and the taps are placed and sized by hand. The tree builder's
# clock net repair and the later repairs leave them alone.
foreach inst $::clock_fixed_cells {
  set_dont_touch [get_cells [$inst getName]]
}

# NETS FOR THE BUILDER
# Only the segments' nets, the other clocks' nets and the nets behind any
# clock gate below them. Without the list the builder would buffer the
# trunk again, and a gated net left out of it gets no tree.
set build_nets {}
dict for {label segment} $::tap_segments {
  lappend build_nets [lindex $segment 1]
}
set core_net [[$block findBTerm core_clk] getNet]
foreach net $clock_nets {
  if {$net ne $core_net} {
    lappend build_nets $net
  }
}
set pending $build_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match ICG* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL" && $gated ni $build_nets} {
        lappend build_nets $gated
        lappend pending $gated
      }
    }
  }
}
set ::clock_segment_nets {}
foreach net $build_nets {
  lappend ::clock_segment_nets [$net getName]
}
# The builder splits -clk_nets at spaces and takes each name as the database
# spells it, so the names are joined without list quoting.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list [join $::clock_segment_nets " "]]]
utl::info FLW 975 "The builder gets [llength $::clock_segment_nets] nets: $::clock_segment_nets"
