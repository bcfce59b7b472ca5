# Chains are cut from one serpentine walk over the placed flops, so each chain
# covers a compact patch of the partition and neighbours in a chain are close.
set block [ord::get_db_block]
set chain_limit $::env(SCAN_CHAIN_LIMIT)
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}

# FLOPS IN WALK ORDER
set band_height 4.32
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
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
# port takes the last flop of the chain.
proc chain_sink {block name last_net} {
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

# STITCH
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains}]
  set previous [chain_source $block "scan_in\[$chain\]"]
  for {set k $first} {$k < $last} {incr k} {
    set inst [lindex $flops $k 3]
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne "NULL"} {
      $scan_pin disconnect
    }
    $scan_pin connect $previous
    set previous [output_net $block $inst]
  }
  chain_sink $block "scan_out\[$chain\]" $previous
  utl::info FLW 920 "Chain $chain: [expr {$last - $first}] flops, [lindex $flops $first 2] to [lindex $flops [expr {$last - 1}] 2]"
  set first $last
}
