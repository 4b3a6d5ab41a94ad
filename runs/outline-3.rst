outline-3: the outline at 53% for the new reference input
==========================================================

The sources of the next full rebuild, with M2 in the reference input, ended at 53.52%
utilization on the 3157.44 x 2104.96 um die, above the floorplan check's bound of 53.5%
at the end of the flow. Their 1.197 mm2 of standard cells and 2.294 mm2 of macros need a
core of 6.59 mm2 at 53.0%. The die was derived again from that: 6608 sites wide (3171.84 x
2114.56 um, 6.707 mm2, inside the locked goal of 6.58 to 6.79 mm2), 554 rows set above the
10.08 um inset and 553 placed. One site less in width costs a row and leaves 53.09%. The
free width grew from 783.84 to 798.24 um, and the west band, the corridor, the channel and
the east strip were each scaled by that ratio, which puts the columns at 247.7, 1225.9 and
2297.3 um. The taps moved to the new sixths (VSS 512.39, VDD 544.89 um first), the
TopMetal1 pitch to 66.08 um, and the sign-off supply points to the tap centres at y 12.0
and 2101.0 um. The floorplan puts 198 VDD and 201 VSS vias under the taps, as on the old
die.

The first build on the new die (o1) passed every floorplan check but one, at 52.98%. Seven
buffers that the placement's own repair put beside HM0's data pins, at the east end of the
channel below it, lay 297 to 309 um from a spare group::

    FAIL spare reach: farthest standard cell 308.9 um from a group (rebuffer16336), at most 300 um

No cell stood there when the groups were chosen, which was before that repair. The groups
are now placed after it, on the repaired global placement, and o2 gives 72 groups with
every cell within 283.5 um.

o2 passes every floorplan check at 53.06% and both sign-off timing checks, but its clock
report misses the insertion limit by 4 ps::

    slow      3.004    2.566    0.438    3.188    2.595    2.766    2.819    2.817    419
    margin insertion               -0.004 ns  FAIL limit

Every sink over 2.95 ns is the quantizer's. Its branch reads 2.854 ns on average against
the 2.78 ns branch target, and its late leaves hang under chains of buffers that each drive
one buffer, which the tree put in to balance the branch on the placement estimate. The
quantizer's root gate already takes its clock from the first net of the trunk, where the
next climb would gain 0.17 ns against an offset of 0.074 ns, so the branch step leaves it.
The tail step cannot move the late leaves either, because the nets above them carry eight
loads. The root is not the cause: the nearest that the root pads came to their 2.975 ns
aim was a port-register estimate of 3.067 ns, and the port mean of 2.819 ns lies inside
its target.

A trial (o3) let each late leaf that could not move take out the nearest buffer above it
that drove a single buffer. It took out 28 buffers and made the tree worse (3.020 ns latest,
0.695 ns skew), because its guard looked at registers only and brought CB4's clock pin to
2.325 ns, while a prc register of the quantizer came out latest at 3.020 ns. The trial
was not kept, and o2's layout was built again unchanged. With the same sources, o1 met
every clock target, and the old die read 3.127 ns and 0.643 ns skew at a capture leaf of
the reference column. The root pad search was then changed, and with it the
new outline's build meets every clock target (run record clock-root-1).

=================================  ==================  ==================  ==================  ==================
figure                             old die             o1                  o2, kept            o3, not kept
=================================  ==================  ==================  ==================  ==================
die (um)                           3157.44 x 2104.96   3171.84 x 2114.56   3171.84 x 2114.56   3171.84 x 2114.56
utilization, final                 53.52%              52.98%              53.06%              53.21%
standard cells (mm2)               1.197               1.197               1.202               1.212
farthest cell from a spare group   286.8 um            308.9 um            283.5 um            283.5 um
clk insertion / skew / port mean   3.127/0.643/2.769   2.934/0.383/2.772   3.004/0.438/2.819   3.020/0.695/2.794
least root gate enable slack       1.027 ns (rin)      1.041 ns (dquant)   0.835 ns (rin)      1.036 ns (front)
setup / hold slack, sign-off       not run             not run             +0.125 / +0.057 ns  not run
power grid, static drop            not run             not run             pass, 0.30%         not run
router violations, antennas        0, 0                0, not read         0, 0                0, 0
=================================  ==================  ==================  ==================  ==================

The moved supply points feed the grid as before. The sign-off command's grid and drop
checks on o2, at the full-load power of its own workload run::

    PASS  grid         7 of 7 items passed, 70 s
    drop/VDD  0.30133 % (at most 1.6), 3.62 mV at clkbuf_3_1_0__01078_ (1216.08, 687.452)
    drop/VSS  0.29908 % (at most 1.6), 3.59 mV at rebuffer7854 (2290.52, 1296.24)

On o2, ``make check-targets-fails`` still sees the outline, macro orientation and pin
edge checks fail on the broken copy of the placement. The rest of the sign-off command
(bench and netlist simulation, equivalence, DRC and LVS, power at the three loads, the
goals) was not run on this outline, and the committed hand-off views were not renewed.
