from dataclasses import dataclass, field

NUM_BANDS = 20
NUM_SETTINGS = 16

# precinct header, four packet headers, padding of eight subpackets
OVERHEAD_BITS = 48 + 4 * 40 + 8 * 7

# bands of the four packets: L_k, H_k, Cb_k, Cr_k
PACKET_BANDS = ((0, 6), (6, 8), (8, 14), (14, 20))

SOC = bytes([0xFF, 0x10])
EOC = bytes([0xFF, 0x11])


@dataclass
class Config:
    width: int
    height: int
    budget: int
    gains: list = field(default_factory=lambda: [0] * NUM_BANDS)
    refresh: int = 0
    diff_en: int = 1


def sat12(value):
    return max(-2048, min(2047, value))


# level shift and transform

def level_shift(samples):
    return [x - 128 for x in samples]


def lift(x):
    n = len(x)
    half = n // 2
    d = []
    for i in range(half):
        right = x[2 * i + 2] if 2 * i + 2 < n else x[n - 2]
        d.append(x[2 * i + 1] - ((x[2 * i] + right) >> 1))
    s = []
    for i in range(half):
        left = d[i - 1] if i > 0 else d[0]
        s.append(x[2 * i] + ((left + d[i] + 2) >> 2))
    return s, d


# a precinct is produced once line 2k+2 is present, or at once when it
# closes the frame at line end, where line end is replaced by line end - 2
def vertical(lines, end):
    present = len(lines)

    def line(n):
        return lines[n] if n < end else lines[end - 2]

    highs = []
    k = 0
    while 2 * k + 1 < present and (2 * k + 2 < present or 2 * k + 2 >= end):
        even = line(2 * k)
        odd = line(2 * k + 1)
        below = line(2 * k + 2)
        highs.append([o - ((a + b) >> 1) for o, a, b in zip(odd, even, below)])
        k += 1

    lows = []
    for k in range(len(highs)):
        before = highs[k - 1] if k > 0 else highs[0]
        lows.append([x + ((p + q + 2) >> 2)
                     for x, p, q in zip(line(2 * k), before, highs[k])])
    return lows, highs


# bands in coding order: s_levels, d_levels, ..., d_1
def horizontal(row, levels):
    low = row
    details = []
    for _ in range(levels):
        low, high = lift(low)
        details.append(high)
    return [low] + details[::-1]


def bands_of_precinct(low, high, cb, cr):
    return (horizontal(low, 5) + horizontal(high, 1)
            + horizontal(cb, 5) + horizontal(cr, 5))


# band table

