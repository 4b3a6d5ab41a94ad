from dataclasses import dataclass

from xse_model import (NUM_BANDS, PACKET_BANDS, band_bases, band_sizes,
                       group_bands, sat12, truncation)


class CodestreamError(Exception):
    pass


class BitReader:
    def __init__(self, data):
        self.data = data
        self.position = 0

    def get(self, width):
        value = 0
        for _ in range(width):
            byte = self.data[self.position >> 3]
            value = (value << 1) | ((byte >> (7 - (self.position & 7))) & 1)
            self.position += 1
        return value


def expect(condition, message):
    if not condition:
        raise CodestreamError(message)


@dataclass
class Decoded:
    index: int
    setting: int
    diff: int
    precinct_bytes: int
    first: bool
    last: bool
    values: list


# the gains are not carried in the codestream, so they come with the
# configuration
class Decoder:

    def __init__(self, gains, width=None, height=None):
        self.gains = list(gains)
        self.width = width
        self.height = height
        self.references = {}

    def decode(self, data, commit=True):
        data = bytes(data)
        start = 0
        first = data[:2] == bytes([0xFF, 0x10])
        if first:
            expect(data[2:4] == bytes([0xFF, 0x12]), "picture header marker")
            self.width = int.from_bytes(data[4:6], "big")
            self.height = int.from_bytes(data[6:8], "big")
            expect(data[8:10] == bytes(2), "picture header reserved")
            expect(data[10:14] == bytes([0xFF, 0x20, 0, 0]), "slice header")
            start = 14
        expect(self.width is not None, "no picture header seen")

        header = int.from_bytes(data[start:start + 6], "big")
        length = header >> 24
        setting = (header >> 20) & 0xF
        diff = (header >> 19) & 1
        index = (header >> 9) & 0x3FF
        expect(header & 0x1FF == 0, "precinct header reserved bits")
        body = data[start + 6:start + 6 + length]
        expect(len(body) == length, "precinct shorter than Lprc")
        rest = data[start + 6 + length:]
        last = rest == bytes([0xFF, 0x11])
        expect(last or rest == b"", "bytes after the precinct")

        values = self.decode_body(body, setting)
        count = len(values)
        reference = self.references.get(index, [0] * count)
        if diff:
            values = [sat12(r + q) for r, q in zip(reference, values)]
        if commit:
            self.references[index] = values
        return Decoded(index, setting, diff, 6 + length, first, last, values)

    def decode_body(self, body, setting):
        bases = band_bases(self.width)
        bands = group_bands(self.width)
        values = [0] * (4 * bases[NUM_BANDS])
        position = 0
        for first, stop in PACKET_BANDS:
            header = int.from_bytes(body[position:position + 5], "big")
            expect(header >> 39 == 0, "packet header bit 39")
            expect(header & 0x7FF == 0, "packet header reserved bits")
            data_bytes = (header >> 24) & 0x7FFF
            count_bytes = (header >> 11) & 0x1FFF
            position += 5
            count_part = body[position:position + count_bytes]
            position += count_bytes
            data_part = body[position:position + data_bytes]
            position += data_bytes
            expect(len(data_part) == data_bytes, "packet past the precinct")

            counts = BitReader(count_part)
            significant = []
            for a in range(bases[first], bases[stop]):
                n = 0
                while counts.get(1):
                    n += 1
                if n:
                    significant.append((a, n))
            check_padding(counts, count_bytes, "count")

            data = BitReader(data_part)
            for a, n in significant:
                t = truncation(setting, self.gains[bands[a]])
                signs = [data.get(1) for _ in range(4)]
                magnitudes = [0] * 4
                for _ in range(n):
                    for j in range(4):
                        magnitudes[j] = (magnitudes[j] << 1) | data.get(1)
                for j in range(4):
                    magnitude = magnitudes[j] << t
                    values[4 * a + j] = -magnitude if signs[j] else magnitude
            check_padding(data, data_bytes, "data")
        expect(position == len(body), "Lprc does not match the packets")
        return values


def check_padding(reader, length, name):
    used = reader.position
    expect(used <= 8 * length, name + " subpacket overrun")
    expect(8 * length - used < 8, name + " subpacket too long")
    expect(reader.get(8 * length - used) == 0, name + " padding not zero")


# inverse transform

def inverse_lift(s, d):
    half = len(s)
    even = []
    for i in range(half):
        left = d[i - 1] if i > 0 else d[0]
        even.append(s[i] - ((left + d[i] + 2) >> 2))
    x = []
    for i in range(half):
        right = even[i + 1] if i + 1 < half else even[half - 1]
        x.append(even[i])
        x.append(d[i] + ((even[i] + right) >> 1))
    return x


def inverse_horizontal(bands):
    low = bands[0]
    for high in bands[1:]:
        low = inverse_lift(low, high)
    return low


def inverse_vertical(lows, highs):
    count = len(lows)
    evens = []
    for k in range(count):
        before = highs[k - 1] if k > 0 else highs[0]
        evens.append([s - ((p + q + 2) >> 2)
                      for s, p, q in zip(lows[k], before, highs[k])])
    lines = []
    for k in range(count):
        below = evens[k + 1] if k + 1 < count else evens[count - 1]
        lines.append(evens[k])
        lines.append([h + ((a + b) >> 1)
                      for h, a, b in zip(highs[k], evens[k], below)])
    return lines


# samples of a frame from the decoded values of its precincts 0 to k
def decode_picture(precincts, width):
    bases = band_bases(width)
    sizes = band_sizes(width)
    rows = []
    for values in precincts:
        bands = [values[4 * bases[b]:4 * bases[b] + sizes[b]]
                 for b in range(NUM_BANDS)]
        rows.append([inverse_horizontal(bands[first:stop])
                     for first, stop in ((0, 6), (6, 8), (8, 14), (14, 20))])
    luma = inverse_vertical([row[0] for row in rows], [row[1] for row in rows])
    lines = []
    for n, samples in enumerate(luma):
        chroma = rows[n // 2][2 + n % 2]
        lines.append([x + 128 for x in samples + chroma])
    return lines
