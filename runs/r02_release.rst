Release run r02: full sign-off from a clean checkout
====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit fa2f2d7: synthesis,
floorplan, placement with scan, clock tree, routing, fill, GDS, the views, the sign-off
command with every check, and the project's own checks on the final netlist. It took
26 minutes for the layout and the sign-off command and about 7 minutes more for the
power runs.

The sign-off command gave ``SIGNOFF PASS xse_top: 29 passed`` (frozen, rebuilt, levels
and faults not applicable, record written). Its main figures:

=============================  ===================  ================================
figure                         value                limit
=============================  ===================  ================================
setup slack, slow corner       +0.269 ns            0
hold slack, fast corner        +0.059 ns            0
static IR drop at full load    0.33% (4.0 mV)       1.6%
router violations              0                    0
DRC and LVS                    pass                 no marker, no waiver
power at full load             48.9 mW              (record)
placed cells                   60,014               64,000 (planned size 32,000)
utilization                    55.2%                53% planned
=============================  ===================  ================================

Two of the project's own checks miss:

- The clock report reads an insertion delay of 3.088 ns at the slow corner against the
  3.0 ns cap, with the skew (0.434 ns) and the port registers' mean (2.816 ns) inside
  their limits. The first release run (r01, before the chain order changed) read
  2.918 ns from the same scripts: the tree builder's depth moves by about 0.2 ns between
  placements, and the 0.3 ns window between the port mean's lower bound and the cap
  leaves no room for that.
- Partial-load power is 55.5% of full load against 55%. The reference input, the
  buffers' own logic and the ring's status transfers run on the free clock.

The first release run (r01) failed sign-off on three points that were then mended: the
chain's lockup latches were not listed, two of the three supply taps per net sat over
the other net's straps, and the ring's status request synchronizer fed a lockup latch
from its first stage. The sign-off report's lines are in ``r02_signoff_report.txt``.
