design = "designs/swb_top.json"

[[mode]]
name = "func"
sdc = ["flow/sdc/swb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/swb_top.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# PORT BUDGETS
# Scan, clock, reset and test ports in mission mode, and every port in shift
# mode, where the SDC gives each port 40% of the 10 ns period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "the top's flops are swapped for muxed-D scan flops after floorplan and stitched into chains after global placement, and the partitions' chains are joined to the top's scan ports"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers every transfer alike: HTRANS[1] tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), and bit 0 only tells NONSEQ from SEQ and IDLE from BUSY (specification, Configuration)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field reaches bit 7: WIDTH takes 7 bits, HALO 4 and CTRL and COMMIT their low bits (specification, Configuration)"

[[allow]]
what = "unread_input"
names = ["fig_tdata[83]", "fig_tdata[84]", "fig_tdata[85]", "fig_tdata[86]", "fig_tdata[87]", "fig_tdata[88]", "fig_tdata[89]", "fig_tdata[90]", "fig_tdata[91]", "fig_tdata[92]", "fig_tdata[93]", "fig_tdata[94]", "fig_tdata[95]"]
reason = "bits 95 to 83 of a figure are reserved and ignored (specification, Coordinates and formats)"

# CROSSINGS
# core_clk and fab_clk are asynchronous (specification, Clocks and test).
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
reason = "each reset asserts asynchronously and is released through a two-flop synchronizer on its own clock (specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_cdc.cfg_ack", "u_regs.snap_req", "u_cdc.snap_ack", "u_cdc.core_ready"]
reason = "the configuration and status four-phase handshakes' request and acknowledge levels, and the core's ready level, each through a two-flop synchronizer (swb_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.commit_*"]
to = ["u_cdc.pend_*"]
reason = "the committed set is held in the fabric domain while cfg_req is high; the core loads it into the pending set on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_*"]
to = ["u_regs.snap_*", "u_regs.error_bits"]
reason = "the status words are held in the core domain while snap_ack is high; the fabric loads its snapshot and error bits when the synchronized acknowledge arrives"
