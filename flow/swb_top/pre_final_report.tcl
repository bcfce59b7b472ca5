# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# NET NAMES
# A Verilog netlist cannot hold a wire and an instance of one name: the
# netlist that sign-off writes from the final database stopped its reader on
# clk_hang_1 (top-signoff-1), when the tree scripts still named each buffer's
# output net after the buffer. They now add _net. Every net that still shares
# an instance's name takes the suffix _net here, before the final database,
# netlist, DEF and SPEF are written.
set renamed 0
set block [ord::get_db_block]
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $instance_names $name]} {
    set new_name "${name}_net"
    if {[$block findNet $new_name] ne "NULL"} {
      utl::error FLW 990 "Cannot rename net $name: $new_name exists."
    }
    if {![$net rename $new_name]} {
      utl::error FLW 991 "Renaming net $name to $new_name failed."
    }
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    utl::error FLW 992 "Net [$net getName] still shares an instance's name."
  }
}
utl::info FLW 993 "Renamed $renamed nets that shared an instance's name."
