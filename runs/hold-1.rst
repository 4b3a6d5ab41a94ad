hold-1: hold repair at its causes
=================================

Release 1.0 carried 4,458 hold cells (47,878 um2, 4.0% of the standard-cell area).
The account of its build (``runs/hold_account_r06.txt``, made by ``make hold-account``
on the release 1.0 build with ``HOLD_ROUTE_RC=scaled``) follows each chain of hold
cells to the pins it serves, times every such endpoint at the fast corner in each mode
on the flow's extraction, and takes the chain's delay off to give the slack without it.

Account of release 1.0
----------------------

===================================  =====  ======  ===========================  =========
class                                cells  um2     place / tree / groute / eco  not needed
===================================  =====  ======  ===========================  =========
scan shift inside one local gate        12      94  0 / 1 / 1 / 10                      12
scan shift across local gates          342   2,624  0 / 141 / 45 / 156                 342
scan shift across root branches        905   9,057  0 / 296 / 192 / 417                901
scan shift into or out of memories     556   5,385  0 / 147 / 93 / 316                 555
scan ports and lockup latches           24     298  0 / 0 / 1 / 23                      24
data inside one local gate               4      29  0 / 0 / 0 / 4                        4
data across local gates                 93     728  0 / 17 / 3 / 73                     93
data across root branches              926   9,206  0 / 367 / 243 / 316                926
data into or out of memories           107     960  0 / 0 / 1 / 106                    107
port inputs                            154   1,829  0 / 6 / 60 / 88                    150
port outputs                            56     704  0 / 45 / 5 / 6                      56
macro functional inputs                731   8,829  25 / 424 / 255 / 27                312
macro BIST inputs                       98   1,070  4 / 31 / 58 / 5                     57
synchronizers and crossings            450   7,065  0 / 433 / 16 / 1                     3
all                                  4,458  47,878  29 / 1,908 / 973 / 1,548         3,542
===================================  =====  ======  ===========================  =========

"Not needed" counts the cells whose endpoints keep a slack of 0 or more in every mode
without them, on the flow's extraction. The sign-off target is +0.03 ns, so a part of
them would still be needed for it. The tree stage repaired hold to 0.1 ns on the
placement estimate, the global-route stage to 0.1 ns, the ECO stage to 0.05 ns.

Inherent classes. The macro inputs hold 0.35 to 0.39 ns after the SRAM clock at the
fast corner (``A_DIN``; 0.18 ns for the enables, 0.34 ns for ``A_BIST_EN``), against
0.14 to 0.18 ns from a register's clock to its output, and without their cells they
read -0.32 to +0.55 ns (median -0.02). The port inputs meet a minimum input delay of 0
at the mean arrival of the port registers, so those behind a late leaf need delay.

Classes made by the flow:

- Shift and data paths between branches (2,965 cells). At the fast corner the shift
  paths have 0.185 ns of slack at zero skew, and on the final tree no shift path had
  more than 0.1 ns of skew, yet 1,839 cells sat on them. The tree stage repaired hold
  on a tree that the global-route and ECO stages then balanced again, so its cells
  padded paths whose skew changed. The ECO stage timed shift mode without wires: it
  read the extraction before the shift scenes existed, so its 1,548 cells answered
  misses that the extraction does not show (-0.239 ns at an ``SCD`` pin that reads
  +0.533 ns with the wires).
- The crossings in shift mode (445 needed). The tester drives the three clocks as one,
  and the ring's and test register's trees were 0.84 ns shallower at the fast corner
  than the core's, so each core register taking a register set needed 1 ns of delay.

The estimates that the repairs used, against the extraction of the same final layout
(hold slack, estimate less extraction, 1st/5th/95th/99th percentile): placement
-0.17/-0.09/+0.10/+0.18 ns, global routes with the scaled layer RC -0.20/-0.13/+0.05/
+0.09 ns. On the routed database of release 1.0 the global-route estimate from the
kit's extraction rules read the clock sinks within -0.045 to +0.046 ns (1st to 99th
percentile) where the scaled layer RC read them up to +0.136 ns off, and the means of
the coefficient and reference buffers' branches 0.11 and 0.13 ns early. The same
estimate read hold within -0.043 (SCD) and -0.049 ns (D) at the 1st percentile and
-0.012 and -0.021 ns at the 5th.

Runs
----

All on RTL ``03067ff``, each from a work tree on top of ``621189e`` whose end state
landed in ``d971011`` and ``d32ec2b`` (runs.csv marks them ``621189e+``). Hold cells by the stage that inserted them (place / tree /
global route / ECO), from ``make hold-account`` on each build; clock figures from the
flow's clock report (slow corner: latest sink, skew, port-register mean).

