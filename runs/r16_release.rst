r16: release 3.2
================

Run r16 signs off release 3.2, whose reference input keeps a packet's own frame across
every frame start and frame end and holds a whole packet's half from the cycle after its
last word is loaded. The sources add the testbench cases refspan, refspancut, refnever,
refrestart and refempty, the due frame's probe, and the five sign-off fault patches of the
reference input drawn again on the new text.

The first layout of these sources placed the pins anew within their edge regions, and
three layouts that held them at release 3.1's positions missed the clock insertion target
(``runs/pins-1.rst``), so the pin step stayed. ``make signoff SIGNOFF_FLAGS=--record`` on
the build of ``d804fdb`` gave SIGNOFF PASS (31 checks), but the project's spare-leaves
check failed::

  spare leaves: 110 of 111 group and root-gate pairs have a leaf with two free places within 50 um, farthest 91.8 um
  signoff xse_top: 13 passed, 1 failed: spare-leaves

The tree step had placed leaf ``clk_spare_39_2_buf`` 13.3 um from group 39, and the route
step's tail trim moved all four of its registers to the net above and removed it. The
tail trim now leaves a register on each such leaf (``0960f2c``). That layout changes from
the route step on, and its views were renewed (``f599369``).

``make signoff SIGNOFF_FLAGS=--record`` on the build of ``f599369`` (final DEF md5
``d044396a795e7453a1185472edc9a75f``) took 90 minutes::

  PASS  faults       10 of 10 items passed, 1752 s
  SIGNOFF PASS xse_top: 31 passed; not applicable: frozen, levels, record
  signoff xse_top: 14 passed, 0 failed: none

The record's 19 figures were committed in ``6dd5b3d``. A clean clone of ``f599369``,
built in an empty folder (build rc17) while the record ran, reached the same final DEF.
``make signoff SIGNOFF_FLAGS=--release`` in the clean checkout of ``6dd5b3d`` beside
the lock, on that build, took 99 minutes::

  PASS  faults       10 of 10 items passed, 1791 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS xse_top: 32 passed; not applicable: frozen, levels
  signoff: 14 passed, 0 failed

It rebuilt nothing and kept the record's final DEF. ``.ci/run`` passed in a clean clone of
``6dd5b3d`` with an empty HOME in 2,238 s (15 steps), run beside the release check.

IHP's extra DRC rules passed on the GDS of the same DEF in a run of their own (862 rules,
2,797 s, ``runs/r16_extra_rules.txt``). The sign-off command's check lines are in
``runs/r16_signoff_report.txt`` and the hold account in ``runs/hold_account_r16.txt``.

=====================================  ==================  ==================
figure                                 r15 (release 3.1)   r16 (release 3.2)
=====================================  ==================  ==================
die (um)                               3191.04 x 2127.36   3191.04 x 2127.36
synthesized cells (sign-off count)     42,616              42,699
setup / hold slack, sign-off (ns)      +0.217 / +0.035     +0.315 / +0.046
clk insertion / skew / port mean (ns)  2.859/0.400/2.776   2.910/0.380/2.803
least root gate enable slack (ns)      0.916 (rin)         1.034 (rin)
hold cells                             1,079, 14,735 um2   927, 12,100 um2
hold cells not needed (0.04 ns)        51 (4.7%)           75 (8.1%)
utilization, final                     53.14%              53.18%
standard-cell area (check)             1.2472 mm2          1.2499 mm2
spare groups / cells                   71 / 1,136          77 / 1,232
farthest cell from a spare group       291.0 um            296.1 um
spare clock leaves within 50 um        94 of 94, 43.6 um   111 of 111, 41.2 um
static IR drop, full load              0.33% (3.96 mV)     0.30% (3.56 mV)
power full / idle / partial, script    40.67/0.94/20.08    40.80/0.70/19.90
power full, sign-off                   47.92               48.06
partial share, script                  49.4%               48.8%
coverage, lines / branches             99.64% / 99.58%     99.64% / 99.58%
mutants, default draw                  28/30, 18/20        28/30, 18/20
bench decision / write-back (cycles)   359 / 3247          359 / 3247
=====================================  ==================  ==================

Power by the script stays 5.3% above release 2.0's rebuild budget at full load and 2.9%
at partial load, and no change was tried for power. The spare cover takes 77 groups on
this placement against 71, and the spare-leaf check counts 111 group and root-gate pairs
against 94.

Not run in this release: the sign-off readings of power at idle and partial load (the
power account) and the mutant draws of seeds 2 and 3.
