# The top's flops sit in narrow channels, so a serpentine over the die would
# cross the partitions at every band. After global placement each clock's
# flops are walked nearest first from the scan pins, and the walk is cut into
# that clock's chains. Once the clock tree is built (::scan_tree_order set by
# the tree stage), the chains are stitched again in a depth-first walk of
# each clock's tree, so that neighbours in a chain share the deepest clock
# buffer they can: stitched by location, links crossed clock segments and
# local gates, and the tree stage put 6,201 delay cells on them (top-cts-18).
set block [ord::get_db_block]
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# CHAINS BY CLOCK
# The partitions' chains take the first scan ports and are joined in the RTL.
# The top's core_clk chains follow, then its fab_clk chains.
set part_master [[ord::get_db] findMaster swb_part]
set part_chains 0
foreach term [$part_master getMTerms] {
  if {[string match {scan_in\[*} [$term getName]]} {
    incr part_chains
  }
}
set partitions 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $part_master} {
    incr partitions
  }
}
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
set first_chain [expr {$partitions * $part_chains}]
set domains [list core_clk $::env(SCAN_CORE_CHAINS) fab_clk $::env(SCAN_FAB_CHAINS)]
if {$first_chain + $::env(SCAN_CORE_CHAINS) + $::env(SCAN_FAB_CHAINS) != $ports} {
  utl::error FLW 922 "$ports scan ports, but $partitions partitions of $part_chains chains and\
    $::env(SCAN_CORE_CHAINS) + $::env(SCAN_FAB_CHAINS) top chains"
}

# CLOCK OF EACH FLOP
# Before the tree a clock pin reaches its port through clock gates and buffers only.
proc clock_port {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [[$inst findITerm $input] getNet]
      }
    }
    set net $next
  }
  return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_port [$inst findITerm CLK]] $inst
  }
}
foreach clock [dict keys $flops] {
  if {![dict exists $domains $clock]} {
    utl::error FLW 923 "[llength [dict get $flops $clock]] scan flops are clocked from '$clock'"
  }
}

