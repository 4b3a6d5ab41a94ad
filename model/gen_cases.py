#!/usr/bin/env python3
import argparse
import os
from dataclasses import dataclass, field

import xse_model as xse
from xse_decode import Decoder, decode_picture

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


# with still set every frame is the same
def noise_line(seed, still=False):
    def line(f, y, width):
        frame = 0 if still else f
        return [hash32(frame, y, i, seed) & 0xFF
                for i in range(width * 3 // 2)]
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


# the still desktop with eight luma columns inverted from column 8f on, so
# that each frame differs a little from the one before
def cursor_line():
    desktop = desktop_line(False)

    def line(f, y, width):
        samples = desktop(f, y, width)
        for i in range(8):
            samples[(8 * f + i) % width] ^= 0xF0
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


# The last precinct of a frame cut inside its next line pair after it had
# started there
class CutPrecinct(xse.PrecinctResult):
    pass


# A frame cut after whole lines and beats of the next line. Its last precinct
# k is closed at its pair. Once the first luma word (four beats) of line
# 2k+2 is written with the buffer half of k free, k starts before the cut can
# be seen and is produced again after it, keeping the reference outcome of
# that start, so a change of size at the cut leaves its reference. With held
# set, or without a word of line 2k+2, k starts after the cut as the frame's
# last precinct, and a change of size at the cut drops its reference.
@dataclass
class Cut:
    lines: int
    beats: int = 0
    held: bool = False

    def __str__(self):
        return "%d+%d%s" % (self.lines, self.beats,
                            " held" if self.held else "")

    def started(self, width):
        if self.held:
            return False
        return self.lines % 2 == 1 or min(self.beats, width // 2) >= 4

    # lines holds at least the frame's lines 0 to 2k+1
    def last_precinct(self, lines, config, frame, references, restart,
                      resized, wrong=()):
        end = self.lines - self.lines % 2
        k = end // 2 - 1
        started = self.started(config.width)
        dropped = resized and not started and k not in wrong
        closed = xse.encode_frame(lines[:end], config, frame, references,
                                  restart, end, (k,) if dropped else (),
                                  wrong)[k]
        if not started:
            return closed
        return CutPrecinct(**vars(closed))


# frames at one configuration, each cut after this many lines when that is
# less than the height and another frame follows; a list gives each frame's
# own, where a Cut is coded as measured and a count of lines closes the frame
# at its last complete pair
@dataclass
class Part:
    config: xse.Config
    lines: object
    frames: int

    def frame_lines(self, f):
        lines = self.lines[f] if isinstance(self.lines, list) else self.lines
        return lines.lines if isinstance(lines, Cut) else lines

    def frame_cut(self, f):
        lines = self.lines[f] if isinstance(self.lines, list) else None
        return lines if isinstance(lines, Cut) else None


@dataclass
class Case:
    name: str
    config: xse.Config
    lines: int
    frames: int
    content: object
    more: list = field(default_factory=list)
    edit_reference: object = None
    wrong_packets: dict = field(default_factory=dict)
    late_packets: dict = field(default_factory=dict)
    lossless: bool = False

    def parts(self):
        return [Part(self.config, self.lines, self.frames)] + self.more


# The frame buffer damages the first four reference values of precinct 1 in
# frame 1, so that differences saturate at both ends of the 12-bit range.
# Coefficients stay within about 540 of zero, so no reference that the block
# wrote itself can do that.
def damage_reference(frame, references):
    if frame != 1 or 1 not in references:
        return references
    damaged = dict(references)
    damaged[1] = [2047, -2048, -2048, -2048] + list(references[1][4:])
    return damaged


def gains_except(zero_bands, gain):
    return [0 if b in zero_bands else gain for b in range(xse.NUM_BANDS)]


# Each cut frame is followed by a whole frame, and each pair of frames starts
# after a core reset.
CUT_CONFIG = xse.Config(64, 8, 64)


def cut_parts(cuts):
    return [Part(CUT_CONFIG, [cut, 8], 2) for cut in cuts]


# Each part from a core reset: a frame cut at one place, the same frame cut
# there again, which codes its last precinct by difference against the first,
# and a whole frame.
def cut_twice(cuts):
    return [Part(CUT_CONFIG, [cut, cut, 8], 3) for cut in cuts]


def case_of_parts(name, parts, content, **options):
    first = parts[0]
    return Case(name, first.config, first.lines, first.frames, content,
                parts[1:], **options)


CASES = [
    Case("full", xse.Config(1920, 1080, 2400), 26, 1, noise_line(1)),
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
    Case("cut", xse.Config(256, 16, 300),
         [Cut(6, 40), Cut(7, 0), Cut(7, 100), Cut(6, 150), 16], 5,
         desktop_line(True)),
    Case("cutuser", CUT_CONFIG, [Cut(4, 10), 8], 2, desktop_line(False),
         cut_parts([Cut(4, 13), Cut(4, 40), Cut(4, 36), Cut(5, 0), Cut(5, 0),
                    Cut(5, 20), Cut(5, 30)])),
    Case("cutline", CUT_CONFIG, [Cut(6, 10), 8], 2, desktop_line(False),
         cut_parts([Cut(2, 20), Cut(6, 47), Cut(2, 40), Cut(7, 0), Cut(3, 0),
                    Cut(7, 20), Cut(3, 47)])),
    Case("cutthen", CUT_CONFIG, [Cut(6, 10, held=True), 8], 2,
         desktop_line(False),
         [Part(CUT_CONFIG, [8, Cut(5, 20)], 2),
          Part(xse.Config(128, 4, 100), 4, 1),
          Part(CUT_CONFIG, [Cut(5, 20), Cut(5, 0)], 2),
          Part(CUT_CONFIG, 8, 1),
          Part(CUT_CONFIG, [Cut(5, 20), Cut(5, 0)], 2),
          Part(CUT_CONFIG, 8, 1),
          Part(CUT_CONFIG, [Cut(5, 20), 8], 2),
          Part(CUT_CONFIG, [Cut(5, 20), 8], 2),
          Part(CUT_CONFIG, [Cut(6, 10, held=True)], 1),
          Part(xse.Config(128, 4, 100), 4, 1)]),
    Case("clamp", xse.Config(256, 8, 300), 8, 2, desktop_line(False),
         edit_reference=damage_reference),
    Case("coarse", xse.Config(256, 8, 57, gains=[3] * 20), 8, 2,
         desktop_line(True)),
    Case("bars", xse.Config(256, 8, 66), 8, 1, bars_line()),
    Case("refhold", xse.Config(256, 8, 300), 8, 3, desktop_line(False),
         wrong_packets={1: (0, 1)}),
    Case("refcut", xse.Config(256, 16, 300), [16, 10, 16], 3,
         desktop_line(False)),
    # the last packet of a frame whose last precinct starts after the next
    # frame start: on time, late, short and long, with the frames back to
    # back, and with the second frame cut and its precinct 1 held back
    Case("refback", CUT_CONFIG, 8, 3, desktop_line(False),
         [Part(CUT_CONFIG, 8, 3)] * 3,
         late_packets={4: (3,)}, wrong_packets={7: (3,), 10: (3,)}),
    Case("refend", CUT_CONFIG, [8, Cut(4, 10, held=True), 8], 3,
         desktop_line(False),
         [Part(CUT_CONFIG, [8, Cut(4, 10, held=True), 8], 3)] * 3,
         late_packets={4: (1,)}, wrong_packets={7: (1,), 10: (1,)}),
    # two frames cut close together, the second while the first one's last
    # precinct still waits for the sinks
    Case("cuttwo", CUT_CONFIG, [Cut(4, 10), Cut(2, 10), 8], 3,
         desktop_line(False)),
    # frames cut inside line 7 and inside the luma and the chroma of line 6,
    # each closed at its last complete pair, at setting 0
    case_of_parts("cutclose", [Part(xse.Config(64, 8, 320), [cut, 8], 2)
                               for cut in (Cut(7, 2), Cut(6, 10), Cut(6, 40),
                                           Cut(7, 40))],
                  noise_line(6), lossless=True),
    # a cut 1 to 5 cycles after the fourth luma beat of line 4, where k can
    # start before or after it; the record marks k as started, so that the
    # bench takes that beat as its event L, and both give the same bytes
    Case("cutwin", CUT_CONFIG, [Cut(4, 4), 8], 2, desktop_line(False)),
    # the same cut after the fourth luma beat of line 6, with the buffer half
    # of precinct 2 held by precinct 0 past the cut; on noise, because lines 4
    # and 6 of the desktop content begin with the same word
    Case("cutheld", CUT_CONFIG, [Cut(6, 4), 8], 2, noise_line(5)),
    # cuts inside the luma and the chroma of line 2k+2, on the first beat,
    # inside and on the last beat of line 2k+3, for k = 0, 1 and 2, with
    # the second cut frame coded by difference; then for k = 1 the reference
    # of precinct 1 late for its first start, and a late vid_tlast, and for
    # k = 2 an early one
    case_of_parts("cutdiff0", cut_twice([Cut(2, 10), Cut(2, 40), Cut(3, 0),
                                         Cut(3, 20), Cut(3, 47)]),
                  noise_line(7, still=True)),
    case_of_parts("cutdiff1", cut_twice([Cut(4, 10), Cut(4, 40), Cut(5, 0),
                                         Cut(5, 20), Cut(5, 47), Cut(5, 20),
                                         Cut(5, 47)]),
                  noise_line(7, still=True), late_packets={16: (1,)}),
    case_of_parts("cutdiff2", cut_twice([Cut(6, 10), Cut(6, 40), Cut(7, 0),
                                         Cut(7, 20), Cut(7, 47), Cut(7, 20)]),
                  noise_line(7, still=True)),
    # a whole frame and one cut inside line 5, whose precinct 1 is produced
    # again while a frame of a few beats follows, then a whole frame that
    # gets no packets
    Case("cutredo", CUT_CONFIG, [8, Cut(5, 20), 8], 3, desktop_line(False),
         [Part(CUT_CONFIG, [8, Cut(5, 20), 8], 3)],
         late_packets={2: (0, 1, 2, 3), 5: (0, 1, 2, 3)}),
    # the packet of the next frame in the half of precinct 2, with a third
    # frame; the next frame gets no packets for precincts 2 and 3, so the
    # model codes them intra for the frame after it
    Case("cutwait", CUT_CONFIG, [Cut(6, 4, held=True), 8, 8], 3,
         desktop_line(False), late_packets={1: (2, 3)}),
    # a cut after the fourth luma beat of line 4, with a third frame
    Case("cutodd", CUT_CONFIG, [Cut(4, 4, held=True), 8, 8], 3,
         desktop_line(False), late_packets={1: (1, 2, 3)}),
    # a whole frame, the same cut, then two frames of 128 x 4; the packet of
    # precinct 2 ends after the frame start at the new size, which judges it
    # to be of the wrong length
    Case("cutsize", CUT_CONFIG, [8, Cut(6, 4, held=True)], 2,
         desktop_line(False), [Part(xse.Config(128, 4, 100), 4, 2)],
         late_packets={1: (2,)}),
    # frames of two lines back to back, and a frame cut inside line 2 with
    # the half of its precinct 0 held by the frame before
    Case("twoline", xse.Config(64, 2, 64), 2, 4, desktop_line(False)),
    Case("cutzero", CUT_CONFIG, [8, Cut(2, 10, held=True), 8], 3,
         desktop_line(False)),
    # reference packets matched to the frame and precinct that they serve: a
    # group of packets sent a frame late, a group sent before its frame
    # starts, late packets ahead of packets in time, a packet of one word for
    # precinct 0, a frame cut after its precinct 0 with no packet, and the
    # packet of the next frame in the half of the last precinct of a frame of
    # three precincts
    Case("refgroup", xse.Config(64, 8, 65535), 8, 4, desktop_line(False),
         late_packets={1: (0, 1, 2, 3), 2: (0,)}),
    Case("refearly", CUT_CONFIG, [8, Cut(2, 1), 8], 3, desktop_line(False)),
    Case("refskip", xse.Config(256, 12, 300), 12, 2, desktop_line(False),
         late_packets={1: (0, 1, 2)}),
    Case("refone", CUT_CONFIG, 8, 2, desktop_line(False),
         wrong_packets={1: (0,)}),
    Case("refzero", xse.Config(64, 12, 64), [12, Cut(2, 1), 12], 3,
         desktop_line(False), late_packets={1: (0,)}),
    Case("refwait", xse.Config(64, 6, 64), 6, 3, desktop_line(False),
         late_packets={1: (2,)}),
    # a packet of frame 1 still sent after a second frame start: frames back
    # to back, then the third frame cut after one beat of line 2, then frame
    # 1 cut inside line 4 with its packet of precinct 2 after the end of
    # frame 2; only frame 1 gets packets, so the others are coded intra
    Case("refspan", xse.Config(128, 6, 65535), 6, 4, cursor_line(),
         late_packets={1: (2,), 2: (0, 1, 2), 3: (0, 1, 2)}),
    Case("refspancut", xse.Config(128, 6, 65535), [6, 6, Cut(2, 1), 6], 4,
         cursor_line(), late_packets={1: (2,), 2: (0,), 3: (0, 1, 2)}),
    Case("refnever", xse.Config(128, 6, 65535), [6, Cut(4, 10), 6], 3,
         cursor_line(), late_packets={2: (0, 1, 2)}),
    # the same picture in both frames, so that precinct 0 of frame 1 is coded
    # by difference at setting 0
    Case("refrestart", xse.Config(64, 8, 65535), 8, 2, desktop_line(False)),
    # a frame of ten beats between two frames of 128 x 6, ended while the
    # last precinct of the frame before it is still due; it codes nothing,
    # so the bench may cut it anywhere before the end of its line 1, and
    # precinct 0 of frame 1 gets a packet of one word
    Case("refempty", xse.Config(128, 6, 65535), [6, 6, Cut(0, 10), 6], 4,
         cursor_line(), wrong_packets={1: (0,)}),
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
# next frame start cuts a frame that has fewer lines than its height. The
# last precinct of a cut frame starts only with that frame start, so a change
# of size there has already dropped its reference.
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
    empty = 0
    for n, (part, f) in enumerate(plan):
        config = part.config
        if f == 0:
            references = {}
            decoder = Decoder(config.gains)
        legal = config.budget >= minimum_budget(config.width)
        following = frame_plan(case)[n + 1][0].config \
            if n + 1 < len(frame_plan(case)) else None
        count = part.frame_lines(f)
        # A frame cut before the end of its line 1 codes nothing and keeps
        # the references, and the next frame takes its number.
        if count < 2:
            empty += 1
            continue
        end = None
        missing = ()
        if following is not None and count < config.height:
            end = count - count % 2
            if (following.width, following.height) \
                    != (config.width, config.height) and count % 2 == 0:
                missing = (end // 2 - 1,)
        # A reference packet of the wrong length costs its own precinct
        # only, because the block holds its buffer half until that precinct
        # starts. One of a precinct that the frame never starts costs nothing.
        # A late packet is coded as a wrong-length one but is whole.
        late = case.late_packets.get(n, ())
        wrong = case.wrong_packets.get(n, ()) + late
        # a packet that is unusable already is not also dropped by the size
        missing = tuple(k for k in missing if k not in wrong)
        lines = [case.content(n, y, config.width) for y in range(count)]
        if case.edit_reference:
            references = case.edit_reference(n, references)
            decoder.references = case.edit_reference(n, decoder.references)
        frame = xse.encode_frame(lines, config, f, references, f == 0, end,
                                 missing, wrong)
        for result in frame:
            result.frame = n - empty
            result.wrong = result.wrong and result.index not in late
            check_precinct(decoder, result, legal, config.budget)
        cut = part.frame_cut(f)
        if cut is not None and end is not None:
            lines = [case.content(n, y, config.width)
                     for y in range(cut.lines - cut.lines % 2 + 1)]
            resized = (following.width, following.height) \
                != (config.width, config.height)
            frame[-1] = cut.last_precinct(lines, config, f, references, f == 0,
                                          resized, wrong)
            frame[-1].frame = n - empty
            frame[-1].wrong = frame[-1].wrong and frame[-1].index not in late
            # the decoder checks it against the reference it had before
            k = frame[-1].index
            decoder.references.pop(k, None)
            if k in references:
                decoder.references[k] = references[k]
            check_precinct(decoder, frame[-1], legal, config.budget)
        if case.lossless:
            check_picture(decoder, frame, lines, n)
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


# Every line of the frame's coded pairs must decode exactly. The decoder has
# committed the values of each precinct of the frame by now.
def check_picture(decoder, frame, lines, n):
    assert all(r.normal.decision.setting == 0 for r in frame)
    width = frame[0].config.width
    picture = decode_picture([decoder.references[r.index] for r in frame],
                             width)
    for y, decoded in enumerate(picture):
        for x, (got, sent) in enumerate(zip(decoded, lines[y])):
            assert got == sent, "frame %d line %d column %d: %d decoded, %d sent" \
                % (n, y, x, got, sent)


# expectation files

def record(result):
    normal = result.normal
    forced = result.forced
    config = result.config
    return [
        (result.frame << 16) | (int(result.last) << 15)
        | (int(result.missing) << 14) | (int(result.wrong) << 13)
        | (int(isinstance(result, CutPrecinct)) << 12) | result.index,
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
    if decision.intra[0] == decision.difference[0] and not result.force \
            and not result.missing:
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
            if isinstance(part.lines, list):
                out.write("frames %d to %d of %s lines\n"
                          % (first, first + part.frames - 1,
                             ", ".join(str(n) for n in part.lines)))
            elif part.lines < config.height:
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
            if isinstance(r, CutPrecinct):
                mode += "^"
            if r.missing:
                mode += "*"
            if r.wrong:
                mode += "#"
            out.write("%5d  %5d  %7d  %-5s  %6d  %3d:%6d  %3d:%6d  %12d  %6d\n"
                      % (r.frame, r.index, decision.setting, mode,
                         len(r.normal.packet), decision.intra[0],
                         decision.intra[1], decision.difference[0],
                         decision.difference[1], len(r.forced.packet),
                         margin(r)))
        out.write("\ncosts are setting:bits of each mode, ! marks a budget "
                  "error, margin is the distance in bits to the nearest "
                  "setting or mode decision\n")
        if any(isinstance(r, CutPrecinct) for r in results):
            out.write("^ marks the last precinct of a frame cut inside its "
                      "next line pair after it had started there, produced "
                      "again closed at its pair\n")
        if any(r.missing for r in results):
            out.write("* marks a precinct whose reference is dropped before "
                      "its production starts, coded intra and counted in "
                      "ref_missing\n")
        if any(r.wrong for r in results):
            out.write("# marks a precinct whose reference packet has the "
                      "wrong length, coded intra and counted in "
                      "ref_missing\n")
        if any(part.frame_lines(f) < 2 for part, f in plan):
            out.write("a frame of fewer than two lines codes nothing, and the "
                      "next frame takes its number\n")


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
