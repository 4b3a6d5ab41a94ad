Release history
===============

Cuamba-XSE was released ten times as the hardened block ``xse_top`` in IHP SG13G2.
Each release is a commit of this repository, signed off by a release run. The run
builds the layout from a clean checkout with an empty build folder and writes the
sign-off record with ``make signoff SIGNOFF_FLAGS=--record``. A second build from the
commit that holds the record must reach an identical final DEF and pass with
``SIGNOFF_FLAGS=--release``, which compares the record. The project's checks of ``make
signoff`` must pass beside SIGNOFF PASS.

=======  ===========  ===========  ========  ===========================================
release  commit       release run  builds    content
=======  ===========  ===========  ========  ===========================================
3.2      ``6dd5b3d``  r16          rc17      reference packets keep their own frame
3.1      ``c5807b3``  r15          rc16      cut frames closed at their last complete pair
3.0      ``5ad7050``  r14          rc15      rebuilt base with the reference-input mends
2.1      ``640f88c``  r13          rc13      ECO 2 in metal only on release 2.0, no change
2.0      ``f74c6e0``  r12          rc12      rebuilt base with E1, E2, N2 and spare groups
1.4      ``8e413fe``  r10          rc8, rc9  ECO 1 (E1 and E2) on release 1.3's database
1.3      ``9ba4f27``  r09          rc6, rc7  verification, reference cleared at its use
1.2      ``2f86f8f``  r08          rc4, rc5  idle and partial-load power
1.1      ``7a8553f``  r07          rc2, rc3  hold repair, smaller die
1.0      ``621189e``  r06          rc1       first release
=======  ===========  ===========  ========  ===========================================

Power is given in two readings of the same activity at the typical corner, by the
project's power script and by the sign-off command. The sign-off command reads more at
each load, and at full load the difference lies in the scan flip-flops' clock-pin
power (integration notes, section Power at the three loads). Setup slack is the
sign-off command's worst at the slow corner and hold slack its worst over all modes
and corners. Clock figures are the clock report's at the slow corner, and hold cells
are counted by the hold account.

Release 3.2
-----------

Release 3.2 mends two defects of the reference input. A packet now keeps the frame of
its ``rin_tuser`` word across any number of frame starts and across the end of the frame
in progress: each queued word and the packet being read carry whether their frame is
the due frame, the ended frame whose starts the vertical transform still shows, and a
packet of any other ended frame is dropped at once (specification, section Reference
refill rule). Before, a packet opened two frame starts back, or one of the ended frame
read after the frame in progress had ended, was judged against another frame's starts
and could become that frame's reference. A whole packet now holds its buffer half from
the cycle after its last word is loaded, so a restart right behind it no longer takes
the half (case refearly leaves the listed misses). The testbench gained cases refspan,
refspancut, refnever, refrestart and refempty, and a probe of the due frame's premise
runs beside every bench run in CI. The layout is a new run from the same floorplan
script; the clock's tail step now keeps a register on each leaf that the tree step
placed beside a spare group.
The first record run's layout left spare group 39 without
a leaf with room of the coder's branch within 50 um, because the route step had moved
that leaf's four registers up a level and removed it. The pins keep release 3.1's edge
regions but are placed anew, so 211 of the 280 signal pins moved (``runs/pins-1.rst``).
The figures below are from release run r16 (``runs/r16_release.rst``): its record on the
build of ``f599369`` (SIGNOFF PASS, 31 checks, 14 of 14 project checks, committed in
``6dd5b3d``) and the release check from a clean checkout of ``6dd5b3d`` (build rc17), which
rebuilt the same final DEF and gave SIGNOFF PASS (32 checks, the record compared) and 14
of 14 project checks.

