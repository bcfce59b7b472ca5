design = "designs/swb_part.json"

[[mode]]
name = "func"
sdc = ["flow/sdc/swb_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/swb_part.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# PORT BUDGETS
# Every partition port meets a top register across a channel. Spine-edge pins
# leave the top 40% of the cycle, and the request and record pins that cross
# to the east end of the top in the same cycle leave it 55%.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rq_*"
modes = ["func"]
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.611]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.611]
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
reason = "the flops are swapped for muxed-D scan flops after floorplan, the chains are stitched after global placement and again after the clock tree, and every clock gate test enable is joined to scan_en"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset already synchronized from the top, whose synchronizers test_mode bypasses, so its own test_mode pin belongs to the scan interface and drives nothing inside"
