# LAYERS AND CAPACITY
source [file join [file dirname [info script]] fastroute.tcl]

# CLOCK NET RULES
# The tree builder gives its root nets a non-default rule (wider spacing).
# With congestion left, the global router drops such a rule from one net at
# a time and runs all of its extra iterations again for each: in top-grt-19
# two of the ten nets took about 15 minutes each. The rules are cleared
# here, so that the clock roots route at the default spacing like the rest
# of the tree.
set cleared {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    lappend cleared [$net getName]
  }
}
utl::info FLW 983 "Cleared the non-default rule of [llength $cleared] clock nets: $cleared"

# INCREMENTAL ROUTES
# The stage's incremental routes after repair call global_route without the
# stage's arguments, and each call sets the router's congestion setting
# afresh, so with overflow left they would stop the stage. Every call in
# this stage therefore allows congestion, as the stage's own route does.
if {[info commands ::swb_stock_global_route] eq ""} {
  rename ::global_route ::swb_stock_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      set args [linsert $args 0 -allow_congestion]
    }
    uplevel 1 [list ::swb_stock_global_route {*}$args]
  }
}
