PYTHON ?= python3

FRONT_DIR := build/unit/front
FRONT_SEED ?= 1
FRONT_SRC := rtl/xse_pkg.sv rtl/xse_sram_sp512x64.sv rtl/xse_clkgate.sv rtl/xse_lbuf.sv \
             rtl/xse_vin.sv rtl/xse_vdwt.sv tests/unit/xse_front_tb.sv

# frames, their line timing and the expected lane rows from the model
# frame fields: width64, height, complete lines, tail kind (0 none, 1 cut by
# the next vid_tuser, 2 early vid_tlast, 3 vid_tlast missing on the last beat),
# tail beats, pacing (0 random gaps, 1 1080p60 line timing, 2 always valid),
# gap %, ln_ready stall %, half release delay range, frame_force_intra,
# enable, idle cycles before the frame, budget, refresh, gain low and high
# words, beats sent before the frame is aborted by halt and flush, and 1 where
# the last precinct must start as a middle one and be produced again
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
    # width64 height lines tail beats pace gap stall rel_min rel_max enable idle abort redo
    (1, 4, 4, 0, 0, 0, 30, 30, 100, 400, 1, 0, 0, 0),
    (1, 6, 6, 0, 0, 0, 30, 30, 100, 400, 1, 0, 0, 0),
    (1, 8, 8, 0, 0, 0, 30, 30, 100, 400, 1, 0, 0, 0),
    (1, 2, 2, 0, 0, 0, 10, 10, 100, 400, 1, 0, 0, 0),
    (2, 6, 3, 1, 10, 0, 20, 40, 50, 300, 1, 0, 0, 0),
    (2, 8, 8, 0, 0, 0, 20, 40, 50, 300, 1, 0, 0, 0),
    (2, 8, 5, 2, 7, 0, 20, 40, 50, 300, 1, 0, 0, 0),
    (2, 4, 4, 0, 0, 0, 20, 40, 50, 300, 0, 0, 0, 0),
    (2, 4, 4, 0, 0, 0, 20, 40, 50, 300, 1, 0, 0, 0),
    (2, 8, 6, 1, 2, 0, 20, 40, 50, 300, 1, 0, 0, 0),
    (2, 6, 6, 0, 0, 0, 0, 0, 600, 900, 1, 0, 0, 0),
    (4, 8, 4, 1, 100, 0, 0, 0, 10, 20, 1, 0, 0, 0),
    (2, 8, 6, 1, 70, 0, 10, 10, 10, 20, 1, 0, 0, 0),
    (2, 4, 4, 0, 0, 0, 20, 40, 50, 300, 1, 0, 0, 0),
    (1, 8, 2, 0, 0, 0, 10, 10, 50, 300, 1, 2000, 70, 0),
    (1, 4, 4, 0, 0, 0, 10, 10, 50, 300, 1, 0, 0, 0),
    (1, 2, 2, 0, 0, 2, 0, 50, 20, 200, 1, 0, 0, 0),
    (1, 2, 2, 0, 0, 2, 0, 50, 20, 200, 1, 0, 0, 0),
    (1, 4, 3, 1, 20, 2, 0, 50, 20, 200, 1, 0, 0, 0),
    (1, 2, 2, 0, 0, 2, 0, 50, 20, 200, 1, 0, 0, 0),
    (1, 6, 4, 1, 30, 2, 0, 50, 20, 200, 1, 0, 0, 0),
    (1, 4, 1, 2, 9, 2, 0, 50, 20, 200, 1, 0, 0, 0),
    (1, 4, 4, 0, 0, 2, 0, 50, 20, 200, 1, 0, 0, 0),
    (30, 8, 8, 0, 0, 1, 0, 0, 6000, 6000, 1, 3000, 0, 0),
    (30, 8, 8, 0, 0, 1, 0, 0, 6000, 6000, 1, 0, 0, 0),
    (30, 4, 4, 0, 0, 2, 0, 0, 10, 10, 1, 3000, 0, 0),
    (30, 4, 4, 0, 0, 2, 0, 0, 10, 10, 1, 0, 0, 0),
    (30, 4, 4, 0, 0, 0, 20, 30, 3000, 5000, 1, 0, 0, 0),
]

# cuts in pair k + 1 at W = 64: luma and chroma of line 2k + 2, then line 2k + 3
# inside, on its first and last beat, by a missing and by an early vid_tlast.
# Only a cut inside line 2k + 3, or one under the line timing, surely follows the
# middle start of k.
for k in range(3):
    for pace in (0, 1, 2):
        gap, stall = (25, 20) if pace == 0 else (0, 0)
        for lines, tail, beats in ((2 * k + 2, 1, 20), (2 * k + 2, 1, 40), (2 * k + 3, 1, 24),
                                   (2 * k + 3, 1, 0), (2 * k + 3, 1, 47), (2 * k + 3, 3, 48),
                                   (2 * k + 3, 2, 30)):
            redo = int(lines % 2 == 1 or pace == 1)
            frames.append((1, 2 * k + 6, lines, tail, beats, pace, gap, stall, 10, 30, 1, 0, 0, redo))
    frames.append((1, 2 * k + 6, 2 * k + 6, 0, 0, 2, 0, 0, 10, 30, 1, 0, 0, 0))

# whole high-pass rows at W = 1920
frames += [
    (30, 8, 5, 1, 600, 2, 0, 0, 10, 30, 1, 0, 0, 1),
    (30, 8, 8, 0, 0, 2, 0, 0, 10, 30, 1, 0, 0, 0),
    (30, 8, 7, 3, 1440, 1, 0, 0, 10, 30, 1, 3000, 0, 1),
    (30, 8, 6, 1, 800, 1, 0, 0, 10, 30, 1, 0, 0, 1),
    (30, 8, 6, 1, 1200, 0, 10, 10, 10, 30, 1, 0, 0, 0),
    (30, 8, 8, 0, 0, 1, 0, 0, 6000, 6000, 1, 3000, 0, 0),
]

words = [len(frames)]
for w64, height, lines, tail, beats, pace, gap, stall, rel_min, rel_max, enable, idle, abort, redo in frames:
    width = 64 * w64
    force = rng.randrange(2)
    gain = rng.getrandbits(60)
    words += [w64, height, lines, tail, beats, pace, gap, stall, rel_min, rel_max, force,
              enable, idle, rng.getrandbits(16), rng.getrandbits(8),
              gain & 0xffffffff, gain >> 32, abort, redo]
    sent = lines + (1 if tail else 0)
    luma = [line(width) for _ in range(sent)]
    chroma = [line(width // 2) for _ in range(sent)]
    for n in range(sent):
        words += luma[n] + chroma[n]
    if not enable or abort:
        words += [0]
        continue
    # a cut frame is coded closed at its last complete pair, an odd line dropped
    end = lines - lines % 2 if tail else height
    shifted = [xse.level_shift(luma[n]) for n in range(end)]
    lows, highs = xse.vertical(shifted, end)
    words += [len(highs)]
    for k in range(len(highs)):
        words += [int(k == len(highs) - 1)]
        words += lows[k] + highs[k]
        words += xse.level_shift(chroma[2 * k]) + xse.level_shift(chroma[2 * k + 1])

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
	  +seed=$(FRONT_SEED) +misses=$(call unit_misses,front) $(FRONT_ARGS)
