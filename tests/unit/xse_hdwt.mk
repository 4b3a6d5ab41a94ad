PYTHON ?= python3

HDWT_DIR := build/unit/hdwt
HDWT_SEED ?= 1
HDWT_WIDTHS := 64 128 1920 64 64 128 1920 1920 1920 1920 64 64 128 128
HDWT_SRC := rtl/xse_pkg.sv rtl/xse_hdwt_level.sv \
            rtl/xse_hdwt_lane.sv rtl/xse_hdwt.sv tests/unit/xse_hdwt_tb.sv

# rows of each precinct and their bands from the model, one word a value
define HDWT_VECTORS
import random, sys
sys.path.insert(0, 'model')
import xse_model as xse
out, seed, widths = sys.argv[1], int(sys.argv[2]), [int(w) for w in sys.argv[3:]]
rng = random.Random(seed)
def row(n, span):
    mode = rng.randrange(6)
    if mode == 0:
        return [span - 1 if i % 2 == 0 else -span for i in range(n)]
    if mode == 1:
        return [span - 1 if (i // 7) % 2 == 0 else -span for i in range(n)]
    if mode == 2:
        return [max(-span, min(span - 1, (5 * i) % (2 * span) - span + rng.randrange(-4, 5))) for i in range(n)]
    return [rng.randrange(-span, span) for _ in range(n)]
words = [len(widths)]
for w in widths:
    if rng.randrange(2):
        lines = [xse.level_shift([rng.randrange(256) for _ in range(w)]) for _ in range(3)]
        lows, highs = xse.vertical(lines, 1080)
        low, high = lows[0], highs[0]
    else:
        low, high = row(w, 256), row(w, 255)
    cb, cr = row(w // 2, 128), row(w // 2, 128)
    words += [w] + low + high + cb + cr
    for band in xse.bands_of_precinct(low, high, cb, cr):
        words += band
with open(out, 'w') as f:
    f.writelines('%08x\n' % (v & 0xffffffff) for v in words)
endef
export HDWT_VECTORS

.PHONY: unit-hdwt
unit: unit-hdwt

unit-hdwt:
	mkdir -p $(HDWT_DIR)
	$(PYTHON) -c "$$HDWT_VECTORS" $(HDWT_DIR)/vectors.hex $(HDWT_SEED) $(HDWT_WIDTHS)
	cd $(HDWT_DIR) && $(SIM) $(SIM_FLAGS) --top xse_hdwt_tb \
	  $(addprefix $(CURDIR)/,$(HDWT_SRC)) +vectors=vectors.hex +seed=$(HDWT_SEED) $(HDWT_ARGS)
