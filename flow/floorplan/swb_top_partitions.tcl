set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set channel [ord::microns_to_dbu $::env(TOP_CHANNEL)]

set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "swb_part"} {
    lappend parts $inst
  }
}
if {[llength $parts] != 8} {
  utl::error FLW 940 "Expected 8 swb_part instances, found [llength $parts]"
}
set part_master [[lindex $parts 0] getMaster]
set part_width [$part_master getWidth]
set part_height [$part_master getHeight]

# GRID
# Columns step in whole sites and whole M5 tracks, so that the partition pins
# land on the top's tracks. Rows step in whole placement rows.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set track_pitch [[$tech findLayer M5] getPitch]
set column_grid $site_width
while {$column_grid % $track_pitch != 0} {
  incr column_grid $site_width
}

# COLUMNS
set column_pitch [expr {($part_width + $channel) / $column_grid * $column_grid}]
set span [expr {3 * $column_pitch + $part_width}]
set west_x [expr {[$die xMin] + ([$die dx] - $span) / 2 / $column_grid * $column_grid}]

# ROWS
# North row R0 and south row MX, so that both spine edges face the spine.
# The top routes M6 over the partitions in the tracks that their own M6 wires
# leave free. Each row therefore sits where its partitions' M6 tracks fall on
# the top's, the partition's tracks counting from its own origin with the
# top's offset (one make_tracks set for both levels): an R0 copy sits a whole
# number of pitches from the top's origin, and an MX copy, whose track k
# lands at y + H - offset - k * pitch, where y + H - 2 * offset is a whole
# number of pitches. Rows of 0.27 um do not step in M6 pitches (0.064 um),
# so each row sits at the M6 position nearest to where whole rows would put
# it. In top-route-5 and top-route-6, with both rows on the row grid (20 nm
# and 12 nm off the M6 grid), 30 of the 73 router violations were M6 shorts
# of top wires against the north row's M6 shapes.
set m6_grid [[$block findTrackGrid [$tech findLayer M6]] getGridY]
set m6_offset [lindex $m6_grid 0]
set m6_pitch [expr {[lindex $m6_grid 1] - [lindex $m6_grid 0]}]
proc m6_position {target residue pitch} {
  expr {$residue + round(double($target - $residue) / $pitch) * $pitch}
}
set spine [expr {$channel / $row_height * $row_height}]
set south_target [expr {[$die yMin] + ([$die dy] - 2 * $part_height - $spine) / 2}]
set south_row_y [expr {[$core yMin] + round(double($south_target - [$core yMin]) / $row_height) * $row_height}]
set mx_residue [expr {((2 * $m6_offset - $part_height) % $m6_pitch + $m6_pitch) % $m6_pitch}]
set south_y [m6_position $south_row_y $mx_residue $m6_pitch]
set north_y [m6_position [expr {$south_row_y + $part_height + $spine}] 0 $m6_pitch]
set spine [expr {$north_y - $south_y - $part_height}]

# PARTITIONS
# u_part_0 to 3 run west to east in the north row, u_part_4 to 7 in the south row.
foreach inst $parts {
  regexp {(\d+)$} [$inst getName] -> index
  set x [expr {$west_x + ($index % 4) * $column_pitch}]
  if {$index < 4} {
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $north_y]]
    set orientation R0
  } else {
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $south_y]]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation
}

# CHANNEL CHECK
set channels [dict create \
  west [expr {$west_x - [$die xMin]}] \
  between [expr {$column_pitch - $part_width}] \
  east [expr {[$die xMax] - $west_x - $span}] \
  south [expr {$south_y - [$die yMin]}] \
  spine $spine \
  north [expr {[$die yMax] - $north_y - $part_height}]]
dict for {name width} $channels {
  utl::info FLW 941 "Channel $name [ord::dbu_to_microns $width] um"
  if {$width < 0 || $width > $channel} {
    utl::error FLW 942 "Channel $name is [ord::dbu_to_microns $width] um, outside 0 to $::env(TOP_CHANNEL) um"
  }
}
foreach inst $parts {
  lassign [$inst getLocation] x y
  if {[$inst getOrient] eq "MX"} {
    set m6_rest [expr {($y + $part_height - 2 * $m6_offset) % $m6_pitch}]
  } else {
    set m6_rest [expr {$y % $m6_pitch}]
  }
  if {($x - [$die xMin]) % $track_pitch != 0 || $m6_rest != 0} {
    utl::error FLW 943 "[$inst getName] at ($x, $y) [$inst getOrient] is off the M5 track or M6 track grid"
  }
}
utl::info FLW 944 "Partition rows at y [ord::dbu_to_microns $south_y] (MX) and [ord::dbu_to_microns $north_y] (R0) um, on the M6 tracks"
