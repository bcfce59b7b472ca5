# ECO PARTITION IN THE TOP'S DATABASE
# The frozen top's database holds the frozen partition's abstract. The ECO
# partition's abstract differs from it in the threshold-implant obstructions
# of the buffers that the partition's ECO added and in the M6 shapes that
# its ECO route changed, and sign-off reads that abstract (macros check,
# eco-top-signoff-3). Each partition instance of the top takes the ECO
# abstract as its master here, before the top's ECO extracts, repairs and
# routes, so that the top's route works against the shapes that the chip
# will have. The LEF is read as a library of its own under a name of its
# own, since the frozen abstract's library keeps the name swb_part.
read_db $::env(ECO_MACRO_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set name $::env(ECO_MACRO_NAME)
set frozen [$db findMaster $name]
if {$frozen eq "NULL"} {
  utl::error FLW 995 "The top's database has no master $name."
}
set copy $::env(ECO_MACRO_WORK)/${name}_eco.lef
file copy -force $::env(ECO_MACRO_LEF) $copy
read_lef -library $copy
set lib [$db findLib ${name}_eco]
if {$lib eq "NULL"} {
  utl::error FLW 996 "Reading $copy made no library ${name}_eco."
}
set eco [$lib findMaster $name]
if {$eco eq "NULL"} {
  utl::error FLW 997 "$copy has no macro $name."
}
set frozen_pins [lsort [lmap mterm [$frozen getMTerms] {$mterm getName}]]
set eco_pins [lsort [lmap mterm [$eco getMTerms] {$mterm getName}]]
if {$frozen_pins ne $eco_pins || [$frozen getWidth] != [$eco getWidth] || [$frozen getHeight] != [$eco getHeight]} {
  utl::error FLW 998 "The ECO abstract of $name differs from the frozen one in its pins or size."
}
set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $frozen} {
    if {![$inst swapMaster $eco]} {
      utl::error FLW 999 "[$inst getName] did not take the ECO abstract."
    }
    incr swapped
  }
}
if {$swapped != $::env(ECO_MACRO_COUNT)} {
  utl::error FLW 994 "$swapped instances of $name took the ECO abstract, wanted $::env(ECO_MACRO_COUNT)."
}
utl::info FLW 993 "$swapped instances of $name take the ECO abstract from $::env(ECO_MACRO_LEF)."
# The frozen abstract goes, so that the database holds one master of the
# name: a lookup by name (sign-off's macros check) found the frozen one
# first and compared its obstructions with the ECO LEF (eco-top-signoff-4).
set frozen_lib [$frozen getLib]
odb::dbMaster_destroy $frozen
if {[$db findMaster $name] ne $eco} {
  utl::error FLW 939 "The database still finds another master $name than the ECO abstract."
}
utl::info FLW 948 "The frozen abstract of $name left the database (library [$frozen_lib getName])."
write_db $::env(ECO_MACRO_DB_OUT)