def band_sizes(width):
    luma = [width // 32, width // 32, width // 16, width // 8, width // 4,
            width // 2, width // 2, width // 2]
    chroma = [width // 64, width // 64, width // 32, width // 16, width // 8,
              width // 4]
    return luma + chroma + chroma


def band_groups(width):
    return [(n + 3) // 4 for n in band_sizes(width)]


# base[20] is the group count G
def band_bases(width):
    bases = [0]
    for groups in band_groups(width):
        bases.append(bases[-1] + groups)
    return bases


def group_count(width):
    return band_bases(width)[-1]


def reference_words(width):
    return 3 * ((group_count(width) + 3) // 4)


def group_bands(width):
    bands = []
    for b, groups in enumerate(band_groups(width)):
        bands += [b] * groups
    return bands


# group a holds values 4a to 4a+3 of the flat list
def groups_of_precinct(bands):
    values = []
    for coefficients in bands:
        padded = list(coefficients) + [0] * (-len(coefficients) % 4)
        values += padded
    return values


# counts, differences and histograms

def bitplane_count(group):
    return max(abs(v) for v in group).bit_length()


def counts(values):
    return [bitplane_count(values[4 * a:4 * a + 4])
            for a in range(len(values) // 4)]


def differences(values, reference):
    return [sat12(c - r) for c, r in zip(values, reference)]


# hist[mode][band][count], mode 0 intra and 1 difference
def histograms(bands, g_intra, g_diff):
    hist = [[[0] * 16 for _ in range(NUM_BANDS)] for _ in range(2)]
    for b, gi, gd in zip(bands, g_intra, g_diff):
        hist[0][b][gi] += 1
        hist[1][b][gd] += 1
    return hist


def histogram_words(hist):
    bins = []
    for mode in range(2):
        for b in range(NUM_BANDS):
            bins += hist[mode][b]
    words = []
    for w in range(len(bins) // 4):
        word = 0
        for j in range(4):
            assert bins[4 * w + j] < 256
            word |= bins[4 * w + j] << (8 * j)
        words.append(word)
    return words


def group_words(values, g_intra, g_diff):
    words = []
    for a in range(len(g_intra)):
        word = 0
        for j in range(4):
            word |= (values[4 * a + j] & 0xFFF) << (12 * j)
        word |= g_intra[a] << 48
        word |= g_diff[a] << 52
        words.append(word)
    return words


# rate control

def truncation(setting, gain):
    return min(15, setting + gain)


def group_cost(g, t):
    return 5 * (g - t) + 5 if g > t else 1


def cost(hist_mode, setting, gains):
    total = 0
    for b in range(NUM_BANDS):
        t = truncation(setting, gains[b])
        for g in range(16):
            total += hist_mode[b][g] * group_cost(g, t)
    return total


def costs(hist_mode, gains):
    return [cost(hist_mode, s, gains) for s in range(NUM_SETTINGS)]


def search(hist_mode, gains, budget):
    mode_costs = costs(hist_mode, gains)
    for s in range(NUM_SETTINGS):
        if mode_costs[s] + OVERHEAD_BITS <= 8 * budget:
            return s, mode_costs[s], True
    return NUM_SETTINGS - 1, mode_costs[NUM_SETTINGS - 1], False


@dataclass
class Decision:
    setting: int
    diff: int
    budget_error: bool
    intra: tuple
    difference: tuple


def decide(hist, gains, budget, force_intra):
    intra = search(hist[0], gains, budget)
    difference = search(hist[1], gains, budget)
    use_diff = not force_intra and (
        difference[0] < intra[0]
        or (difference[0] == intra[0] and difference[1] < intra[1]))
    chosen = difference if use_diff else intra
    return Decision(chosen[0], int(use_diff), not chosen[2], intra, difference)


# length pass
def lengths(hist_mode, setting, gains):
    count_bytes = []
    data_bytes = []
    for first, stop in PACKET_BANDS:
        count_bits = 0
        data_bits = 0
        for b in range(first, stop):
            t = truncation(setting, gains[b])
            for g in range(16):
                n = g - t if g > t else 0
                count_bits += hist_mode[b][g] * (n + 1)
                if n > 0:
                    data_bits += hist_mode[b][g] * (4 * n + 4)
        count_bytes.append((count_bits + 7) // 8)
        data_bytes.append((data_bits + 7) // 8)
    return count_bytes, data_bytes


# quantization and packets

def quantize(x, t):
    magnitude = (abs(x) >> t) << t
    return -magnitude if x < 0 else magnitude


class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, width):
        for i in range(width - 1, -1, -1):
            self.bits.append((value >> i) & 1)

    def to_bytes(self):
        padded = self.bits + [0] * (-len(self.bits) % 8)
        out = bytearray()
        for i in range(0, len(padded), 8):
            byte = 0
            for bit in padded[i:i + 8]:
                byte = (byte << 1) | bit
            out.append(byte)
        return bytes(out)


def code_group(values, g, t, count_bits, data_bits):
    n = g - t if g > t else 0
    count_bits.put((1 << (n + 1)) - 2, n + 1)
    if n == 0:
        return
    for v in values:
        data_bits.put(1 if v < 0 else 0, 1)
    for plane in range(g - 1, t - 1, -1):
        for v in values:
            data_bits.put((abs(v) >> plane) & 1, 1)


def packet_header(count_bytes, data_bytes):
    return ((data_bytes << 24) | (count_bytes << 11)).to_bytes(5, "big")


def code_packets(values, g, bands, bases, setting, gains):
    packets = []
    raw_bits = 0
    for first, stop in PACKET_BANDS:
        count_bits = BitWriter()
        data_bits = BitWriter()
        for a in range(bases[first], bases[stop]):
            t = truncation(setting, gains[bands[a]])
            code_group(values[4 * a:4 * a + 4], g[a], t, count_bits, data_bits)
        raw_bits += len(count_bits.bits) + len(data_bits.bits)
        count_part = count_bits.to_bytes()
        data_part = data_bits.to_bytes()
        packets.append(packet_header(len(count_part), len(data_part))
                       + count_part + data_part)
    return packets, raw_bits


def precinct_header(length, setting, diff, index):
    word = (length << 24) | (setting << 20) | (diff << 19) | (index << 9)
    return word.to_bytes(6, "big")


def picture_header(width, height):
    return bytes([0xFF, 0x12]) + width.to_bytes(2, "big") \
        + height.to_bytes(2, "big") + bytes(2)


def slice_header():
    return bytes([0xFF, 0x20, 0x00, 0x00])


def frame_header(width, height):
    return SOC + picture_header(width, height) + slice_header()


# new reference

def new_reference(values, g, reference, bands, setting, gains, diff):
    result = []
    for i, v in enumerate(values):
        t = truncation(setting, gains[bands[i // 4]])
        q = quantize(v, t) if g[i // 4] > t else 0
        result.append(sat12(reference[i] + q) if diff else q)
    return result


def pack_reference(values):
    padded = list(values) + [0] * (-len(values) % 16)
    words = []
    for block in range(len(padded) // 16):
        bits = 0
        for j in range(16):
            bits |= (padded[16 * block + j] & 0xFFF) << (12 * j)
        for i in range(3):
            words.append((bits >> (64 * i)) & 0xFFFFFFFFFFFFFFFF)
    return words


def unpack_reference(words, count):
    values = []
    for block in range(len(words) // 3):
        bits = words[3 * block] | (words[3 * block + 1] << 64) \
            | (words[3 * block + 2] << 128)
        for j in range(16):
            v = (bits >> (12 * j)) & 0xFFF
            values.append(v - 4096 if v & 0x800 else v)
    return values[:count]


def reference_bytes(words):
    return b"".join(w.to_bytes(8, "little") for w in words)


# crc

def _crc_table():
    table = []
    for n in range(256):
        c = n
        for _ in range(8):
            c = (c >> 1) ^ 0xEDB88320 if c & 1 else c >> 1
        table.append(c)
    return table


CRC_TABLE = _crc_table()


def crc32(data):
    c = 0xFFFFFFFF
    for byte in data:
        c = CRC_TABLE[(c ^ byte) & 0xFF] ^ (c >> 8)
    return c ^ 0xFFFFFFFF


# precinct and frame

@dataclass
class Analysis:
    bands: list
    reference: list
    values: list
    diffs: list
    g_intra: list
    g_diff: list
    hist: list


@dataclass
class Coded:
    decision: Decision
    count_bytes: list
    data_bytes: list
    precinct: bytes
    packet: bytes
    reference: list
    words: list
    bits: int


def analyse_precinct(bands, reference, width):
    values = groups_of_precinct(bands)
    assert len(values) == 4 * group_count(width)
    diffs = differences(values, reference)
    g_intra = counts(values)
    g_diff = counts(diffs)
    hist = histograms(group_bands(width), g_intra, g_diff)
    return Analysis(bands, reference, values, diffs, g_intra, g_diff, hist)


def encode_precinct(analysis, config, index, force_intra, first=False,
                    last=False):
    width = config.width
    gains = config.gains
    bands = group_bands(width)
    bases = band_bases(width)

    decision = decide(analysis.hist, gains, config.budget, force_intra)
    setting = decision.setting
    diff = decision.diff
    values = analysis.diffs if diff else analysis.values
    g = analysis.g_diff if diff else analysis.g_intra

    count_bytes, data_bytes = lengths(analysis.hist[diff], setting, gains)
    packets, bits = code_packets(values, g, bands, bases, setting, gains)
    for p, packet in enumerate(packets):
        assert len(packet) == 5 + count_bytes[p] + data_bytes[p]
    chosen_cost = decision.difference[1] if diff else decision.intra[1]
    assert bits == chosen_cost

    body = b"".join(packets)
    precinct = precinct_header(len(body), setting, diff, index) + body
    packet = precinct
    if first:
        packet = frame_header(width, config.height) + packet
    if last:
        packet = packet + EOC

    reference_values = new_reference(values, g, analysis.reference, bands,
                                     setting, gains, diff)
    words = pack_reference(reference_values)
    assert len(words) == reference_words(width)
    return Coded(decision, count_bytes, data_bytes, precinct, packet,
                 reference_values, words, bits)


def frame_forces_intra(config, frame, restart):
    if restart or not config.diff_en:
        return True
    return config.refresh > 0 and frame % config.refresh == 0


@dataclass
class PrecinctResult:
    frame: int
    index: int
    rows: list
    analysis: Analysis
    normal: Coded
    forced: Coded
    config: Config
    last: bool
    force: bool
    missing: bool = False
    wrong: bool = False


# lines are the sample lines (1.5 W each) as fed, references maps a
# precinct index to its 4G values, end is the line count that closes the
# frame, missing holds the precincts whose reference is not complete when
# their production starts, and wrong those whose reference packet has the
# wrong length
def encode_frame(lines, config, frame, references, restart, end=None,
                 missing=(), wrong=()):
    width = config.width
    end = config.height if end is None else end
    luma = [level_shift(line[:width]) for line in lines[:end]]
    lows, highs = vertical(luma, end)
    force = frame_forces_intra(config, frame, restart)
    zero = [0] * (4 * group_count(width))

    results = []
    for k in range(len(lows)):
        cb = level_shift(lines[2 * k][width:])
        cr = level_shift(lines[2 * k + 1][width:])
        rows = [lows[k], highs[k], cb, cr]
        bands = bands_of_precinct(*rows)
        reference = references.get(k, zero)
        analysis = analyse_precinct(bands, reference, width)
        first = k == 0
        last = 2 * k + 2 >= end
        dropped = k in missing
        unused = dropped or k in wrong
        normal = encode_precinct(analysis, config, k, force or unused, first,
                                 last)
        forced = encode_precinct(analysis, config, k, True, first, last)
        results.append(PrecinctResult(frame, k, rows, analysis, normal,
                                      forced, config, last, force,
                                      dropped and not force,
                                      k in wrong and not force))
    return results
