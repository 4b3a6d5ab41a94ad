include = "signoff/xse_top.base.toml"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/xse_top.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

# release 1.3's routed database, which the ECO changes in place. It is read from its DEF
# (build/pnr/final.def), since the sign-off command cannot read the schema of the router's
# database file.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
except = [
  # legalized again after timing repair sized it
  "_31086_", "_32027_", "_32097_", "_32129_", "input12462",
  # swept: it drove nothing once the patched cones had taken its loads
  "_31089_", "_31090_", "_32147_", "_36504_", "_36505_", "_36507_", "_36508_", "_37609_",
  "_37610_", "_37611_", "_37612_", "_37613_", "_37614_", "_37615_", "_37616_", "_37617_",
  "_37618_", "_37619_", "_37620_", "_37621_", "_37622_", "_37623_", "_37624_", "_37625_",
  "_37626_", "_37714_", "_37735_", "_37736_", "_37737_", "_37738_", "_37739_", "_37740_",
  "_37741_", "_37742_", "_37743_", "_37744_", "_37745_", "_37746_", "_37747_", "_37748_",
  "_37749_", "_37750_", "_37751_", "_37752_", "_37753_", "_37754_", "_37755_", "_37756_",
  "_37757_", "_37758_", "_37759_", "_37760_", "_37761_", "_37762_", "_37763_", "_37820_",
  "_37821_", "_37991_", "_37992_", "_37993_", "_37994_", "_38682_", "_39296_", "_50338_",
  "_50339_", "_50340_", "_50341_", "_50342_", "_50343_", "_50344_", "load_slew17021",
  "rebuffer6805", "rebuffer8626", "rebuffer8891", "rebuffer8894", "rebuffer9383",
  # clock sink of the patched logic, on a leaf of u_coder_gate.u_icg
  "u_coder.eoc_owed[0]$_DFFE_PP0P_", "u_coder.eoc_owed[1]$_DFFE_PP0P_",
  # clock sink of the patched logic, on a leaf of u_rin_gate.u_icg
  "u_rin.carried$_DFF_PP0_",
]
reason = "the ECO sweeps cells left without loads, legalizes cells that timing repair sized, and adds clock sinks for its new registers"

# size of the ECO, each bounded at about twice its own count (307 cells added, 76 removed,
# 5 moved and 17 resized)
[[goal]]
figure = "cells_added"
max = 620

[[goal]]
figure = "cells_removed"
max = 160

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "cells_resized"
max = 35

[[goal]]
figure = "nets_rerouted"

# the hand-off views of release 1.4 are the ECO database's, renewed by make eco1-views-update
[[rebuilt]]
committed = "views/xse_top.lef"
built = "build/eco1/pnr/views/xse_top.lef"

[[rebuilt]]
committed = "views/xse_top_*.lib"
built = "build/eco1/pnr/views/xse_top_*.lib"

# coverage: code that no input reaches in the patched RTL. The coder's default state arm
# needs no exclusion here, since its eight state codes fill the three bits and each has an
# arm of its own.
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

# the bench must fail on patched sources that lack one of the ECO's RTL changes
[[fault]]
patch = "tests/faults/eco1_without_e1.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_without_e2.patch"
build = "make eco1-src"
fails = "bench"
