r15: release 3.1
================

Run r15 signs off release 3.1, in which a frame cut inside a line pair is closed at its
last complete pair. The sources add the coding hold and the second production of the
last precinct with its copy of d[k-1] in RB4 (serial copy path), the EOC always in the
last precinct's packet, the histogram clear paused under halt, the outline of run record
outline-4 and the clock tail step that strengthens a weak chain above a late leaf.

The layout is c5 of run record outline-4, made stage by stage from the sources of
``370e1a2`` and unchanged by the later commits up to ``7fee69f``, which add documents,
views and run records. ``make signoff SIGNOFF_FLAGS=--record`` on that build in the
main checkout ran the sign-off command with 30 passing checks and failed the static drop
check::

  ERROR ir           0 of 2 items passed, 2684 s
          error drop/VDD: power.sources: ['TopMetal2', 548.09, 2113.8] lies on no wire of VDD
  SIGNOFF FAIL xse_top (not signed off): 30 passed; failed: ir; not applicable: frozen, levels, record

The north supply points had been put at the die's top less 13.56 um, as on the old die,
where that lay on the taps. The taps end at the core's top, 2113.02 um, so the points
moved to 2112.34 um (``37d735d``), and ``signoff run --only ir`` on the same build
passed (VDD 0.30%, 3.62 mV; VSS 0.33%, 3.96 mV). The faults check passed 10 of 10: its
ten benches with a planted fault compiled at once took the machine to its memory limit,
and a swap file of 24 GB was added while it ran. The record's 19 figures were committed
in ``c5807b3``. The project's checks of that make passed except the sign-off command
step (13 of 14).

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
``c5807b3`` beside the lock (build rc16), took 80 minutes. Its layout had been built in
an empty build folder from a clean clone of the same sources (``9d493f8``) before the
record commit, which changes ``runs/signoff.csv`` only, was pulled. It rebuilt the
record's final DEF (md5 ``e6f6361ba2bc726447d22e919a93a15a``)::

  PASS  faults       10 of 10 items passed, 1491 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS xse_top: 32 passed; not applicable: frozen, levels
  signoff: 14 passed, 0 failed

The sign-off command's check lines of both runs are in ``runs/r15_signoff_report.txt``.
``.ci/run`` passed in a clean clone of ``c5807b3`` with an empty HOME in 1,639 s (13
steps, 1,477 s of them in the sign-off command's bench, coverage and mutants).

=====================================  ==================  ==================
figure                                 r14 (release 3.0)   r15 (release 3.1)
=====================================  ==================  ==================
die (um)                               3171.84 x 2114.56   3191.04 x 2127.36
synthesized cells (sign-off count)     41,012              42,616
setup / hold slack, sign-off (ns)      +0.257 / +0.049     +0.217 / +0.035
clk insertion / skew / port mean (ns)  2.907/0.390/2.766   2.859/0.400/2.776
least root gate enable slack (ns)      0.872 (rin)         0.916 (rin)
hold cells                             911, 11,273 um2     1,079, 14,735 um2
hold cells not needed (0.04 ns)        51 (5.6%)           51 (4.7%)
utilization, final                     52.99%              53.14%
standard-cell area (check)             1.1970 mm2          1.2472 mm2
spare groups / cells                   72 / 1,152          71 / 1,136
farthest cell from a spare group       283.5 um            291.0 um
spare clock leaves within 50 um        94 of 94, 42.2 um   94 of 94, 43.6 um
static IR drop, full load              0.29% (3.53 mV)     0.33% (3.96 mV)
power full / idle / partial, script    38.86/0.64/19.19    40.67/0.94/20.08
power full, sign-off                   45.90               47.92
partial share, script                  49.4%               49.4%
coverage, lines / branches             99.65% / 99.64%     99.64% / 99.58%
mutants, default draw                  28/30, 19/20        28/30, 18/20
bench decision / write-back (cycles)   296 / 3187          359 / 3247
=====================================  ==================  ==================

The decision and write-back figures are upper bounds that the workload run takes from the
first bitstream beat of a precinct, which the coding hold now delays by up to about 60
cycles at the 1080p60 line timing. Power by the script is 5.0% above release 2.0's
rebuild budget at full load and 3.9% at partial load. The redo adds 544 registers and the
copy path's logic, the die is 1.2% larger, and the tree builder's ungated tree on this
placement has 92 buffers, 64 of them buf_2, against 45 on release 3.0's. No change was
tried for power. The hold account is ``runs/hold_account_r15.txt``.

Not run in this release: the sign-off readings of power at idle and partial load (the
power account), IHP's extra DRC rules on the GDS, and the mutant draws of seeds 2 and 3.
