include = "signoff/xse_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/xse_top.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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
sources.VDD = [["TopMetal2", 542.49, 12.0], ["TopMetal2", 1594.97, 12.0], ["TopMetal2", 2647.45, 12.0],
               ["TopMetal2", 542.49, 2089.96], ["TopMetal2", 1594.97, 2089.96], ["TopMetal2", 2647.45, 2089.96]]
sources.VSS = [["TopMetal2", 509.99, 12.0], ["TopMetal2", 1562.47, 12.0], ["TopMetal2", 2614.95, 12.0],
               ["TopMetal2", 509.99, 2089.96], ["TopMetal2", 1562.47, 2089.96], ["TopMetal2", 2614.95, 2089.96]]

[decks]
# IHP's extra rules run on one core and take over an hour on a die of this size. A release
# of over 10,000 cells leaves them out as well, so they are run once on the release GDS
# with their own output folder, and the result is kept with the release record.
extra_rules = false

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

# committed abstract and timing models, renewed by make views-update from a release build
[[rebuilt]]
committed = "views/xse_top.lef"
built = "build/pnr/views/xse_top.lef"

[[rebuilt]]
committed = "views/xse_top_*.lib"
built = "build/pnr/views/xse_top_*.lib"

# coverage: code that no input reaches
[[coverage.exclude]]
module = "xse_coder"
text = ["default: state <= S_IDLE"]
reason = "state is assigned only the seven codes S_IDLE to S_WAIT, by its reset and by the case arms, so code 7 never occurs"

[[coverage.exclude]]
module = "xse_hdwt"
text = ["default: begin"]
reason = "state takes only state_next, which is one of the five codes WAIT to FINISH, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "xse_mbist"
text = ["default: begin"]
reason = "state is assigned only the five codes IDLE to GUARD_OUT, by its reset and by the case arms, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "xse_rc"
text = ["default: state <= IDLE"]
reason = "state is assigned only the five codes IDLE to HOLD, by its reset and by the case arms, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "xse_coder"
text = ["s3_shift <= s2_count > 4'd12"]
reason = "s2_count is the group's plane count as the quantizer's bit_count wrote it into the coefficient buffer, at most 12 for a 12-bit magnitude"

[[coverage.exclude]]
module = "xse_vin"
text = ["if (~asm_full | move)"]
reason = "a beat is taken only with vid_tready high, which is registered from the next cycle's asm_count, pend_valid, wr_go, cut_req and asm_old, so a full word always moves in a cycle that takes a beat; restart only follows a core reset or a flush, which clear in_frame, and halt holds vid_tready low in between, so restart never cuts"

[[coverage.exclude]]
module = "xse_bsout"
text = ["abort <= out_take ? !bs_tlast"]
reason = "flush is raised in the cycle after out_quiet, which needs three cycles of halt with bs_tvalid and rout_tvalid low; an open packet has had its terminator taken by then, so no beat is offered or taken in the flush cycle"

[[coverage.exclude]]
module = "xse_rout"
text = ["abort <= out_take ? !rout_tlast"]
reason = "flush is raised in the cycle after out_quiet, which needs three cycles of halt with bs_tvalid and rout_tvalid low; an open packet has had its terminator taken by then, so no beat is offered or taken in the flush cycle"
