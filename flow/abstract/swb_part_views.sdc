# CORE CLOCK
create_clock -name core_clk -period 1111 [get_ports core_clk]

# BOUNDARY
# The clock port gets no driving cell, because write_timing_model would fold
# its delay into every arc of the view and the top already times the driver.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports core_clk]]
set_load 5 [all_outputs]
