include = "signoff/xse_top.base.toml"
design = "build/$eco/design.json"

[files]
synth = "build/$eco/synth/xse_top.v"
def = "build/$eco/pnr/final.def"
gds = "build/$eco/pnr/final.gds"

# IHP's extra rules run on the ECO's GDS in a run of their own, xse_top_eco2.extra
[decks]
extra_rules = false

# Release 2.0's routed database, which the ECO changes in metal only. It is read from its
# DEF, since the sign-off command cannot read the schema of the router's database file.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
except = [
]
reason = "a spare flip-flop that takes a register's function becomes a clock sink of the leaf beside its group"

# the ECO's folder under build/ (make eco2-drill signs its rehearsal with eco = eco2_drill)
# and the count of touched nets that its edit stage wrote
[vars]
eco = "eco2"
touched_nets = "0"

# size of the ECO: spare cells and wiring only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# only the touched nets that the ECO's run record counts are routed again
[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "untouched_nets_rerouted"
value = "nets_rerouted - $touched_nets"
max = 0

# the hand-off views of release 2.1 are the ECO database's
[[rebuilt]]
committed = "views/xse_top.lef"
built = "build/eco2/pnr/views/xse_top.lef"

[[rebuilt]]
committed = "views/xse_top_*.lib"
built = "build/eco2/pnr/views/xse_top_*.lib"

# coverage: code that no input reaches in the patched RTL. The coder's default state arm
# needs no exclusion, since its eight state codes fill the three bits and each has an arm
# of its own.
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

# The faults of the patched sources, planted in the patched copy. make eco2-faults writes each
# with its paths under that copy, since a patch of the frozen paths would change release 2.0's
# sources instead.
[[fault]]
patch = "build/eco2/faults/cut_frame_without_eoc.patch"
fails = "bench"

[[fault]]
patch = "build/eco2/faults/short_packet_frees_half.patch"
fails = "bench"

[[fault]]
patch = "build/eco2/faults/start_matched_across_frames.patch"
fails = "bench"

# the cut-window sweep must fail on a block that closes a precinct whose middle start
# comes two cycles after the cut, where the specification requires the middle coding
[[fault]]
patch = "build/eco2/faults/cut_edge_start_codes_closed.patch"
fails = "bench"
