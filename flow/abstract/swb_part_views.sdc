# CORE CLOCK
create_clock -name core_clk -period 1111 [get_ports core_clk]

# BOUNDARY
# write_timing_model folds whatever drives a port into the view's arcs, so no
# port gets a driving cell: the top times its own driver of every pin, and a
# BUFx2 here was counted twice, once in the view's setup and hold values and
# once at the top. The fast view's hold at scan_in[5] so read 12.5 ps better
# than the partition's flops see it, and the top missed hold by 3.7 ps in
# flat timing where its views gave +16.5 ps (top-final-12, flat-11).
#
# The ports get input transitions instead, per corner from the top's clock
# pins of the partitions in one-corner sessions on top-final-12's extraction:
# 27.5, 37.7 and 58.0 ps at the fast, typical and slow corners. A slower
# clock pin delays the partition's tree, which the top's timing of the pin
# does not include; the data inputs take the same transition.
set view_transition [dict get {fast 27.5 typical 37.7 slow 58.0} $::env(ABSTRACT_CORNER)]
set_input_transition $view_transition [all_inputs]
set_load 5 [all_outputs]
