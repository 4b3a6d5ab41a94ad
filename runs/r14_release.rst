r14: release 3.0
================

Run r14 signs off release 3.0, a layout rebuilt from the RTL. The sources are release
2.1's with its patches to the specification, model and bench applied, ECO 3's M2 in the
reference input, and the reference input's mends of release 3.0: a packet's frame follows
the port transfer of its ``rin_tuser`` word, a packet is late at or below the last start
of its buffer half, and a one-word packet of precinct 0 holds its half. The outline is
the one of run record outline-3 and the root pad search the one of run record
clock-root-1. The ECO stages are out of the build.

The layout is build r3a of run record clock-root-1, made stage by stage in the main
checkout from the sources of ``13072fa``. The first ``make signoff
SIGNOFF_FLAGS=--record`` on it was stopped by the kernel's out-of-memory killer in the
sign-off command's faults check, where nine benches with a planted fault are compiled
at once (about 3.6 GB each) and the extra-rules DRC ran beside them. The project's checks
of that make passed. The sign-off command then ran alone::

  SIGNOFF PASS xse_top: 31 passed; not applicable: frozen, levels, record

and its record was committed in ``5ad7050``. A clean checkout of ``2ed64f0`` (the same
sources) with an empty build folder rebuilt a final DEF identical to the record's (md5
``1559911b44be4dd59d309fe1ab528034``). The release run, ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of ``5ad7050`` beside the lock with an empty
build folder (build rc15), rebuilt the same final DEF and took 84 minutes::

  SIGNOFF PASS xse_top: 32 passed; not applicable: frozen, levels
  signoff: 14 passed, 0 failed

The sign-off command's check lines of both runs are in ``runs/r14_signoff_report.txt``, and the faults check
passed 9 of 9. ``.ci/run`` passed in a clean clone of ``13072fa`` with an empty HOME in
1342 s (12 steps).

=====================================  ==================  ==================
figure                                 r13 (release 2.1)   r14 (release 3.0)
=====================================  ==================  ==================
die (um)                               3157.44 x 2104.96   3171.84 x 2114.56
setup / hold slack, sign-off (ns)      +0.315 / +0.056     +0.257 / +0.049
clk insertion / skew / port mean (ns)  2.886/0.397/2.780   2.907/0.390/2.766
least root gate enable slack (ns)      0.890 (rin)         0.872 (rin)
hold cells                             910, 12,411 um2     911, 11,273 um2
hold cells not needed (0.04 ns)        45 (4.9%)           51 (5.6%)
utilization, final                     53.46%              52.99%
standard-cell area (check)             1.1929 mm2          1.1970 mm2
spare groups / cells                   75 / 1,200          72 / 1,152
farthest cell from a spare group       293.7 um            283.5 um
spare clock leaves within 50 um        105 of 105, 41.6    94 of 94, 42.2 um
static IR drop, full load              0.31% (3.73 mV)     0.29% (3.53 mV)
power full / idle / partial, script    37.88/0.89/18.85    38.86/0.64/19.19
power full / idle / partial, sign-off  44.99/0.99/22.77    45.90/0.74/23.07
partial share, script / sign-off       49.8% / 50.6%       49.4% / 50.3%
coverage, lines / branches             99.65% / 99.64%     99.65% / 99.64%
mutants, default draw                  28/30, 19/20        28/30, 19/20
=====================================  ==================  ==================

Power at full load by the power script, 38.86 mW, is 0.3% above release 2.0's budget
for a rebuild (1.5% above release 1.4's 38.18 mW). The power account
(``runs/power_account_r14.txt``) puts the rise over release 2.0 in the quantizer's
logic (2.629 against 2.315 mW), the coefficient buffer's (1.284 against 0.982 mW) and
the front and quantizer clock branches (2.409 and 3.718 against 2.102 and 3.374 mW), at
the same activity, while the trunk fell from 0.671 to 0.433 mW. No change was tried
for it. The hold account is ``runs/hold_account_r14.txt``.

Not run in this release: IHP's extra DRC rules on the GDS (the run was stopped to give
the faults check its memory, see above, and was not started again).