=========================================  ===========================  ============
figure                                     release 3.2                  run
=========================================  ===========================  ============
setup / hold slack                         +0.315 / +0.046 ns           r16
clk insertion / skew / port register mean  2.910 / 0.380 / 2.803 ns     r16
least root gate enable slack               1.034 ns (reference input)   r16
hold cells                                 927, 12,100 um2              r16
utilization, final                         53.18%                       r16
static IR drop at full load                0.30% (3.56 mV)              r16
power full / idle / partial, script        40.80 / 0.70 / 19.90 mW      r16
power full, sign-off                       48.06 mW                     r16
lines / branches covered                   99.64% / 99.58%              r16
mutants, default draw                      28/30, 18/20                 r16
=========================================  ===========================  ============

Open
~~~~

- Power by the script is above release 2.0's rebuild budget at full load (5.3%) and at
  partial load (2.9%), with the requirements' idle and partial-load shares met. The
  sign-off readings at idle and partial load were not run.
- ``vid_tready`` can stay low for up to about 6,400 cycles after a cut inside a line
  pair, and no run bounds that figure.
- The pins are placed anew on every layout, so a chip top must route to the block
  again. Held at release 3.1's positions they took the clock insertion over its target.

Release 3.1
-----------

Release 3.1 closes a frame cut inside a line pair at its last complete pair, as the
interface specification (section Video input) requires. A middle precinct's coding waits
until its next odd line has ended, and a cut inside that pair makes the vertical transform
produce the precinct a second time, closed at its pair, from a copy of the high-pass row
d[k-1] that every middle production keeps in free words of RB4 over a serial path to the
reference buffer. The odd line is rebuilt from d[k] where the cut line has replaced it,
and the EOC always ends the last precinct's packet. The change had the design review of
rows P-R1 to P-S6. Its first layout, with 63-bit words across the die, did not route,
and the serial path did (``runs/outline-4.rst``). The outline is 3191.04 x 2127.36 um, the
largest 3:2 die of whole sites inside the die-area goal, and the clock's tail step now
strengthens a weak chain above a late leaf where it can move nowhere. The histogram clear
after a decision waits under halt, and the unit benches run in CI. The figures below are
from release run r15 (``runs/r15_release.rst``): its record on the build of ``7fee69f``
(committed in ``c5807b3``, with the static drop check passed again after its supply
points were corrected) and the release check from a clean checkout of ``c5807b3`` (build
rc16), which rebuilt the same final DEF and gave SIGNOFF PASS (32 checks, the record
compared) and 14 of 14 project checks.

=========================================  ===========================  ============
figure                                     release 3.1                  run
=========================================  ===========================  ============
setup / hold slack                         +0.217 / +0.035 ns           r15
clk insertion / skew / port register mean  2.859 / 0.400 / 2.776 ns     r15
least root gate enable slack               0.916 ns (reference input)   r15
hold cells                                 1,079, 14,735 um2            r15
utilization, final                         53.14%                       r15
static IR drop at full load                0.33% (3.96 mV)              r15
power full / idle / partial, script        40.67 / 0.94 / 20.08 mW      r15
power full, sign-off                       47.92 mW                     r15
lines / branches covered                   99.64% / 99.58%              r15
mutants, default draw                      28/30, 18/20                 r15
=========================================  ===========================  ============

Open
~~~~

- Power by the script is above release 2.0's rebuild budget at full load (5.0%) and at
  partial load (3.9%), with the requirements' idle and partial-load shares met. The sign-off
  readings at idle and partial load were not run.
- ``vid_tready`` can stay low for up to about 6,400 cycles after a cut inside a line
  pair, and no run bounds that figure.
- A reference packet right behind a whole reference of the same buffer half is written
  before that reference is marked as held and overwrites it (listed miss, case
  refearly).
- IHP's extra DRC rules were not run on this release's GDS.

Release 3.0
-----------

