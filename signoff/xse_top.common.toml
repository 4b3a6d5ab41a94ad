include = "signoff/xse_top.base.toml"
design = "design.json"

[files]
synth = "build/synth/xse_top.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# IHP's extra rules take about an hour on this die, and a release of over 10,000 cells
# leaves them out, so signoff/xse_top.extra.toml runs them on the same GDS in a run of its
# own, kept with the release record.
[decks]
extra_rules = false

# the committed hand-off views, renewed by make views-update
[[rebuilt]]
committed = "views/xse_top.lef"
built = "build/pnr/views/xse_top.lef"

[[rebuilt]]
committed = "views/xse_top_*.lib"
built = "build/pnr/views/xse_top_*.lib"

# coverage: code that no input reaches. The coder's default state arm needs no exclusion,
# since its eight state codes fill the three bits and each has an arm of its own.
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

# the bench must fail on sources that lack the rules of cut frames and reference packets
[[fault]]
patch = "tests/faults/redo_not_marked_last.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/short_packet_frees_half.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/start_matched_across_frames.patch"
fails = "bench"
