# As in the partition, every plain flop becomes its muxed-D twin (SDFH samples
# !(SE ? SI : D) like DFFHQN samples !D) and every clock gate opens on scan_en.
# The top also holds the two reset synchronizers, whose flops reset
# asynchronously and have no scan twin. They stay out of the chains, and
# test_mode bypasses them in shift.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# FLOPS
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASR* $master_name] && [string match *_rst_sync.* [$inst getName]]} {
    lappend unscanned [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATES
# Synthesis tied the test enable of its own gates low, and the root gates
# take it from the RTL. In shift every gate must be open.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net ne "NULL"} {
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr gates
}

# Tie cells left without loads.
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

set remaining {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]] && [$inst getName] ni $unscanned} {
    lappend remaining [$inst getName]
  }
}
if {$remaining ne {}} {
  utl::error FLW 911 "[llength $remaining] flops or latches have no scan twin, first [lrange $remaining 0 2]"
}
utl::info FLW 910 "Swapped $swapped flops for SDFH and tied $gates clock gate test enables to scan_en;\
  [llength $unscanned] reset synchronizer flops stay out of the chains."
