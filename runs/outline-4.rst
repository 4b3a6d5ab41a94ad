outline-4: the layout of the cut-frame redo
===========================================

The redo of a cut frame's last precinct adds a copy of the high-pass row in RB4, the
path that carries it between the vertical transform and the reference buffer, and the
transform's second production. Synthesis of its first form (63-bit words across the die,
a two-entry queue beside RB4, commit ``2db344e``) gave 42,425 cells against release 3.0's
41,028, 34,993 um2 more. Its first layout (c1), on release 3.0's die, placed at 52.81% but
did not route: detailed routing left 1,237 violations after its last round, 691 of them
in the channel between the first two pairs of the coefficient column and 512 further east
in the same band::

    [WARNING DRT-9910] 1237 violations are left after 7 rounds; this call does not close the route.

Global routing had already reported the horizontal congestion there, with the capture
registers of the coefficient buffer and the transform's read-back queue (``u_vdwt.dq``)
on the same edges. The unit picture of the placement showed why: the registers that sat
between the two ends of the copy path, the transform's copy word and its three-word
read-back queue, were pulled half way across the die, and with them a part of the
transform, while the quantizer and the coder moved away from their release 3.0 places.
The stage was stopped, since more rounds would not close a route over a channel that
full.

The copy path now carries one 9-bit value a beat each way (``c0eeb55``). The transform
sends each column's d[k-1] value from its engine and takes read-back values into its
queue, the reference buffer packs and unpacks the words beside RB4, and 26 wires cross
the die instead of about 140, each registered at its two ends only. Synthesis gave
43,915 cells, 46,599 um2 more than release 3.0. At about 1.25 mm2 of cells after the
flow, the outline was derived again: 53.0% would need a core of 6.68 mm2, so the die is
the largest 3:2 one of whole sites inside the die-area goal, 6648 sites (3191.04 x
2127.36 um, 6.789 mm2), with the columns, taps, TopMetal1 pitch and supply points
following the width (``e5073ba``).

On the new die (c2) the transform stays in the west band, and routing ends with no
violation and no antenna. The clock report missed the insertion limit and the skew
target::

    slow      3.062    2.488    0.574    3.247    2.513    2.664    2.788    2.769    419
    margin insertion               -0.062 ns  FAIL limit
    margin skew                     0.026 ns  FAIL target

Every sink over 2.95 ns was one of the TAP's ``clk`` registers near the south edge (the
crossing's synchronizer and held set). They hang under the ungated trunk through a chain
of buf_2 and buf_4 buffers that each drive one or two loads, and the held set also
behind two local clock gates. The tail step moves a late leaf up or strengthens the
buffer right above it, and it found neither here. It now walks the chain above such a
leaf, through local gates up to the trunk's buf_16, and makes the first weak buffer a
buf_8. That alone (c3) brought the latest sink to 2.980 ns, inside the limit but over the
2.95 ns design target: the held set behind the two gates had no weak buffer left above
it. A buffer that drives a single load right below a buf_16 is therefore also taken out
where no weak one is found (c4), which met insertion at 2.895 ns but took the earliest
sink down to 2.256 ns (skew 0.639 ns, over the limit), because strengthening buffers
above late leaves also made the BIST controller's registers, which share them, 0.2 ns
earlier. The step now leaves a buffer with any register below it earlier than 2.55 ns
(``370e1a2``), and c5 meets every clock target.

The same run carries one more change of the sources (``b276250``): a row of the copy
starts only with every credit back, because the reference buffer keeps a row's partial
last word in a whole-word store, which the unit bench showed losing values when RB4 was
held.

==========================  ============  ============  ============  ============  ============
figure                      c1            c2            c3            c4            c5, kept
==========================  ============  ============  ============  ============  ============
copy path                   63-bit words  serial        serial        serial        serial
die (um)                    3171.84 x     3191.04 x     3191.04 x     3191.04 x     3191.04 x
                            2114.56       2127.36       2127.36       2127.36       2127.36
utilization, final          not reached   53.22%        53.22%        not read      53.14%
router violations           1,237         0             0             0             0
clk insertion / skew /      not reached   3.062/0.574/  2.980/0.492/  2.895/0.639/  2.859/0.400/
port mean (ns)                            2.788         2.778         2.773         2.776
setup / hold, sign-off      not run       not run       not run       not run       +0.217 /
subset (ns)                                                                         +0.035
power full / idle /         not run       not run       not run       not run       40.67/0.94/
partial, script (mW)                                                                20.08
==========================  ============  ============  ============  ============  ============

On c5, ``make check-targets-final`` passes its 14 checks (spare reach 291.0 um, 74
groups), the project's clock report, spare-leaves, scan, four-state, BIST fault and power
checks pass with their failing copies, and ``signoff run --only slack,electrical`` passes
(63 and 28 items). The power script reads 40.67 mW at full load, 5.0% above release
2.0's rebuild budget of 38.75 mW, and 20.08 mW at partial load, 3.9% above 19.33 mW; idle
is 0.94 mW against 0.96 mW. The requirements' shares hold (idle 2.3%, partial 49.4%).
The tree builder's ungated tree on this placement has 92 buffers, 64 of them buf_2,
against 45 on release 3.0's, beside the redo's 544 registers and the larger die. No
change was tried for power.
