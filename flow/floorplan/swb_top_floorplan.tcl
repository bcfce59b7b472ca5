# PARTITIONS
source [file join [file dirname [info script]] swb_top_partitions.tcl]

# PINS
# Scan pins follow the partitions' own scan pins, so the partitions go first.
source [file join [file dirname [info script]] swb_top_pins.tcl]
