# LIBRARIES
# Power is read at the typical corner.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*VT_TT_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach lib [concat $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib $::env(POWER_EXTRA_LIBS)] {
  read_liberty $lib
}

# DATABASE
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted, a placed one estimated from placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# POWER BY WINDOW AND INSTANCE
# Each scope is one copy of the level in the simulation. Every copy holds the
# same nets, so each read of an activity file replaces the one before.
set out [open $::env(POWER_OUT) w]
puts $out "level\tscope\twindow\tparasitics\tannotated\tunannotated\tsequential\tcombinational\tclock\tmacro\ttotal"
foreach window $::env(POWER_WINDOWS) {
  foreach scope $::env(POWER_SCOPES) {
    # OpenSTA gives every pin of a clock network the clock's own activity,
    # whatever the activity file says, which would run gated clocks at full
    # rate. The clocks are defined only for the reader and then removed, so
    # that the simulated toggles stand on clock pins too.
    foreach port [get_ports *_clk] {
      create_clock -name [get_name $port] -period 1000 $port
    }
    read_vcd -scope $scope $::env(POWER_WORK)/$window.vcd
    delete_clock [all_clocks]

    set annotation_file $::env(POWER_WORK)/[string map {/ .} $scope].$window.annotation
    report_activity_annotation > $annotation_file
    set annotated 0
    set unannotated 0
    set handle [open $annotation_file]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
        incr unannotated $count
      } elseif {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        incr annotated $count
      }
    }
    close $handle

    set power_file $::env(POWER_WORK)/[string map {/ .} $scope].$window.json
    report_power -format json > $power_file
    set handle [open $power_file]
    set text [read $handle]
    close $handle
    set row [list [$block getName] $scope $window $parasitics $annotated $unannotated]
    foreach group {Sequential Combinational Clock Macro Total} {
      if {![regexp "\"$group\": \\{\[^\\}\]*\"total\": (-?\[0-9\]\[-+.0-9eE\]*)" $text -> value]} {
        error "report_power gave no $group total for $scope in $window"
      }
      lappend row $value
    }
    puts $out [join $row \t]
  }
}
close $out