# CLOCK TREE WALK
# Flops and clock nets fed by a clock net, through buffers and clock gates.
proc clock_children {net} {
  set flops {}
  set nets {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$pin getMTerm] getName]
    if {[string match SDFH* $master] && $pin_name eq "CLK"} {
      lappend flops [list {*}[$inst getLocation] $inst]
    } elseif {[string match BUF* $master] || ([string match ICG* $master] && $pin_name eq "CLK")} {
      set output [[$inst findITerm [expr {[string match BUF* $master] ? "Y" : "GCLK"}]] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return [list $flops $nets]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc nearest_item {items} {
  lassign $::walk_position px py
  set best 0
  set best_distance -1
  set k 0
  foreach item $items {
    set distance [expr {abs([lindex $item 0] - $px) + abs([lindex $item 1] - $py)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
    incr k
  }
  return $best
}

proc flops_below {net} {
  lassign [clock_children $net] flops nets
  foreach child $nets {
    lappend flops {*}[flops_below $child]
  }
  return $flops
}

# Below each net the walk takes the part (its own flops, or the subtree of a
# child net) whose centre is nearest to the last flop taken, and a net's own
# flops nearest first.
proc take_below {net} {
  lassign [clock_children $net] flops nets
  set parts {}
  if {[llength $flops] > 0} {
    lappend parts [list {*}[centroid $flops] [list flops $flops]]
  }
  foreach child $nets {
    set below [flops_below $child]
    if {[llength $below] > 0} {
      lappend parts [list {*}[centroid $below] [list net $child]]
    }
  }
  while {[llength $parts] > 0} {
    set k [nearest_item $parts]
    lassign [lindex [lindex $parts $k] 2] kind content
    set parts [lreplace $parts $k $k]
    if {$kind eq "net"} {
      take_below $content
      continue
    }
    while {[llength $content] > 0} {
      set k [nearest_item $content]
      set item [lindex $content $k]
      set content [lreplace $content $k $k]
      if {[dict exists $::walk_members [lindex $item 2]]} {
        lappend ::walk_order [lindex $item 2]
      }
      set ::walk_position [lrange $item 0 1]
    }
  }
}

# The members in tree order, starting nearest to the given point. Every
# member must be reached from the clock port.
proc tree_walk {block clock insts start_x start_y} {
  set ::walk_members [dict create]
  foreach inst $insts {
    dict set ::walk_members $inst 1
  }
  set ::walk_order {}
  set ::walk_position [list $start_x $start_y]
  take_below [[$block findBTerm $clock] getNet]
  if {[llength $::walk_order] != [llength $insts]} {
    utl::error FLW 912 "The $clock tree reaches [llength $::walk_order] of [llength $insts] scan flops."
  }
  return $::walk_order
}

# WALK
# Flops are binned on a grid, and each step takes the nearest flop in the
# first ring of bins that holds any.
set bin [ord::microns_to_dbu 8]

proc walk {insts start_x start_y bin} {
  set bins [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
  }
  set order {}
  set x $start_x
  set y $start_y
  while {[llength $order] < [llength $insts]} {
    set center_x [expr {$x / $bin}]
    set center_y [expr {$y / $bin}]
    set best ""
    for {set ring 0} {$best eq ""} {incr ring} {
      for {set i [expr {$center_x - $ring}]} {$i <= $center_x + $ring} {incr i} {
        for {set j [expr {$center_y - $ring}]} {$j <= $center_y + $ring} {incr j} {
          if {max(abs($i - $center_x), abs($j - $center_y)) != $ring || ![dict exists $bins "$i $j"]} {
            continue
          }
          foreach inst [dict get $bins "$i $j"] {
            lassign [$inst getLocation] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $inst
              set best_distance $distance
              set best_bin "$i $j"
            }
          }
        }
      }
    }
    set remaining [lsearch -all -inline -not -exact [dict get $bins $best_bin] $best]
    if {$remaining eq {}} {
      dict unset bins $best_bin
    } else {
      dict set bins $best_bin $remaining
    }
    lappend order $best
    lassign [$best getLocation] x y
  }
  return $order
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_net"]
    $pin connect $net
  }
  return $net
}

# The input buffer that global placement put on each scan_in port drives
# nothing yet; the chain starts at its output.
proc chain_source {block name} {
  set net [port_net $block $name]
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "A"
        && [string match BUF* [[[$load getInst] getMaster] getName]]} {
      set buffered [[[$load getInst] findITerm Y] getNet]
      if {$buffered eq "NULL"} {
        set buffered [odb::dbNet_create $block "${name}_buffered"]
        [[$load getInst] findITerm Y] connect $buffered
      }
      return $buffered
    }
  }
  return $net
}

# A tie cell or buffer whose output feeds nothing is removed, back along its input.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return
    }
    set driver [$pin getInst]
  }
  set upstream ""
  if {$driver ne "" && [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
    set input_pin [$driver findITerm A]
    if {$input_pin ne "NULL"} {
      set upstream [$input_pin getNet]
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  if {$upstream ne "" && $upstream ne "NULL"} {
    remove_dead_driver $upstream
  }
}

# The RTL ties every scan_out low. That driver goes, and a buffer next to the
# port takes the last flop of the chain. When the chains are stitched again,
# the buffer stays and only its input moves.
proc chain_sink {block name last_net} {
  set buffer [$block findInst [string map {[ _ ] {}} "scan_out_buffer_$name"]]
  if {$buffer ne "NULL"} {
    set input_pin [$buffer findITerm A]
    $input_pin disconnect
    $input_pin connect $last_net
    return
  }
  set port [$block findBTerm $name]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    remove_dead_driver $old_net
  }
  set out_net [odb::dbNet_create $block [string map {[ _ ] {}} "${name}_chain"]]
  $port connect $out_net
  set buffer_name [string map {[ _ ] {}} "scan_out_buffer_$name"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $buffer_name]
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm Y] connect $out_net
  set pin_box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [ord::microns_to_dbu 2]))}]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [ord::microns_to_dbu 2]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# ANCHORS
