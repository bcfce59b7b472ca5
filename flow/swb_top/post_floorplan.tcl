# The fence takes the crossbar's flops by instance, so they are swapped first.
source [file join [file dirname [info script]] swap_scan_flops.tcl]
source [file join [file dirname [info script]] .. floorplan swb_top_fence.tcl]
