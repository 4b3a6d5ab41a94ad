r06: release build of the 3180 x 2120 um outline
================================================

Build rc1 was made from a clean checkout of commit ``72e9a92`` with an empty build
folder (``make signoff-build``, then the project's checks of ``make signoff``). Its
views were committed in ``8b213ef`` and the sign-off command was run on the same build
with ``--record``, which wrote runs/signoff.csv. No layout stage ran again after the
sources moved from ``72e9a92`` to ``8b213ef``, because only the committed views, the
documents and the sign-off configuration's ``[[rebuilt]]`` entries changed.

Sign-off::

  SIGNOFF PASS xse_top: 30 passed; not applicable: frozen, levels, faults, record

The project's checks of ``make signoff`` on rc1 all passed: the clock report, the
floorplan check on the final DEF, the scan flush and its deliberate failure, the
four-state reset check and its deliberate failure, and the power at the three loads.
A report excerpt is in r06_signoff_report.txt.

==================================  ==========  ============
figure                              r05         r06 (rc1)
==================================  ==========  ============
die (um)                            3120x2080   3180x2120
utilization at the end of the flow  55.2%       52.95%
setup slack, slow (ns)              +0.176      +0.127
hold slack, fast (ns)               +0.019      +0.091
clk insertion, clock report (ns)    2.973       2.941
clk skew, clock report (ns)         0.386       0.402
port-register mean (ns)             2.764       2.770
sign-off port-register figure (ns)  3.04        2.886
static IR drop, full load           0.32%       0.32% (3.85 mV)
power, sign-off command (mW)        48.7        48.8
power, full / idle / partial        41.3 mW,    41.43 mW,
(project's script)                  6.0%, 54.8% 3.8%, 53.0%
synthesized cells                   40,628      40,844
==================================  ==========  ============

The release run followed on the same build at commit ``27ac738``, with the record
committed: ``make signoff SIGNOFF_FLAGS=--release`` gave::

  SIGNOFF PASS xse_top: 31 passed; not applicable: frozen, levels, faults
  signoff: 9 passed, 0 failed: none

IHP's extra DRC rules, which a release of over 10,000 cells leaves out, were run once
on the same GDS with a copy of the configuration that sets ``extra_rules = true`` and
``--only drc`` into a folder of their own::

  PASS  drc          3 of 3 items passed, 2623 s
  note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
  note: density was not checked

No marker was found, so nothing needed a fix. The same run on r05's GDS also passed
(2888 s).