Release 3.0 rebuilds the layout from the RTL as the base of the next tape-out. Five mends
of the reference input follow the interface specification (sections Reference streams and
Packets of the ended frame): a packet's frame follows the port transfer of its
``rin_tuser`` word, a packet is late once a precinct of its buffer half with the same or
a higher index has started and is then dropped at once, a one-word packet of precinct 0
holds its half until that precinct starts, the next frame's packet for the half of a cut
frame's last precinct k waits for the start of k (M2), and that start is told apart from
the next frame's by the record of starts still due rather than by the index. Each has a
sign-off fault that takes it back and fails the bench.

Release 2.1's patches to the specification, model and bench are in the sources. The
outline is 3171.84 x 2114.56 um, derived again at 53% for these sources (specification,
section Floorplan), and the spare groups are chosen after the placement's own repair, 72
groups with every cell within 283.5 um. Each round of the clock root's pad search also
tries a second pad in front of each candidate, so a weak pad that overshoots alone no
longer wins, and every clock target is met (``runs/clock-root-1.rst``). The ECO stages of
release 2.1 and of the planned release 2.2 are out of the build and CI. They run at
commit ``810c2f0`` and have not been taken forward to this database. The figures below
are from release run r14 (``runs/r14_release.rst``): its record on the build of
``13072fa`` (SIGNOFF PASS, 31 checks, committed in ``5ad7050``) and the release check from a
clean checkout of ``5ad7050`` (build rc15), which rebuilt the same final DEF and gave
SIGNOFF PASS (32 checks, the record compared) and 14 of 14 project checks.

=========================================  ===========================  ============
figure                                     release 3.0                  run
=========================================  ===========================  ============
setup / hold slack                         +0.257 / +0.049 ns           r14
clk insertion / skew / port register mean  2.907 / 0.390 / 2.766 ns     r14
least root gate enable slack               0.872 ns (reference input)   r14
hold cells                                 911, 11,273 um2              r14
utilization, final                         52.99%                       r14
power full / idle / partial, script        38.86 / 0.64 / 19.19 mW      r14
power full / idle / partial, sign-off      45.90 / 0.74 / 23.07 mW      r14
lines / branches covered                   99.65% / 99.64%              r14
mutants, default draw                      28/30, 19/20                 r14
=========================================  ===========================  ============

Open
~~~~

- A frame cut inside a line pair is still not closed at its last complete pair (listed
  misses, cases cut and cutclose).
- A reference packet right behind a whole reference of the same buffer half is written
  before that reference is marked as held and overwrites it (listed miss, case
  refearly).
- Power at full load by the power script, 38.86 mW, is 0.3% above the budget of a
  rebuild that release 2.0 had, 1.5% above release 1.4 (38.75 mW). The sign-off
  reading (45.90 against 45.97 mW) and partial load by both readings (19.19 against
  19.33 mW, 23.07 against 23.29 mW) are within it. The power account puts the rise
  over release 2.0 in the quantizer and coefficient-buffer logic and in the front and
  quantizer clock branches, about 1 mW at the same activity.

Release 2.1
-----------

Release 2.1 is release 2.0's database with ECO 2 in metal only, signed off as
``xse_top_eco2`` beside ``xse_top``. ECO 2 was planned to fix a third coding of a
precinct cut 2 cycles after the fourth luma beat of its next line. The block has no
such defect, and the listed miss came from the model's record of the closed coding
(``runs/eco-2.rst``). The interface specification now states the coding for every cut 1
to 5 cycles after that beat at each write-slot position, with the half free and busy,
the wide run sweeps all 40 cases, and mutants 94 and 108 have tests. These changes are
patches in ``eco/`` to a copy of release 2.0's sources, which the lock holds. The ECO
stages found no cone to change, so the final DEF is release 2.0's with a comment line,
and a rehearsal with a test change showed them making a metal-only fix with the spares.

