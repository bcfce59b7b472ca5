# The fences steer global placement only. The legalizer would push every
# repair buffer that landed in a fence out past its end, and it failed to
# place fence members that had room (DPL-0017), so the fences are dropped
# before legalization. Cells move only a few microns from where the global
# placer put them.
set block [ord::get_db_block]
set members 0
foreach group [$block getGroups] {
  incr members [llength [$group getInsts]]
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 961 "Dropped the fences of $members cells before legalization"

source [file join [file dirname [info script]] channel_cells.tcl]
