r08: release 1.2
================

The views and pictures of layout pw-5 were committed in ``4d02350``. Build rc4 was made
from a clean checkout of that commit with an empty build folder by ``make signoff
SIGNOFF_FLAGS=--record``; its final DEF is pw-5's. The checkout stood outside the
project's folder, so the lock check had nothing to compare there::

  SIGNOFF PASS xse_top: 29 passed; not applicable: lock, frozen, levels, faults, record
  signoff: 10 passed, 0 failed: none

The record it wrote was committed in ``229c9a4``. The release check then ran from a clean
checkout of ``e7d06a3`` beside the lock, with an empty build folder (build rc5,
24 minutes), which built every stage from synthesis again and gave a final DEF
identical to rc4's::

  SIGNOFF PASS xse_top: 31 passed; not applicable: frozen, levels, faults
  signoff: 10 passed, 0 failed: none

The lines of that sign-off run are in ``r08_signoff_report.txt``.

=====================================  ==================  ==================
figure                                 r07 (release 1.1)   r08 (release 1.2)
=====================================  ==================  ==================
power full / idle / partial, script    40.79/1.66/21.71    37.98/0.84/18.89
partial share of full, script          53.2%               49.7%
power full / idle / partial, sign-off  48.20/2.08/26.15    45.08/0.94/22.80
partial share of full, sign-off        54.3%               50.6%
root gates open at idle                0 of 17             0 of 18
hold cells                             964, 13,735 um2     971, 13,236 um2
hold cells by stage                    17/34/843/70        15/15/777/164
standard-cell area (sign-off)          1.1711 mm2          1.1678 mm2
utilization placed / final             52.32% / 53.13%     52.26% / 53.08%
setup / hold slack, sign-off (ns)      +0.236 / +0.062     +0.179 / +0.067
clk insertion / skew / port mean (ns)  2.903/0.342/2.758   2.914/0.351/2.767
least root gate enable slack (ns)      not measured        0.958
static IR drop, full load              0.33% (3.89 mV)     0.30% (3.59 mV)
wire length (sign-off)                 6.073 m             5.881 m
bench cycles, workload                 50,627              50,632
mutants caught                         28/30, 18/20        27/30, 18/20
=====================================  ==================  ==================

Release 1.2's targets against these figures: partial load 18.89 mW (at most 20.0) and
49.7% of full (at most 50%) by the project's script, 50.6% by the sign-off command (at
most 55%); idle 0.84 mW (at most 1.59) with no macro selected and no root gate open;
full load 37.98 and 45.08 mW (at most 40.79 and 48.20); setup +0.179 ns (at least
+0.10) and hold +0.067 ns (at least +0.03) in every mode and corner; 971 hold cells of
at most 1,500 and 13,236 of at most 16,000 um2, 164 of them in the ECO stage (at most
300); clock report 2.914 / 0.351 / 2.767 ns within its design targets; utilization
53.08% at the end of the flow (53.0 +/- 0.5%, so the die stays); CI 249 s (at most
360).

The hold-cell account is ``runs/hold_account_r08.txt`` and the power account
``runs/power_account_r08.txt``.

``.ci/run`` passed in a clean clone of ``e7d06a3`` with an empty HOME in 249 s, beside the
release check.

IHP's extra DRC rules, which a release of over 10,000 cells leaves out, were run once on
rc4's GDS (identical in layout to rc5's) with a copy of the configuration that sets
``extra_rules = true`` and ``--only drc`` into a folder of their own::

  PASS  drc          3 of 3 items passed, 2866 s
  note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
  note: density was not checked