Release run r13 (``runs/r13_release.rst``) wrote the ECO's record with ``make
eco2-signoff SIGNOFF_FLAGS=--record`` on release 2.0's build (SIGNOFF PASS, 32 checks,
record committed in ``640f88c``). ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of ``640f88c`` (build rc13) rebuilt release 2.0's final DEF and gave SIGNOFF
PASS for ``xse_top`` (32 checks) and ``xse_top_eco2`` (33 checks) with 33 of 33 project
checks. IHP's extra rules passed on both GDS, each in a run of its own. Every figure
equals release 2.0's (setup +0.315 ns, hold +0.056 ns, power 37.88 / 0.89 / 18.85 mW
by the script and 44.99 / 0.985 / 22.77 mW by sign-off, 910 hold cells, 53.46%).

Open
~~~~

- A reference packet of the next frame is lost when the buffer half of the cut frame's
  last precinct is held past the cut and the packet ends before that precinct starts
  (listed miss, case cutheld). It is in release 2.0 as well.
- A frame cut inside a line pair is still not closed at its last complete pair.

Release 2.0
-----------

Release 2.0 takes ECO 1 of release 1.4 into the sources and rebuilds the layout from
the RTL as the base of the next tape-out. E1 and E2 are the block's own rules, and a
reference packet belongs to the frame whose ``rin_tuser`` opened it (N2, interface
specification, section Reference streams). The tests of that rule found a second
defect, a late last packet holding ``rin_tready`` low for the next frame, fixed with
it. The layout carries 75 spare groups of 16 cells, every standard cell within 294 um
of one, and a clock leaf with two free places within 50 um of each group for each root
gate around it (105 of 105 pairs). Hold repair at global route takes the port paths
first and only the ends that miss.

