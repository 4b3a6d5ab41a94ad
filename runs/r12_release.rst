r12: release 2.0, every bar met
===============================

Run r12 signs off release 2.0 again after the two changes of run record bars-1: scan
chain 0 opens with a core clock register, and the core clock's trunk is sized down after
the tree is built. The RTL, the constraints and every other stage are those of run r11.

The record was written by ``make signoff SIGNOFF_FLAGS=--record`` on the build of commit
``65e3eeb`` (run s8-b's layout, built stage by stage from that commit's sources)::

  SIGNOFF PASS xse_top: 31 passed; not applicable: frozen, levels, record
  signoff: 14 passed, 0 failed: none

and committed in ``d1878dd``. A clean checkout of ``65e3eeb`` with an empty build folder
(build rc11, ``make signoff-build``) gave a final DEF identical to the record's (md5
``b3dcc096e94d70d7c0e633ee72bd6b87``). The release run is a clean checkout of ``d1878dd``
beside the lock with an empty build folder (build rc12)::

  SIGNOFF PASS xse_top: 32 passed; not applicable: frozen, levels
  signoff: 14 passed, 0 failed: none

It took 43 minutes, rebuilt a final DEF identical to the record's, and drew the same
mutant survivors (14, 22, 99). The sign-off command's check lines are in
``runs/r12_signoff_report.txt``. ``.ci/run`` passed in a clean clone of ``5cb8380`` with
an empty HOME in 895 s (11 steps), with the release run on the same cores.

=====================================  ==================  ==================
figure                                 r11                 r12
=====================================  ==================  ==================
setup / hold slack, sign-off (ns)      +0.063 / +0.058     +0.315 / +0.056
worst setup path                       scan_in[0] to the   LB macro read to
                                       test reset          the BIST compare
                                       synchronizer        (u_mbist)
clk insertion / skew / port mean (ns)  2.903/0.379/2.770   2.886/0.397/2.780
least root gate enable slack (ns)      1.093               0.890 (rin)
hold cells                             804, 11,119 um2     910, 12,411 um2
hold cells by stage                    20/19/460/0/305     14/15/494/0/387
hold cells not needed (0.04 ns)        33 (4.1%)           45 (4.9%)
utilization, final                     53.40%              53.46%
standard-cell area (sign-off)          1.18917 mm2         1.19290 mm2
synthesized cells                      40,937              40,937
spare groups / cells                   70 / 1,120          75 / 1,200
farthest cell from a spare group       283.1 um            293.7 um
spare clock leaves within 50 um        98 of 98, 43.5 um   105 of 105, 41.6 um
scan chain 0, lockup latches           2                   3
wire length (sign-off)                 5.911 m             5.900 m
static IR drop, full load              0.30% (3.65 mV)     0.31% (3.73 mV)
power full / idle / partial, script    38.34/1.00/19.27    37.88/0.89/18.85
power full / idle / partial, sign-off  45.45/1.10/23.18    44.99/0.99/22.77
partial share, script / sign-off       50.3% / 51.0%       49.8% / 50.6%
clock trunk tree, full / idle          0.766 / 0.730 mW    0.671 / 0.635 mW
front branch tree, full load           2.342 mW            2.102 mW
coverage, lines / branches             99.65% / 99.64%     99.65% / 99.64%
mutants, default draw                  28/30, 19/20        28/30, 19/20
=====================================  ==================  ==================

Every bar of release 2.0 is met (the README's targets table). Power is below release
1.4's at every load by both readings (1.4: 38.18/0.875/19.04 mW by the script,
45.29/0.970/22.95 mW at sign-off), so the bars of 1.5% above 1.4 at full and partial
load and 0.96 mW at idle hold with room. The spare cover took 75 groups on this
placement against 70 on r11's, by the same rule.

Branches of the power account at full load that rose by more than 5% over release 1.4
(``runs/power_account_r12.txt`` against ``runs/power_account_eco1.txt``), with the tree
census of each against release 1.4's final layout (local gates, registers, buffers,
wire):

================  =====  =====  ======  ===================================================
branch            1.4    r12    change  cause
================  =====  =====  ======  ===================================================
``u_cb_gate``     0.501  0.570  +14%    50 local gates against 42 (copies for spare
                                        leaves), 82 buffers against 66, 4 of size 16
                                        against 1; 12.6 against 11.9 mm of wire
``u_lb_gate``     0.253  0.297  +17%    10.5 against 8.6 mm of wire, 27 local gates
                                        against 24, 12 buffers of size 8 or 16 against 7
``u_rin_gate``    0.341  0.388  +14%    389 registers against 362 (the N2 frame
                                        matching), 96 buffers against 81, 18.6 against
                                        15.9 mm of wire
``u_cbuf_gate``   0.216  0.236  +9%     4.3 against 3.6 mm of wire
``u_rout_gate``   0.203  0.218  +7%     3 buffers of size 16 against none, same wire
``ring_clk``      0.076  0.082  +8%     12.1 against 10.3 mm of wire
``tap_tck``       0.021  0.027  +29%    4.0 against 3.0 mm of wire, 11 buffers of size 16
                                        against 8; the test register's registers lie
                                        further east on this placement
================  =====  =====  ======  ===================================================

The front branch's tree, 2.102 mW at full load against release 1.2's 2.07 mW (+1.5%), has
47.8 mm of wire against 46.9 mm in a rebuild of release 1.2, 311 buffers against 298 and
223 local clock gates against 215, the eight more being copies made for spare leaves.

The hold account (``runs/hold_account_r12.txt``) counts 910 hold cells, 45 of them (4.9%)
not needed on the sign-off extraction by the 0.04 ns measure. The spare-leaves report is
``runs/spare_leaves_r12.txt``. The RTL is r11's, so the mutant draws of run record
mutants-2 stand; the default draw was run again in both r12 runs with the same result.
IHP's extra DRC rules were not run on this GDS.
