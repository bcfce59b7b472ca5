# CORE CLOCK
create_clock -name core_clk -period 1111 [get_ports core_clk]

# BOUNDARY
# write_timing_model folds whatever drives a port into the view's arcs, so no
# port gets a driving cell: the top times its own driver of every pin, and a
# driving cell here would be counted twice, once in the view's setup and hold
# values and once at the top.
#
# The ports get input transitions instead: per corner, the transition that
# the top gives the partitions' clock pins (fast, typical and slow). A slower
# clock pin delays the partition's tree, which the top's timing of the pin
# does not include; the data inputs take the same transition.
set view_transition [dict get {fast 27.5 typical 37.7 slow 58.0} $::env(ABSTRACT_CORNER)]
set_input_transition $view_transition [all_inputs]
set_load 5 [all_outputs]