Run r11, the first release run, missed two bars: setup slack (+0.063 ns, at the head of
scan chain 0, where the scan input crossed into the test clock) and idle power (1.00 mW,
the tree builder's drive on the clock trunk). Chain 0 now opens with a core clock
register, and the trunk's buffers are sized down to the least drive that keeps their
timing (``runs/bars-1.rst``). Release run r12 (``runs/r12_release.rst``) gave SIGNOFF
PASS with ``--record`` on the build of ``65e3eeb`` (31 checks, record committed in
``d1878dd``) and with ``--release`` from a clean checkout of ``d1878dd`` (build rc12,
32 checks), with 14 of 14 project checks and the same final DEF (md5
``b3dcc096e94d70d7c0e633ee72bd6b87``). IHP's extra rules passed on its GDS in a run of
their own, made during release 2.1.

=========================================  ===========================  ============
figure                                     release 2.0                  run
=========================================  ===========================  ============
setup / hold slack                         +0.315 / +0.056 ns           r12
clk insertion / skew / port register mean  2.886 / 0.397 / 2.780 ns     r12
least root gate enable slack               0.890 ns (reference input)   r12
hold cells                                 910, 12,411 um2              r12
utilization, final                         53.46%                       r12
power full / idle / partial, script        37.88 / 0.89 / 18.85 mW      r12
power full / idle / partial, sign-off      44.99 / 0.99 / 22.77 mW      r12
lines / branches covered                   99.65% / 99.64%              r12
mutants, default draw                      28/30, 19/20                 r12
=========================================  ===========================  ============

Open
~~~~

- A frame cut inside a line pair is still not closed at its last complete pair
  (listed miss, case cut). A cut 2 cycles after the fourth luma beat was listed as a
  third coding (case cutwin), which release 2.1 found to be a defect of the model's
  record, not of the block.
- A one-precinct frame whose only precinct starts after the next ``vid_tuser`` is
  counted to the new frame.
- The plan's 30 spare groups cannot cover the die within 300 um; the cover takes 75.
- Mutants 94 and 108 of seeds 3 and 2 had no test.

Release 1.4
-----------

Release 1.4 is release 1.3's database with ECO 1, which makes two functional changes.
Release 1.3's RTL, testbench, model, cases and design description stay frozen, and its
flow still builds the same final DEF (md5 ``62aab65cabb3dcb88539651f983d8b3f``).

- E1. A frame cut inside a line pair ends with one EOC, appended to the last started
  precinct or sent after it as a one-word bitstream packet no later than the later of
  C + 15 and F + 13 cycles (interface specification, sections Video input and
  Bitstream).
- E2. A reference packet of the wrong length holds its buffer half, marked unusable,
  until its precinct's production start or the next frame start. It costs its own
  precinct only, and the packet of the precinct after next is no longer lost
  (interface specification, section Reference streams, Wrong-length packets).

The RTL and test changes are patches to a copy of the frozen sources, synthesized
with the frozen script. A scripted ECO took the 58 changed cones into release 1.3's
final database with the other cells locked, routed the changed nets again and
repaired timing on the extracted wires (``runs/eco-1.rst``). It added 306 cells,
removed 76, resized 17 and moved 5, and routed 745 nets again, with no clock gate added
and no clock pin moved. The ECO was signed off by a configuration of its own
(``xse_top_eco1``) with release 1.3's limits, a frozen comparison with release 1.3's
final DEF and two deliberate faults that each take one RTL change back. The hand-off
views come from the ECO database. New tests cut frames at each cut position and send
short, long and late reference packets with ``ref_missing`` compared exactly, and the
frozen RTL fails five of the runs.

Release run r10 (``runs/r10_release.rst``) made build rc8 from a clean checkout of
``99855ac`` with ``make signoff ECO1_SIGNOFF_FLAGS=--record``. It gave SIGNOFF PASS for
``xse_top`` (30 checks) and for ``xse_top_eco1`` (32 checks) and 24 of 24 project checks,
12 on each database. The ECO's record was committed in ``19bc3f3``. Build rc9, from a
clean checkout of ``336a8af`` with ``--release``, built both databases again to identical
final DEFs (ECO md5 ``d35dca528de84b5603697df898c3063d``) and gave SIGNOFF PASS with 30
and 33 checks and 24 of 24 project checks. Release 1.3's configuration counts 30 checks
where r09 had 31, because its views comparison moved to the ECO's configuration. CI
passed in a clean clone of ``a909276`` with an empty HOME in 858 s.

Release 1.4 is still buildable from its own commit ``8e413fe``. There, ``make signoff``
builds release 1.3's layout, builds the ECO on its final database and signs off both.
Later commits removed the ECO's stages, patches and configuration from the build.

=========================================  ===========================  ============
figure                                     release 1.4                  run
=========================================  ===========================  ============
setup / hold slack                         +0.240 / +0.069 ns           r10
clk insertion / skew / port register mean  2.890 / 0.346 / 2.777 ns     r10
least root gate enable slack               0.881 ns (reference input)   r10
hold cells                                 1,058, 14,152 um2            r10
utilization, final                         53.21%                       r10
power full / idle / partial, script        38.18 / 0.875 / 19.04 mW     r10
power full / idle / partial, sign-off      45.29 / 0.970 / 22.95 mW     r10
lines / branches covered                   99.65% / 99.63%              r10
mutants, default draw                      28/30, 19/20                 r10
=========================================  ===========================  ============

Open
~~~~

- A frame cut inside a line pair is still not closed at its last complete pair
  (interface specification, section Video input), since the frozen memory plan cannot
  produce the pair again after the cut. The frames of case cut stay a listed miss.
- A held-back last precinct that starts after the next frame has begun makes the
  reference input drop the next frame's packet of the same index as late, which the
  interface specification (section Reference streams) makes complete. It is in release
  1.3 as well and is a second listed miss (case cutthen).
- Power stays above release 1.2's by release 1.3's clock network. The ECO adds 0.08%.
- Mutants 14, 22 and 98 of the default draw survive (``runs/mutants-eco1.rst``). No run
  has both buffer halves owing an EOC at once, and the tests keep their cuts outside
  the window of 2 to 4 cycles after the fourth luma beat that starts a precinct, where
  either coding can occur. The one-word EOC packet is offered at its bound in each cut test.
- The ECO's logic sits on port paths. At the slow corner the reference interface's
  setup margin fell from +1.027 to +0.553 ns and its clock-to-out margin from +1.371
  to +0.868 ns, and the bitstream interface's setup margin from +1.514 to +0.531 ns.
  All stay inside their budgets (integration notes, section Port budgets).
- About half of the hold cells are not needed on the final extraction.

Release 1.3
-----------

Release 1.3 is the verification release of the block, on one RTL change. The bench
computes each precinct's coding mode and ``ref_missing`` from the port events and
compares them exactly, memory BIST is shown to flag a stuck cell in four macros on the
final netlist, and each survivor of three mutant draws and each unreached line of
release 1.2 has a test or a written answer (``runs/exact-outcomes.rst``,
``runs/bist-fault.rst``, ``runs/mutants-1.rst``, ``runs/coverage-1.rst``).

The RTL change (commit ``d4c8ceb``) came from a new test. A production start on a buffer
half now clears that half's reference. Before, in a frame of two or three precincts, a
frame sent without references was coded against the previous frame's references and
not counted. The first rebuild of the layout (run l1) read 2.954 ns of insertion and
0.767 ns of slack at the reference input's root gate enable, so the flow's ECO stage
now repairs the root gate enables to 0.85 ns, and a branch pad may take its latest
register at most 0.02 ns past the tail limit. The BIST fault check and its deliberate
failure joined the project checks (12), and CI checks that each listed miss still fails.

Release run r09 (``runs/r09_release.rst``) made build rc6 from a clean checkout of
``6aee5ae`` with ``--record``: SIGNOFF PASS (30 checks) and 12 of 12 project checks. The
record was committed in ``9f3d8db``. Build rc7, from a clean checkout of that commit with
``--release``, reached a final DEF identical to rc6's in 25 minutes and gave SIGNOFF
PASS (31 checks) and 12 of 12 project checks. The release record is commit ``a2ae3a7``,
and ``9ba4f27`` adds the CI run, which passed in a clean clone in 341 s.

=========================================  ===========================  ============
figure                                     release 1.3                  run
=========================================  ===========================  ============
setup / hold slack                         +0.263 / +0.070 ns           r09
clk insertion / skew / port register mean  2.890 / 0.350 / 2.776 ns     r09
least root gate enable slack               0.894 ns                     r09
hold cells, all / by the ECO stage         1,057 (14,145 um2) / 118     r09
utilization, placed / final                52.26% / 53.17%              r09
power full / idle / partial, script        38.15 / 0.875 / 19.03 mW     r09
power full / idle / partial, sign-off      45.25 / 0.970 / 22.94 mW     r09
lines / branches covered                   99.4% / 99.3%                r09
mutants, default draw                      29/30, 18/20                 r09
=========================================  ===========================  ============

Open
~~~~

- A frame cut inside a line pair is not closed at its last complete pair. Its last
  precinct is coded as a middle one and gets no EOC. The frames of case cut became a
  listed miss, and mutant 99 survives because of it. Release 1.4 adds the EOC.
- Power misses release 1.2's figures, which this release was not to exceed, by 0.4%
  at full load and 0.04 mW at idle. The front branch's clock tree draws 2.44 mW at full
  load against 2.07 and the trunk 0.67 against 0.62 (``runs/power_account_r09.txt``).
- Mutant survivors that no output shows are answered in ``runs/mutants-1.rst``.
- A reference packet of the wrong length leaves its buffer half free, so the packet of
  the precinct after next can be lost. Release 1.4 fixes it (E2).
- About half of the hold cells are not needed on the final extraction.

Release 1.2
-----------

Release 1.2 takes idle and partial-load power down at their causes, with one RTL change
(commit ``cdd6939``) where the power account showed clocking without work.

- The 412 registers on the ``clk`` trunk drew 1.28 mW at idle. The control unit got a
  root gate (18 in all), and each side of a crossing a gate for its handshake steps.
- The front gate now wakes on the vertical transform's start request, and the
  reference input's gate opens for a beat taken, a word that can move or a pending
  write. The ring shift register is gated while it and ``ring_sdi`` hold zeros.

Each enable keeps at least 0.8 ns of setup slack at its gate, which the clock report
now checks, and a macro is still deselected in any cycle without an access. Bench
cycle counts moved by up to ten cycles. The power check holds idle to no macro
selected and no root gate open, and its deliberate failure joined the project checks
(10). ``make power-account`` gives each load by branch, unit and memory group
(``runs/power-1.rst``).

Release run r08 (``runs/r08_release.rst``) made build rc4 from a clean checkout of
``4d02350``, which holds the views of layout pw-5. It gave SIGNOFF PASS with ``--record``
(29 checks, with no lock to compare outside the project's folder) and 10 of 10 project
checks. The record was committed in ``229c9a4``. Build rc5, from a clean checkout of
``e7d06a3`` beside the lock, reached an identical final DEF in 24 minutes and gave
SIGNOFF PASS with ``--release`` (31 checks) and 10 of 10 project checks. CI passed in
249 s. IHP's extra DRC rules passed on the release GDS in a run of their own, which
the release commit ``2f86f8f`` records.

=========================================  ===========================  ============
figure                                     release 1.2                  run
=========================================  ===========================  ============
setup / hold slack                         +0.179 / +0.067 ns           r08
clk insertion / skew / port register mean  2.914 / 0.351 / 2.767 ns     r08
least root gate enable slack               0.958 ns                     r08
hold cells, all / by the ECO stage         971 (13,236 um2) / 164       r08
utilization, placed / final                52.26% / 53.08%              r08
power full / idle / partial, script        37.98 / 0.84 / 18.89 mW      r08
power full / idle / partial, sign-off      45.08 / 0.94 / 22.80 mW      r08
lines / branches covered                   98.6% / 97.6%                r08
mutants, default draw                      27/30, 18/20                 r08
=========================================  ===========================  ============

Open
~~~~

- Partial load is 49.7% of full by the script, 0.3 points under the 50% asked for.
  Registers that load in each cycle without an enable would need RTL enables.
- Mutants 11, 19, 22, 98 and 99 survive. Mutant 22 holds the CB gate open, which the
  idle check finds on a netlist.
- About half of the remaining hold cells are not needed on the final extraction.
- The model codes the last precinct of a frame cut by a change of size as a difference
  where the block codes it intra, and the bench accepts either. Release 1.3 closes this.

Release 1.1
-----------

Release 1.1 changes the implementation of release 1.0, not its function, and the RTL
stays at ``03067ff``. Hold is repaired at
its causes, which took the hold cells from 4,458 to 964 (``runs/hold-1.rst``), and the
die was derived again at 53% for the smaller cell area, 3157.44 x 2104.96 um. The
slack bars rose from 0 to +0.10 ns for setup and +0.03 ns for hold. ``make
hold-account`` lists the hold cells of a build by stage, class and mode, and the power
script reports their power (0.360 mW at full load in r06, 0.142 mW in r07).

Release run r07 (``runs/r07_release.rst``) made build rc2 from a clean checkout of
``d79acc5``. Its first sign-off failed the views comparison against release 1.0's views,
as it must after a layout change. The views of rc2 were committed in ``2da1ffb``, and
``--record`` on that build gave SIGNOFF PASS (30 checks) and 9 of 9 project checks.
The record was committed in ``bb3034a``. Build rc3, from a clean checkout of that commit,
reached an identical final DEF in 30 minutes and gave SIGNOFF PASS with ``--release``
(31 checks) and 9 of 9 project checks. CI passed in 291 s. IHP's extra DRC rules passed
on the release GDS in a run of their own, which the release commit ``7a8553f`` records.

=========================================  ===========================  ============
figure                                     release 1.1                  run
=========================================  ===========================  ============
setup / hold slack                         +0.236 / +0.062 ns           r07
clk insertion / skew / port register mean  2.903 / 0.342 / 2.758 ns     r07
hold cells, all / by the ECO stage         964 (13,735 um2) / 70        r07
utilization, placed / final                52.32% / 53.13%              r07
power full / idle / partial, script        40.79 / 1.66 / 21.71 mW      r07
power full / idle / partial, sign-off      48.20 / 2.08 / 26.15 mW      r07
lines / branches covered                   98.6% / 97.6%                r07
mutants, default draw                      28/30, 18/20                 r07
=========================================  ===========================  ============

The sign-off readings at idle and partial load come from the power account of a build
of ``7a8553f`` with r07's power (``runs/power_account_r07.txt``).

Open
~~~~

- Idle power is 1.66 mW against release 1.0's 1.59 mW, which release 1.1 was not to
  exceed. The ring clock's tree and the trunk of ``clk`` take 0.05 and 0.03 mW more on
  the new outline. Release 1.2 closes this.
- About half of the remaining hold cells are not needed on the final extraction, 205
  of them at ring and test registers that the global-route repair padded.
- The last precinct of a frame cut by a change of size is still coded differently by
  the model and the block.
- Mutants 19 and 98 change only the cycle of ``bs_tvalid`` and ``vid_tready``, and 22 and
  97 change no output.

Release 1.0
-----------

Release 1.0 is the first signed-off release of the block, on a 3180 x 2120 um die.
Its RTL is frozen at ``03067ff``. The two changes since the first freeze at ``dc53f68``
take the coder and RB clock-gate enables from registers, since they had 0.41 and
0.89 ns of setup slack at the gate against 0.8 ns, and make array indices legal by
construction, so the equivalence proof no longer treats unknowns in the RTL as free.

Run r02 passed sign-off but missed the 3.0 ns cap on clock insertion (3.088 ns) and
the 55% bar on partial load (55.5%). Run r03 failed on one pin at 300.5 fF, so repair
on global routes took a 10% margin on load and slew, and run r05 passed all checks at
3120 x 2080 um. The 3:2 outline at 53% then became a die-area goal, and on it root
gates at the clock root took partial load from 54.8% (r05) to 53.0% of full.

Release run r06 (``runs/r06_release.rst``) made build rc1 from a clean checkout of
``72e9a92``, whose views were committed in ``8b213ef``. On that build ``--record`` gave
SIGNOFF PASS (30 checks), and ``--release`` at ``27ac738`` gave SIGNOFF PASS (31 checks)
with 9 of 9 project checks. No layout stage ran again between those commits, because
the sources of the layout did not change. IHP's extra DRC rules passed on the release
GDS in a run of their own, which the release commit ``621189e`` records.

=========================================  ===========================  ============
figure                                     release 1.0                  run
=========================================  ===========================  ============
setup / hold slack                         +0.127 / +0.091 ns           r06
clk insertion / skew / port register mean  2.941 / 0.402 / 2.770 ns     r06
hold cells                                 4,458, 47,878 um2            r06
utilization, placed / final                51.58% / 52.95%              r06
power full / idle / partial, script        41.43 / 1.59 / 21.97 mW      r06
power at full load, sign-off               48.79 mW                     r06
lines / branches covered                   98.6% / 97.6%                r06
mutants, default draw                      28/30, 18/20                 r06
=========================================  ===========================  ============

The hold account of the release 1.0 build, made later, found 3,542 of the hold cells
not needed. The sign-off command did not read idle and partial load.

Open
~~~~

- The model codes the last precinct of a frame cut by a change of size as a difference,
  where the block codes it intra, and the bench accepts either (specification, section
  Open points).
- Mutants 19 and 98 change only the cycle of ``bs_tvalid`` and ``vid_tready``, and 22 and
  97 change no output.
