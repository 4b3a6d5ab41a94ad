r07: release 1.1
================

Build rc2 was made from a clean checkout of commit ``d79acc5`` with an empty build
folder by ``make signoff SIGNOFF_FLAGS=--record``. The sign-off command's ``[[rebuilt]]``
check failed there on the views of release 1.0, as it must after a layout change, so
that run was stopped, the views and pictures of rc2 were committed in ``2da1ffb``, and
``make signoff SIGNOFF_FLAGS=--record`` ran again on the same build, where no layout
stage ran again::

  SIGNOFF PASS xse_top: 30 passed; not applicable: frozen, levels, faults, record
  signoff: 9 passed, 0 failed: none

The record it wrote was committed in ``bb3034a``. The release check then ran from a
clean checkout of ``bb3034a`` with an empty build folder (build rc3, 30 minutes), which
built every stage from synthesis again and gave a final DEF identical to rc2's::

  SIGNOFF PASS xse_top: 31 passed; not applicable: frozen, levels, faults
  signoff: 9 passed, 0 failed: none

The lines of that sign-off run are in r07_signoff_report.txt.

=====================================  ==================  ==================
figure                                 r06 (release 1.0)   r07 (release 1.1)
=====================================  ==================  ==================
hold cells                             4,458, 47,878 um2   964, 13,735 um2
hold cells by stage                    29/1908/973/1548    17/34/843/70
die (um)                               3180 x 2120         3157.44 x 2104.96
utilization placed / final             51.58% / 52.95%     52.32% / 53.13%
standard-cell area (sign-off)          1.2097 mm2          1.1711 mm2
setup / hold slack, sign-off (ns)      +0.127 / +0.091     +0.236 / +0.062
clk insertion / skew / port mean (ns)  2.941/0.402/2.770   2.903/0.342/2.758
static IR drop, full load              0.32% (3.85 mV)     0.33% (3.89 mV)
power, sign-off command (mW)           48.79               48.20
power full / idle / partial (mW)       41.43/1.59/21.97    40.79/1.66/21.71
hold cells' own power, full load       0.360 mW            0.142 mW
wire length (sign-off)                 6.337 m             6.073 m
=====================================  ==================  ==================

Release 1.1's targets against these figures: hold cells 964 of at most 1,500 and
13,735 of at most 16,000 um2, 70 of them in the ECO stage (at most 300); setup +0.236 ns
(at least +0.10) and hold +0.062 ns (at least +0.03) in every mode and corner; clock
report within its design targets; full load 40.79 mW against 41.21 mW (release 1.0's
41.43 mW less the 0.218 mW its removed hold cells drew); partial load 21.71 mW
(release 1.0 21.97 mW) and 53.2% of full (at most 54.5%). Idle power is 1.66 mW against
release 1.0's 1.59 mW and misses its target; it stays in tb/pending.

The hold-cell account of rc2 is runs/hold_account_r07.txt.

IHP's extra DRC rules, which a release of over 10,000 cells leaves out, were run once on
rc2's GDS (identical in layout to rc3's) with a copy of the configuration that sets
``extra_rules = true`` and ``--only drc`` into a folder of their own::

  PASS  drc          3 of 3 items passed, 3275 s
  note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
  note: density was not checked