# The top's scan pins sit at one corner of the die, far from most of its
# flops. Each chain therefore starts and ends on a flop next to its pins, and
# the long hops to its slice of the walk are flop-to-flop paths with a whole
# cycle, rather than port paths with 40% of it. No anchor is the first stage
# of a synchronizer, so no chain ends on one.
proc nearest {insts x y} {
  set best ""
  foreach inst $insts {
    if {[string match {*.sync_stage$*} [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# OLD LINKS
# When the chains are stitched again, the nets that fed them are kept by name,
# so that repair buffers left on them can go afterwards.
set tree_order [expr {[info exists ::scan_tree_order] && $::scan_tree_order}]
set old_links {}
if {$tree_order} {
  dict for {clock insts} $flops {
    foreach inst $insts {
      set net [[$inst findITerm SI] getNet]
      if {$net ne "NULL"} {
        lappend old_links [$net getName]
      }
    }
  }
  for {set k $first_chain} {$k < $ports} {incr k} {
    set buffer [$block findInst [string map {[ _ ] {}} "scan_out_buffer_scan_out\[$k\]"]]
    if {$buffer ne "NULL" && [[$buffer findITerm A] getNet] ne "NULL"} {
      lappend old_links [[[$buffer findITerm A] getNet] getName]
    }
  }
}

# STITCH
set chain $first_chain
foreach {clock count} $domains {
  if {![dict exists $flops $clock]} {
    utl::error FLW 924 "No scan flops on $clock for its $count chains"
  }
  set members [dict get $flops $clock]
  if {[llength $members] > $count * $chain_limit} {
    utl::warn FLW 921 "[llength $members] $clock scan flops do not fit $count chains of $chain_limit"
  }
  set heads {}
  set tails {}
  for {set k 0} {$k < $count} {incr k} {
    set pin [[$block findBTerm "scan_in\[[expr {$chain + $k}]\]"] getBBox]
    set head [nearest $members [$pin xMin] [$pin yMin]]
    set members [lsearch -all -inline -not -exact $members $head]
    lappend heads $head
    set pin [[$block findBTerm "scan_out\[[expr {$chain + $k}]\]"] getBBox]
    set tail [nearest $members [$pin xMin] [$pin yMin]]
    set members [lsearch -all -inline -not -exact $members $tail]
    lappend tails $tail
  }
  set total [llength $members]
  set start [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  if {$tree_order} {
    set order [tree_walk $block $clock $members [$start xMin] [$start yMin]]
  } else {
    set order [walk $members [$start xMin] [$start yMin] $bin]
  }
  for {set k 0} {$k < $count} {incr k} {
    set slice [concat [lindex $heads $k] \
      [lrange $order [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]] [lindex $tails $k]]
    if {[string match {*.sync_stage$*} [[lindex $slice end] getName]]} {
      utl::error FLW 925 "Chain $chain ends on synchronizer stage [[lindex $slice end] getName]"
    }
    set previous [chain_source $block "scan_in\[$chain\]"]
    set crossings 0
    set previous_leaf ""
    foreach inst $slice {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings
      }
      set previous_leaf $leaf
      set scan_pin [$inst findITerm SI]
      if {[$scan_pin getNet] ne "NULL"} {
        $scan_pin disconnect
      }
      $scan_pin connect $previous
      set previous [output_net $block $inst]
    }
    chain_sink $block "scan_out\[$chain\]" $previous
    utl::info FLW 920 "Chain $chain ($clock): [llength $slice] flops, $crossings links between clock nets,\
      [[lindex $slice 0] getName] to [[lindex $slice end] getName]"
    incr chain
  }
}

# DEAD LINKS
# Placement's repair buffered some long links. Once the old links are gone
# those buffers feed nothing, and the resizer removes them, since it keeps
# its own list of drivers after the tree and a cell deleted behind its back
# crashed the next repair in the partition.
if {$tree_order} {
  set dead {}
  foreach name [lsort -unique $old_links] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver ""
      set loaded 0
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        } elseif {[[$pin getInst] getName] ni $dead} {
          set loaded 1
        }
      }
      if {$loaded || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      lappend dead [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
  }
  if {[llength $dead] > 0} {
    set cells [get_cells $dead]
    if {[llength $cells] != [llength $dead]} {
      utl::error FLW 913 "Found [llength $cells] of the [llength $dead] buffers on old scan links."
    }
    estimate_parasitics -placement
    remove_buffers {*}$cells
  }
  utl::info FLW 914 "Removed [llength $dead] buffers from old scan links."
}