=======  ============================================  ============  ==================  =====================
run      change                                        cells, um2    by stage            clock
=======  ============================================  ============  ==================  =====================
r06      release 1.0                                   4,458 47,878  29/1908/973/1548    2.941 0.402 2.770
e1       no hold at the tree; extraction rules for     1,079 15,441  13/1/963/102        3.158 0.561 2.747
         the estimates from the tree on; margins
         0.06 and 0.04 for missed ends only;
         chains by local gate
e2       e1, macro clocks 0.3 ns ahead; ring and test  1,662 22,916  13/3/1629/17        3.102 0.908 2.859
         roots padded
e4       e1, ring and test roots padded; ECO times       855 11,153  13/3/803/36         3.192 0.641 2.733
         shift mode on the extraction
e5       e4, new outline; tree on the platform RC        814 11,231  17/123/662/12       2.961 0.422 2.742
         again, root pads one at a time
e6       e5, weak buffer above a late leaf made          939 12,200  17/129/790/3        2.893 0.370 2.750
         stronger; root offset 0.185 ns
e8       e6, ring and test padding after the tree's      901 13,082  17/34/843/7         2.903 0.342 2.758
         setup repair; branches to 2.78 ns
e12      e8, ECO times the fast corner as sign-off         964 13,735  17/34/843/70        2.903 0.342 2.758
         does
=======  ============================================  ============  ==================  =====================

e1. Removing the tree stage's hold repair, timing the ECO stage's shift mode on wires
(fixed in e4) and ordering the chains by local gate left 1,079 cells, 102 of them in
the ECO stage. The remaining classes were the macros (429) and the crossings (430).
The tree built on the extraction rules' estimate had a long tail: the BIST unit's
compare flags beside the reference column stood at 3.158 ns, and the ECO stage's leaf
moves loaded the net above them further.

e2 and e3, macro clocks ahead. Each macro clock pin was taken up its branch to 0.3 ns
ahead of the registers. The balancing on the global routes then moved the memory
groups' branches earlier by 0.08 to 0.24 ns, and the macros with them, to 2.19 ns; the
BIST clock pins, taken up to their gate's own net, read 5 to 7 ns after the ECO's moves
loaded that net. Skew came out at 0.909 ns and the ECO stage inserted 350 cells. The
lead was dropped: sparing the macro cells would take 0.08 to 0.4 ns more lead at the
fast corner than the skew bound leaves, and the macros keep the one-level lead of
release 1.0.

e4 and e5. Padding the ring and test roots to the core's depth removed the crossing
class (430 cells to 105, most of those not needed at the end). The tree was then built
on the platform RC again, as in release 1.0, which kept its shape; the extraction
rules stayed for the global-route stage, where the branches are balanced and hold is
repaired. e5 is the first run on the outline derived again at 53%: 53.09% at the end
of the flow.

e6 to e8. A late leaf under a weak single-fanout buffer could not move up, so that
buffer is now made stronger (the coefficient buffer's control registers, 2.961 to
2.893 ns). The root offset was measured on the new outline at 0.185 and 0.197 ns (e5,
e6) and set to 0.195 ns. The ring and test padding moved behind the tree's setup
repair, whose own hold pass otherwise padded the registers behind the ring and test
inputs one by one (85 cells). The branches are balanced to 2.78 ns, since at 2.76 ns
the port-register branches settled at the low side of the tolerance (2.723 ns in e7).

e8 to e12, the fast corner at sign-off. The sign-off command's slack check on e8 read
hold -0.029 ns at the RB macros' data inputs, where the flow's extraction read +0.04 ns
and more. Sign-off sets the technology LEF's cut resistances on the layers before it
extracts and times the fast corner with 0.88 times the capacitance. The ECO stage was
tried with both corners scaled and the cut resistances (e9: sign-off setup +0.122 ns,
hold +0.049 ns, while the flow read setup 0.05 ns on the slow copy), with one
extraction carrying the cut resistances and the fast corner scaled (e10: the branches
then read up to 0.115 ns later on the slow corner and eight of them were moved, so skew
rose to 0.540 ns and the port-register mean fell to 2.715 ns against the clock
measure), and with the fast corner scaled but no cut resistances (e11: sign-off hold
-0.005 ns). e12 extracts the fast corner on its own with the cut resistances and 0.88
times the capacitance, and keeps the flow's extraction for the slow corner, the clock
measure and the branches: sign-off slack, electrical and clock checks pass, setup
+0.236 ns and hold +0.062 ns, with 70 cells in the ECO stage.

Open in this record. About half of the cells that remain are not needed on the final
extraction by the account's measure (slack without them of 0 or more): 205 of them
serve ring and test registers whose hold the global-route repair saw against the ring
and test inputs, which the deeper trees now make late in ``func`` mode, and which it
padded at the registers as well as at the inputs. The account's measure takes 0 and
not the sign-off target of +0.03 ns.
