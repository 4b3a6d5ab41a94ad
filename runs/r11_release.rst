r11: release 2.0
================

Release 2.0 builds ``xse_top`` again from the RTL, with E1 and E2 of ECO 1 and the
reference input's frame matching (N2) in the sources, 70 spare groups and the hold repair
of run record hold-2. The layouts that led to it are in run records spares-1 and hold-2.

The record was written by ``make signoff SIGNOFF_FLAGS=--record`` on the build of commit
``d8c4417`` in the main checkout, whose layout had been built stage by stage from that
commit's sources::

  SIGNOFF PASS xse_top: 31 passed; not applicable: frozen, levels, record
  signoff: 14 passed, 0 failed: none

and committed in ``2f1f8bf``. Build rc10 is a clean checkout of ``d8c4417`` beside the
lock with an empty build folder; ``make signoff-build`` there gave a final DEF identical
to the record's (md5 ``7b2f845c62f9ae7033c4bce32d02d80e``). The checkout was then moved
forward to ``2f1f8bf``, which changes ``runs/`` only, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there::

  SIGNOFF PASS xse_top: 32 passed; not applicable: frozen, levels
  signoff: 14 passed, 0 failed: none

``.ci/run`` passed in a clean clone of ``2f1f8bf`` with an empty HOME in 967 s (11 steps),
with the release run on the same cores.

=====================================  ==================  ==================
figure                                 r10 (release 1.4)   r11 (release 2.0)
=====================================  ==================  ==================
setup / hold slack, sign-off (ns)      +0.240 / +0.069     +0.063 / +0.058
clk insertion / skew / port mean (ns)  2.890/0.346/2.777   2.903/0.379/2.770
least root gate enable slack (ns)      0.881               1.093
hold cells                             1,058, 14,152 um2   804, 11,119 um2
hold cells by stage                    8/21/910/0/118 +1   20/19/460/0/305
hold cells not needed (0.04 ns)        311                 33
utilization, final                     53.21%              53.40%
standard-cell area (sign-off)          1.17667 mm2         1.18917 mm2
synthesized cells                      40,796              40,937
spare groups / cells                   \-                  70 / 1,120
farthest cell from a spare group       \-                  283.1 um
spare clock leaves within 50 um        \-                  98 of 98, 43.5 um
wire length (sign-off)                 6.113 m             5.911 m
static IR drop, full load              0.31% (3.67 mV)     0.30% (3.65 mV)
power full / idle / partial, script    38.18/0.875/19.04   38.34/1.00/19.27
power full / idle / partial, sign-off  45.29/0.970/22.95   45.45/1.10/23.18
partial share, script / sign-off       49.9% / 50.7%       50.3% / 51.0%
front branch tree, full load           2.444 mW            2.342 mW
clock trunk tree, idle                 0.631 mW            0.730 mW
coverage, lines / branches             99.65% / 99.63%     99.65% / 99.64%
mutants, default draw                  28/30, 19/20        28/30, 19/20
=====================================  ==================  ==================

Two bars of release 2.0 are missed. The worst setup slack, +0.063 ns at the slow corner in
the functional and BIST modes, is the path from ``scan_in[0]`` (input budget 3.3 ns from
its reference register's clock, 3.04 ns) to ``u_tap_rst_sync.meta/SCD``, the head of
scan chain 0, under the 8 ns maximum delay of the crossing into the test clock; 1.24 ns
of it runs through a chain of repair buffers from the pin. The flow's own repair read the
design at +0.29 ns, so it does not weigh that arc as sign-off does. Idle power is
1.00 mW by the script against 0.96 mW: the clk trunk's tree, from the clock pin to the 18
root gates and the trunk's own registers, carries 11.3 mm of wire against 7.9 mm in
release 1.4 and draws 0.730 against 0.631 mW, and the ring and test clock trees draw
0.098 and 0.027 against 0.076 and 0.021 mW. Both were measured on this layout only, with
no change tried, and stay in ``tb/pending``.

Branches of the power account that rose by more than 5% over release 1.4 at some load
(``runs/power_account_r11.txt`` against ``runs/power_account_eco1.txt``): the trunk
(+13%, its wire as above), the reference buffer branch (``u_rb_gate``, +21% at full load:
88 tree buffers and 20.6 mm of tree wire against 63 and 13.1 mm, four of its local gates
copied for spare leaves), the coefficient buffer branch (``u_cbuf_gate``, +9%: 4.7 against
3.6 mm of tree wire), and the ring and test clock trees (+20% and +27%, not analysed). The
front branch's tree, 2.342 mW at full load against release 1.2's 2.07 mW, has the wire of
a rebuild of release 1.2 (47.1 against 46.9 mm) and 37 more buffers, with 8 more local
clock gates, copies made for the spare leaves.

The hold account (``runs/hold_account_r11.txt``) counts 804 hold cells, 33 of them (4.1%)
not needed on the sign-off extraction by the 0.04 ns measure. The spare-leaves report is
``runs/spare_leaves_r11.txt``. Mutant draws are in run record mutants-2. IHP's extra DRC
rules were not run on this GDS.
