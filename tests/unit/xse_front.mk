PYTHON ?= python3

FRONT_DIR := build/unit/front
FRONT_SEED ?= 1
FRONT_SRC := rtl/xse_pkg.sv rtl/xse_sram_sp512x64.sv rtl/xse_clkgate.sv rtl/xse_lbuf.sv \
             rtl/xse_vin.sv rtl/xse_vdwt.sv tests/unit/xse_front_tb.sv

# frames, their line timing and the expected lane rows from the model
# frame fields: width64, height, complete lines, tail kind (0 none, 1 cut by
# the next vid_tuser, 2 early vid_tlast), tail beats, pacing (0 random gaps,
# 1 1080p60 line timing, 2 always valid), gap %, ln_ready stall %, half
# release delay range, frame_force_intra, enable, idle cycles before the
# frame, budget, refresh, gain low and high words, beats sent before the
# frame is aborted by halt and flush
define FRONT_VECTORS
import random, sys
sys.path.insert(0, 'model')
import xse_model as xse
out, seed = sys.argv[1], int(sys.argv[2])
rng = random.Random(seed)

def line(width):
    mode = rng.randrange(6)
    if mode == 0:
        return [0] * width
    if mode == 1:
        return [255] * width
    if mode == 2:
        return [255 * (i % 2) for i in range(width)]
    return [rng.randrange(256) for _ in range(width)]

frames = [
    # width64 height lines tail beats pace gap stall rel_min rel_max enable idle abort
    (1, 4, 4, 0, 0, 0, 30, 30, 100, 400, 1, 0, 0),
    (1, 6, 6, 0, 0, 0, 30, 30, 100, 400, 1, 0, 0),
    (1, 8, 8, 0, 0, 0, 30, 30, 100, 400, 1, 0, 0),
    (1, 2, 2, 0, 0, 0, 10, 10, 100, 400, 1, 0, 0),
    (2, 6, 3, 1, 10, 0, 20, 40, 50, 300, 1, 0, 0),
    (2, 8, 8, 0, 0, 0, 20, 40, 50, 300, 1, 0, 0),
    (2, 8, 5, 2, 7, 0, 20, 40, 50, 300, 1, 0, 0),
    (2, 4, 4, 0, 0, 0, 20, 40, 50, 300, 0, 0, 0),
    (2, 4, 4, 0, 0, 0, 20, 40, 50, 300, 1, 0, 0),
    (2, 8, 6, 1, 2, 0, 20, 40, 50, 300, 1, 0, 0),
    (2, 6, 6, 0, 0, 0, 0, 0, 600, 900, 1, 0, 0),
    (4, 8, 4, 1, 100, 0, 0, 0, 10, 20, 1, 0, 0),
    (2, 8, 6, 1, 70, 0, 10, 10, 10, 20, 1, 0, 0),
    (2, 4, 4, 0, 0, 0, 20, 40, 50, 300, 1, 0, 0),
    (1, 8, 2, 0, 0, 0, 10, 10, 50, 300, 1, 2000, 70),
    (1, 4, 4, 0, 0, 0, 10, 10, 50, 300, 1, 0, 0),
    (1, 2, 2, 0, 0, 2, 0, 50, 20, 200, 1, 0, 0),
    (1, 2, 2, 0, 0, 2, 0, 50, 20, 200, 1, 0, 0),
    (1, 4, 3, 1, 20, 2, 0, 50, 20, 200, 1, 0, 0),
    (1, 2, 2, 0, 0, 2, 0, 50, 20, 200, 1, 0, 0),
    (1, 6, 4, 1, 30, 2, 0, 50, 20, 200, 1, 0, 0),
    (1, 4, 1, 2, 9, 2, 0, 50, 20, 200, 1, 0, 0),
    (1, 4, 4, 0, 0, 2, 0, 50, 20, 200, 1, 0, 0),
    (30, 8, 8, 0, 0, 1, 0, 0, 6000, 6000, 1, 3000, 0),
    (30, 8, 8, 0, 0, 1, 0, 0, 6000, 6000, 1, 0, 0),
    (30, 4, 4, 0, 0, 2, 0, 0, 10, 10, 1, 3000, 0),
    (30, 4, 4, 0, 0, 2, 0, 0, 10, 10, 1, 0, 0),
    (30, 4, 4, 0, 0, 0, 20, 30, 3000, 5000, 1, 0, 0),
]

words = [len(frames)]
for w64, height, lines, tail, beats, pace, gap, stall, rel_min, rel_max, enable, idle, abort in frames:
    width = 64 * w64
    force = rng.randrange(2)
    gain = rng.getrandbits(60)
    words += [w64, height, lines, tail, beats, pace, gap, stall, rel_min, rel_max, force,
              enable, idle, rng.getrandbits(16), rng.getrandbits(8),
              gain & 0xffffffff, gain >> 32, abort]
    sent = lines + (1 if tail else 0)
    luma = [line(width) for _ in range(sent)]
    chroma = [line(width // 2) for _ in range(sent)]
    for n in range(sent):
        words += luma[n] + chroma[n]
    if not enable or abort:
        words += [0]
        continue
    shifted = [xse.level_shift(luma[n]) for n in range(lines)]
    lows, highs = xse.vertical(shifted, lines if tail else height)
    # a cut inside an even line may come after the precinct before it has
    # started on that line: the written words, then the line above it
    alt = tail == 1 and lines % 2 == 0 and beats > 3
    if alt:
        columns = 8 * min(beats // 4, width // 8)
        below = luma[lines][:columns] + luma[lines - 2][columns:]
        alt_lows, alt_highs = xse.vertical(shifted + [xse.level_shift(below)], lines + 2)
    words += [len(highs)]
    for k in range(len(highs)):
        last = k == len(highs) - 1 and (tail == 0 or lines % 2 == 0)
        other = alt and k == len(highs) - 1
        words += [int(last), int(other)]
        words += lows[k] + highs[k]
        words += xse.level_shift(chroma[2 * k]) + xse.level_shift(chroma[2 * k + 1])
        if other:
            words += alt_lows[k] + alt_highs[k]

with open(out, 'w') as f:
    f.writelines('%08x\n' % (v & 0xffffffff) for v in words)
endef
export FRONT_VECTORS

.PHONY: unit-front
unit: unit-front

unit-front:
	mkdir -p $(FRONT_DIR)
	$(PYTHON) -c "$$FRONT_VECTORS" $(FRONT_DIR)/vectors.hex $(FRONT_SEED)
	cd $(FRONT_DIR) && $(SIM) $(SIM_FLAGS) --top xse_front_tb \
	  $(abspath $(FRONT_SRC)) $(foreach f,$(SIM_MODELS),$(if $(filter -%,$(f)),$(f),$(abspath $(f)))) +vectors=vectors.hex \
	  +seed=$(FRONT_SEED) $(FRONT_ARGS)
