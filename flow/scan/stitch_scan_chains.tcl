# A scan link between two clock groups is timed across their skew, which
# reached 227 ps after the tree, and hold repair then filled such links with
# delay cells. Flops are therefore stitched in a depth-first walk of the clock
# tree: the flops on one clock net follow each other, and so do the subtrees
# below a net, so that neighbours in a chain share the deepest clock buffer
# they can. Below each net the walk goes on to the subtree whose centre is
# nearest to the last flop taken, and takes a net's own flops nearest first.
# The script runs after global placement, when a group is a clock gate's net,
# and again once the tree is built, when it is a leaf buffer's net.
set block [ord::get_db_block]
set chain_limit $::env(SCAN_CHAIN_LIMIT)
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}

# CLOCK TREE WALK
proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Index of the item nearest to the last flop taken
proc nearest {items} {
  lassign $::position px py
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

# Flops and clock nets fed by a clock net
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

proc flops_below {net} {
  lassign [clock_children $net] flops nets
  foreach child $nets {
    lappend flops {*}[flops_below $child]
  }
  return $flops
}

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
    set k [nearest $parts]
    lassign [lindex [lindex $parts $k] 2] kind content
    set parts [lreplace $parts $k $k]
    if {$kind eq "net"} {
      take_below $content
      continue
    }
    while {[llength $content] > 0} {
      set k [nearest $content]
      set item [lindex $content $k]
      set content [lreplace $content $k $k]
      lappend ::order [lindex $item 2]
      set ::position [lrange $item 0 1]
    }
  }
}

# From the core's lower left corner
set core [$block getCoreArea]
set ::position [list [$core xMin] [$core yMin]]
set ::order {}
take_below [[$block findBTerm core_clk] getNet]
set flops $::order

# Every scan flop on the walk
set count 0
set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr count
    dict incr groups [[[$inst findITerm CLK] getNet] getName]
  }
}
if {[llength $flops] != $count} {
  utl::error FLW 927 "The clock tree reaches [llength $flops] of $count scan flops."
}
utl::info FLW 926 "$count scan flops on [dict size $groups] clock nets."

# Chains over the limit are still stitched, so that placement goes on, and the
# floorplan check fails on them.
if {$count > $chains * $chain_limit} {
  utl::warn FLW 921 "$count scan flops do not fit $chains chains of $chain_limit"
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
  set buffer_name [string map {[ _ ] {}} "scan_out_buffer_$name"]
  set buffer [$block findInst $buffer_name]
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

# OLD LINKS
# When the chains are stitched again, the nets that fed them are kept by name,
# so that repair buffers left on them can go afterwards.
set old_links {}
foreach inst $flops {
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL"} {
    lappend old_links [$net getName]
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set buffer [$block findInst [string map {[ _ ] {}} "scan_out_buffer_scan_out\[$chain\]"]]
  if {$buffer ne "NULL" && [[$buffer findITerm A] getNet] ne "NULL"} {
    lappend old_links [[[$buffer findITerm A] getNet] getName]
  }
}

# STITCH
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains}]
  set previous [chain_source $block "scan_in\[$chain\]"]
  set crossings 0
  set previous_leaf ""
  for {set k $first} {$k < $last} {incr k} {
    set inst [lindex $flops $k]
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
  utl::info FLW 920 "Chain $chain: [expr {$last - $first}] flops, $crossings links between clock groups,\
    [[lindex $flops $first] getName] to [[lindex $flops [expr {$last - 1}]] getName]"
  set first $last
}

# DEAD LINKS
# Placement's repair buffered some long links. Once the old links are gone
# those buffers feed nothing, and the resizer removes them, since it keeps
# its own list of drivers after the tree and a cell deleted behind its back
# crashed the next repair.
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
    utl::error FLW 929 "Found [llength $cells] of the [llength $dead] buffers on old scan links."
  }
  estimate_parasitics -placement
  remove_buffers {*}$cells
}
utl::info FLW 928 "Removed [llength $dead] buffers from old scan links."
