PYTHON ?= python3

BACKEND_DIR := build/unit/backend
BACKEND_SEED ?= 1
BACKEND_SRC := rtl/xse_pkg.sv rtl/xse_clkgate.sv rtl/xse_sram_sp512x64.sv \
               rtl/xse_coder_fifo.sv rtl/xse_coder.sv rtl/xse_bsout.sv \
               rtl/xse_rout.sv rtl/xse_rin.sv rtl/xse_rbuf.sv \
               tests/unit/xse_backend_tb.sv

# frames of precincts with their coefficient words, reference packets and the
# model's bitstream and new reference; the frame list is width64:precincts
BACKEND_FRAMES := 1:4 4:3 30:3 1:2

define BACKEND_VECTORS
import random, sys
sys.path.insert(0, 'model')
import xse_model as xse
out, seed = sys.argv[1], int(sys.argv[2])
frames = [tuple(int(x) for x in f.split(':')) for f in sys.argv[3:]]
rng = random.Random(seed)

def group(valid):
    kind = rng.randrange(10)
    if kind < 2:
        values = [0] * 4
    elif kind == 9:
        values = [rng.choice([-2048, 2047, -2047, 2046, 0]) for _ in range(4)]
    else:
        top = 1 << rng.randrange(1, 12)
        values = [max(-2048, min(2047, rng.randrange(-top, top))) for _ in range(4)]
    return [v if j < valid else 0 for j, v in enumerate(values)]

def near(c):
    kind = rng.randrange(4)
    if kind == 0:
        return c
    if kind == 3:
        return rng.randrange(-2048, 2048)
    return xse.sat12(c + rng.randrange(-40, 41))

words = [len(frames)]
for frame_no, (w64, count) in enumerate(frames):
    width = 64 * w64
    height = 2 * count
    words += [w64, height, count]
    bands = xse.group_bands(width)
    bases = xse.band_bases(width)
    sizes = xse.band_sizes(width)
    for index in range(count):
        first, last = index == 0, index == count - 1
        # one precinct of the first frame ends on a word boundary with a last
        # group of no data bits, so that its final chunk is empty
        word_end = frame_no == 0 and index == 1
        while True:
            values = []
            for b, n in enumerate(sizes):
                for i in range((n + 3) // 4):
                    values += group(min(4, n - 4 * i))
            reference = [near(c) for c in values]
            diff = rng.randrange(2)
            setting = rng.choice([0, 0, 1, 2, 3, 5, 8, 11, 15])
            gains = [rng.choice([0, 0, 1, 2, 7]) for _ in range(20)]
            diffs = xse.differences(values, reference)
            g_intra = xse.counts(values)
            g_diff = xse.counts(diffs)
            hist = xse.histograms(bands, g_intra, g_diff)
            cbytes, dbytes = xse.lengths(hist[diff], setting, gains)
            g = g_diff if diff else g_intra
            packets, bits = xse.code_packets(diffs if diff else values, g, bands, bases, setting, gains)
            for p in range(4):
                assert len(packets[p]) == 5 + cbytes[p] + dbytes[p]
            body = b''.join(packets)
            stream = xse.precinct_header(len(body), setting, diff, index) + body
            if first:
                stream = xse.frame_header(width, height) + stream
            if last:
                stream = stream + xse.EOC
            trunc = [xse.truncation(setting, gains[bands[a]]) for a in range(len(g))]
            tail_bits = sum(4 * (g[a] - trunc[a]) + 4 for a in range(bases[14], bases[20]) if g[a] > trunc[a])
            if not word_end or (len(stream) % 8 == 0 and tail_bits % 8 == 0 and g[-1] <= trunc[-1]):
                break
        new = xse.new_reference(diffs if diff else values, g, reference, bands, setting, gains, diff)
        rout = xse.pack_reference(new)
        rin = xse.pack_reference(reference)
        coefficients = xse.group_words(values, g_intra, g_diff)
        budget_err = rng.randrange(2)
        gain = sum(v << (3 * b) for b, v in enumerate(gains))
        words += [index | first << 10 | last << 11 | setting << 12 | diff << 16 | budget_err << 17,
                  gain,
                  sum(v << (13 * p) for p, v in enumerate(cbytes)),
                  sum(v << (15 * p) for p, v in enumerate(dbytes)),
                  len(coefficients) | len(rin) << 16 | len(stream) << 32]
        words += coefficients + rin
        padded = stream + bytes(-len(stream) % 8)
        words += [int.from_bytes(padded[i:i + 8], 'little') for i in range(0, len(padded), 8)]
        words += rout
with open(out, 'w') as f:
    f.writelines('%016x\n' % v for v in words)
endef
export BACKEND_VECTORS

.PHONY: unit-backend
unit: unit-backend

unit-backend:
	mkdir -p $(BACKEND_DIR)
	$(PYTHON) -c "$$BACKEND_VECTORS" $(BACKEND_DIR)/vectors.hex $(BACKEND_SEED) $(BACKEND_FRAMES)
	cd $(BACKEND_DIR) && $(SIM) $(SIM_FLAGS) --top xse_backend_tb \
	  $(filter-out -DFUNCTIONAL,$(SIM_MODELS:tb/%=$(CURDIR)/tb/%)) -DFUNCTIONAL \
	  $(addprefix $(CURDIR)/,$(BACKEND_SRC)) +vectors=vectors.hex \
	  +misses=$(call unit_misses,backend) $(BACKEND_ARGS)
