include = "signoff/xse_top.limits.toml"
patience = 4

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from the test and ring clocks to the core clock"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
# supply enters only where the chip's three TopMetal2 straps per net cross the north and
# south edges, at the centres of the block's own taps
sources.VDD = [["TopMetal2", 548.09, 12.0], ["TopMetal2", 1611.77, 12.0], ["TopMetal2", 2675.45, 12.0],
               ["TopMetal2", 548.09, 2112.34], ["TopMetal2", 1611.77, 2112.34], ["TopMetal2", 2675.45, 2112.34]]
sources.VSS = [["TopMetal2", 515.59, 12.0], ["TopMetal2", 1579.27, 12.0], ["TopMetal2", 2642.95, 12.0],
               ["TopMetal2", 515.59, 2112.34], ["TopMetal2", 1579.27, 2112.34], ["TopMetal2", 2642.95, 2112.34]]

# core reset and scan ports, on the core clock in the functional modes
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# shift mode: the tester drives every port at 20 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# clock-domain crossings: register sets moved by a request and acknowledge pair
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_cfg.src_req", "u_ring.u_cfg.dst_ack", "u_ring.u_status.src_req", "u_ring.u_status.dst_ack",
        "u_tap.u_run.src_req", "u_tap.u_run.dst_ack", "u_tap.u_status.src_req", "u_tap.u_status.dst_ack"]
reason = "request and acknowledge of the register-set transfers, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cfg.held", "u_ring.u_status.held", "u_tap.u_run.held", "u_tap.u_status.held"]
reason = "held set, unchanged while the request or the acknowledge is high, taken on the synchronized request"
