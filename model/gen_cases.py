#!/usr/bin/env python3
import argparse
import os
from dataclasses import dataclass, field

import xse_model as xse
from xse_decode import Decoder

MASK = 0xFFFFFFFF
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# content

def hash32(a, b, c, seed):
    h = (a * 0x9E3779B1 + b * 0x85EBCA77 + c * 0xC2B2AE3D
         + seed * 0x27D4EB2F) & MASK
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK
    h ^= h >> 15
    return h


def noise_line(seed):
    def line(f, y, width):
        return [hash32(f, y, i, seed) & 0xFF for i in range(width * 3 // 2)]
    return line


def desktop_line(scroll):
    def line(f, y, width):
        samples = []
        for i in range(width):
            x = (i + 4 * f) % width if scroll else i
            dark = (hash32(0, y >> 1, x >> 2, 7) & 3) == 0
            samples.append(0x20 if dark else 0xD0)
        for i in range(width, width * 3 // 2):
            tint = hash32(1, y >> 1, i >> 3, 7) & 1
            samples.append(0x80 + (0x10 if tint else 0))
        return samples
    return line


# Columns follow a 16-sample pattern, inverted on every fourth line, so that
# the low-pass row of odd precincts reaches counts of 10 in its level-3 band.
def bars_line():
    def line(f, y, width):
        samples = []
        for i in range(width):
            bar = ((0x107C >> (i % 16)) & 1) ^ (y % 4 == 0)
            samples.append(0xFF if bar else 0x00)
        return samples + [0x80] * (width // 2)
    return line


# frames at one configuration, each cut after this many lines when that is
# less than the height and another frame follows
@dataclass
class Part:
    config: xse.Config
    lines: int
    frames: int


@dataclass
class Case:
    name: str
    config: xse.Config
    lines: int
    frames: int
    content: object
    more: list = field(default_factory=list)

    def parts(self):
        return [Part(self.config, self.lines, self.frames)] + self.more


def gains_except(zero_bands, gain):
    return [0 if b in zero_bands else gain for b in range(xse.NUM_BANDS)]


CASES = [
    Case("full", xse.Config(1920, 1080, 2400), 25, 1, noise_line(1)),
    Case("partial",
         xse.Config(1280, 24, 1500,
                    gains=gains_except({0, 1, 6, 8, 9, 14, 15}, 1)),
         24, 2, desktop_line(False)),
    Case("small", xse.Config(256, 8, 300), 8, 3, desktop_line(True)),
    Case("refresh", xse.Config(256, 8, 300, gains=[1] * 20, refresh=2),
         8, 3, desktop_line(True)),
    Case("tiny", xse.Config(64, 4, 40), 4, 2, noise_line(3)),
    Case("tinyerr", xse.Config(64, 4, 30, gains=[2] * 20), 4, 1,
         noise_line(4)),
    Case("wide", xse.Config(1920, 8, 4202, gains=[b % 3 for b in range(20)]),
         8, 2, desktop_line(True)),
    Case("resize", xse.Config(1920, 1080, 2400), 8, 2, desktop_line(False),
         [Part(xse.Config(1280, 720, 1500), 8, 2)]),
    Case("coarse", xse.Config(256, 8, 57, gains=[3] * 20), 8, 2,
         desktop_line(True)),
    Case("bars", xse.Config(256, 8, 66), 8, 1, bars_line()),
]


def case_by_name(name):
    for case in CASES:
        if case.name == name:
            return case
    raise SystemExit("unknown case " + name)


def ring_word(config):
    word = 1 | (config.diff_en << 1) | ((config.width // 64) << 2)
    word |= config.height << 7
    word |= config.budget << 18
    word |= config.refresh << 34
    for b, gain in enumerate(config.gains):
        word |= gain << (42 + 3 * b)
    return word


def minimum_budget(width):
    return (xse.group_count(width) + xse.OVERHEAD_BITS + 7) // 8


# run and self-check

# A change of size restarts the frame count and the references, and the
# next frame start cuts a frame that has fewer lines than its height.
def frame_plan(case):
    plan = []
    for part in case.parts():
        for f in range(part.frames):
            plan.append((part, f))
    return plan


def run_case(case, frames=None):
    plan = frame_plan(case)
    if frames is not None:
        plan = plan[:frames]
    results = []
    references = {}
    decoder = None
    for n, (part, f) in enumerate(plan):
        config = part.config
        if f == 0:
            references = {}
            decoder = Decoder(config.gains)
        legal = config.budget >= minimum_budget(config.width)
        followed = n + 1 < len(frame_plan(case))
        end = None
        if followed and part.lines < config.height:
            end = part.lines - part.lines % 2
        lines = [case.content(n, y, config.width) for y in range(part.lines)]
        frame = xse.encode_frame(lines, config, f, references, f == 0, end)
        for result in frame:
            result.frame = n
            check_precinct(decoder, result, legal, config.budget)
        references = {r.index: r.normal.reference for r in frame}
        results += frame
    return results


def check_precinct(decoder, result, legal, budget):
    for coded, commit in ((result.forced, False), (result.normal, True)):
        decoded = decoder.decode(coded.packet, commit)
        assert decoded.index == result.index
        assert decoded.setting == coded.decision.setting
        assert decoded.diff == coded.decision.diff
        assert decoded.values == coded.reference, \
            "precinct %d: decoded reference differs" % result.index
        assert xse.unpack_reference(coded.words, len(coded.reference)) \
            == coded.reference
        assert decoded.precinct_bytes == len(coded.precinct)
        if legal:
            assert len(coded.precinct) <= budget, \
                "precinct %d exceeds its budget" % result.index


# expectation files

def record(result):
    normal = result.normal
    forced = result.forced
    config = result.config
    return [
        (result.frame << 16) | (int(result.last) << 15) | result.index,
        (normal.decision.diff << 8) | normal.decision.setting,
        len(normal.packet),
        xse.crc32(normal.packet),
        xse.crc32(xse.reference_bytes(normal.words)),
        forced.decision.setting,
        len(forced.packet),
        xse.crc32(forced.packet),
        xse.crc32(xse.reference_bytes(forced.words)),
        len(normal.words),
        (config.width << 16) | config.height,
    ]


def write_hex(path, results):
    with open(path, "w") as out:
        out.write("// generated by model/gen_cases.py, do not edit\n")
        out.write("%08x\n" % len(results))
        for result in results:
            out.write(" ".join("%08x" % w for w in record(result)) + "\n")


# bits between the cost and the budget at the setting chosen and the next
# finer one, and between the two modes where their settings tie
def margin(result):
    decision = result.normal.decision
    config = result.config
    hist = result.analysis.hist[decision.diff]
    room = 8 * config.budget - xse.OVERHEAD_BITS
    chosen = xse.cost(hist, decision.setting, config.gains)
    distances = [abs(room - chosen)]
    if decision.setting > 0:
        finer = xse.cost(hist, decision.setting - 1, config.gains)
        distances.append(finer - room)
    if decision.intra[0] == decision.difference[0] and not result.force:
        distances.append(abs(decision.intra[1] - decision.difference[1]))
    return min(distances)


def write_table(path, case, results):
    with open(path, "w") as out:
        out.write("generated by model/gen_cases.py, do not edit\n")
        plan = frame_plan(case)
        first = 0
        for n, part in enumerate(case.parts()):
            config = part.config
            out.write("%s %s: W %d, H %d, budget %d, refresh %d, gains %s\n"
                      % ("case" if n == 0 else "then", case.name,
                         config.width, config.height, config.budget,
                         config.refresh,
                         "".join(str(g) for g in config.gains)))
            if part.lines < config.height:
                out.write("frames %d to %d of %d lines\n"
                          % (first, first + part.frames - 1, part.lines))
            out.write("ring configuration %028x\n" % ring_word(config))
            first += part.frames
        last = len(plan) - 1
        width = plan[last][0].config.width
        samples = case.content(last, 1, width)
        beats = [samples[2 * j] | (samples[2 * j + 1] << 8) for j in range(4)]
        out.write("frame %d line 1: beats 0-3 %s, crc-32 of the samples "
                  "%08x\n\n" % (last, " ".join("%04x" % b for b in beats),
                                  xse.crc32(bytes(samples))))
        out.write("frame  index  setting  mode   bytes  intra cost  "
                  "diff cost  forced bytes  margin\n")
        for r in results:
            decision = r.normal.decision
            mode = "diff" if decision.diff else "intra"
            if decision.budget_error:
                mode += "!"
            out.write("%5d  %5d  %7d  %-5s  %6d  %3d:%6d  %3d:%6d  %12d  %6d\n"
                      % (r.frame, r.index, decision.setting, mode,
                         len(r.normal.packet), decision.intra[0],
                         decision.intra[1], decision.difference[0],
                         decision.difference[1], len(r.forced.packet),
                         margin(r)))
        out.write("\ncosts are setting:bits of each mode, ! marks a budget "
                  "error, margin is the distance in bits to the nearest "
                  "setting or mode decision\n")


def generate(directory, names, verbose=True):
    os.makedirs(directory, exist_ok=True)
    for case in CASES:
        if names and case.name not in names:
            continue
        results = run_case(case)
        write_hex(os.path.join(directory, case.name + ".hex"), results)
        write_table(os.path.join(directory, case.name + ".txt"), case,
                    results)
        if verbose:
            print("%-8s %3d precincts" % (case.name, len(results)))


# dump of one precinct

SECTIONS = ("rows", "coefficients", "groups", "histograms", "costs", "decision",
            "packet", "reference_in", "reference")


def dump(case, frame, index, sections, forced):
    config = case.config
    if frame >= case.frames:
        raise SystemExit("case %s has %d frames" % (case.name, case.frames))
    results = run_case(case, frame + 1)
    matches = [r for r in results if r.frame == frame and r.index == index]
    if not matches:
        raise SystemExit("no precinct %d in frame %d" % (index, frame))
    result = matches[0]
    analysis = result.analysis
    coded = result.forced if forced else result.normal
    bands = xse.group_bands(config.width)

    print("// case %s frame %d precinct %d%s" % (case.name, frame, index,
                                               " forced intra" if forced
                                               else ""))

    if "rows" in sections:
        print("// transform lanes: L_k and H_k, then Cb_k and Cr_k")
        for lane0, lane1 in ((0, 1), (2, 3)):
            for i in range(len(result.rows[lane0])):
                a = result.rows[lane0][i]
                b = result.rows[lane1][i]
                print("%03x %03x  // %d %d" % (a & 0xFFF, b & 0xFFF, a, b))

    if "coefficients" in sections:
        print("// coefficients, 12-bit, per band in index order")
        for b, band in enumerate(analysis.bands):
            for i, value in enumerate(band):
                print("%03x  // band %d index %d: %d"
                      % (value & 0xFFF, b, i, value))

    if "groups" in sections:
        print("// coefficient buffer words: g_diff, g_intra, values 3 to 0")
        words = xse.group_words(analysis.values, analysis.g_intra,
                                analysis.g_diff)
        for a, word in enumerate(words):
            print("%016x  // group %d band %d" % (word, a, bands[a]))

    if "histograms" in sections:
        print("// histogram words, bin 4w + j in bits 8j+7:8j")
        for w, word in enumerate(xse.histogram_words(analysis.hist)):
            mode = "diff" if w >= 80 else "intra"
            b = (w % 80) // 4
            print("%08x  // word %d %s band %d counts %d to %d"
                  % (word, w, mode, b, 4 * (w % 4), 4 * (w % 4) + 3))

    if "costs" in sections:
        print("// costs per setting: intra, diff (bits without overhead)")
        for s in range(xse.NUM_SETTINGS):
            intra = xse.cost(analysis.hist[0], s, config.gains)
            diff = xse.cost(analysis.hist[1], s, config.gains)
            print("%08x %08x  // setting %d: %d %d"
                  % (intra, diff, s, intra, diff))

    if "decision" in sections:
        decision = coded.decision
        print("// setting %d diff %d budget_error %d"
              % (decision.setting, decision.diff, decision.budget_error))
        print("// intra setting %d cost %d, diff setting %d cost %d"
              % (decision.intra[0], decision.intra[1],
                 decision.difference[0], decision.difference[1]))
        print("// count bytes %s, data bytes %s"
              % (coded.count_bytes, coded.data_bytes))

    if "packet" in sections:
        packet = coded.packet
        print("// bitstream words, %d bytes, crc %08x"
              % (len(packet), xse.crc32(packet)))
        for i in range(0, len(packet), 8):
            chunk = packet[i:i + 8]
            print("%016x  // keep %02x" % (int.from_bytes(chunk, "little"),
                                          (1 << len(chunk)) - 1))

    if "reference_in" in sections:
        words = xse.pack_reference(analysis.reference)
        print("// reference words in")
        for word in words:
            print("%016x" % word)

    if "reference" in sections:
        words = coded.words
        print("// new reference words, crc %08x"
              % xse.crc32(xse.reference_bytes(words)))
        for word in words:
            print("%016x" % word)


def main():
    parser = argparse.ArgumentParser(
        description="Writes tests/cases or dumps one precinct of a case.")
    parser.add_argument("cases", nargs="*", help="cases to write, all if none")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--dump", nargs=3, metavar=("CASE", "FRAME", "INDEX"),
                        help="print the intermediate data of one precinct")
    parser.add_argument("--only", action="append", choices=SECTIONS,
                        help="dump this section only (repeatable)")
    parser.add_argument("--forced", action="store_true",
                        help="dump the forced-intra alternative")
    args = parser.parse_args()

    if args.dump:
        name, frame, index = args.dump
        dump(case_by_name(name), int(frame), int(index),
             args.only or SECTIONS, args.forced)
    else:
        generate(args.out, args.cases)


if __name__ == "__main__":
    main()
