source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE
# The steps of synth's coarse label, with memory -nowiden. Memory sharing
# otherwise joins pairs of write ports into wide ports, and where every port
# of a crossbar entry array became wide, the array was widened to 140-bit
# words (partitions 1, 5 and 7). Its registers then no longer paired with
# the RTL's 70-bit entries in sign-off's RTL check (top-signoff-2).
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :coarse {*}$synth_args
yosys proc
check
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# CLOCK GATES
# The top's units are gated at their roots by the RTL's gates. Below them,
# only the record places, row results, partition queues, FIFO places and the
# router get local gates for enable groups of 8 bits or more, since their
# enables come from registers. Without them the enable muxes took the top
# from 5,379 to 7,759 um2 of cells and overfilled the east strip. The other
# units keep their muxes, so that no input port reaches a gate enable. The
# design stays hierarchical up to here because clockgate takes only whole
# modules. SE is joined to scan_en when the flops are swapped.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8 \
  swb_rec_data* swb_row_result* swb_xbar_part_queue* swb_port_fifo* swb_req_route*
flatten
opt_clean

# FLOPS
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
