Spare cells: groups, clock leaves and closure
=============================================

Release 2.0 builds the layout again from the RTL with spare groups for fixes in metal
only (integration notes, section Spare cells). A group holds the 16 cells of the plan's
list (two scan flip-flops with reset, two each of NAND2, NOR2, inverter and 2:1
multiplexer, one each of XOR2, AOI21, OAI21 and a drive-4 buffer, a tie-low and a
tie-high cell), 265 um2. The plan's count of 17 cells a group does not match its own list
or its area, and the list was built.

The runs below were made on the release 2.0 RTL with the hold repair of run record
hold-2, one change at a time, each judged on the clock report, the floorplan check and
the spare-leaves report of the final layout. Runs l2-1 to l2-4 came before the spares.

==========  ========================================  ======  =====  =====  ======  =======
run         change                                    latest  skew   port   groups  leaves
                                                      ns      ns     mean           met
==========  ========================================  ======  =====  =====  ======  =======
l2-1        release 2.0 RTL, flow of release 1.4      3.004   0.437  2.759  \-      \-
l2-2        hold repair of hold-2                     3.051   0.471  2.764  \-      \-
l2-3        weak leaf with slow registers made        2.950   0.370  2.764  \-      \-
            stronger before any slew pad
l2-4        weak leaf below a local gate made         2.945   0.373  2.762  \-      \-
            stronger by the tail trim
s-1         spare groups (greedy cover, 63) and       \-      \-     \-     63      134/134
            leaves split below local gates
s-2         rows within 60 um of the core's edges     3.040   0.546  2.793  73      not run
            covered (a repair inverter stood 333 um
            from every group in s-1)
s-3         a new leaf below a gate only under a      2.999   0.512  2.776  73      not run
            copy of that gate, leaves with room
            moved up to 110 um
s-4         leaves with room moved up to 160 um,      2.976   0.477  2.785  73      not run
            full leaves split only
s-5         slow clock edges padded before the        2.938   0.401  2.798  73      97/97
            branches are balanced; 4 registers
            within 100 um make a root gate "around"
s-6         scan stitch: no synchronizer first        2.890   0.340  2.745  70      not run
            stage before a lockup latch; RTL of the
            frame count in the reference input
s-7         port branches may overshoot the branch    2.904   0.351  2.777  70      96/98
            target with a pad
s-8         spare leaves 5 um inside the rule,        2.904   0.365  2.734  70      not run
            a farther leaf with room moved
s-9         port branches' pad may overshoot the      2.903   0.379  2.770  70      98/98
            target by 0.08 ns
==========  ========================================  ======  =====  =====  ======  =======

Clock figures are the clock report's at the slow corner (design targets: latest 2.95 ns,
skew 0.55 ns, port mean 2.75 to 2.95 ns). Leaves met counts the group and root-gate pairs
with a leaf of two free places within 50 um at the end of the flow; where the clock report
failed first, the report was not run on that layout.

Splitting a full leaf below a local clock gate put a second buffer on the gate's output:
the gate then drove 0.048 pF at a slew of 0.31 ns, and its registers came 0.15 ns late
(s-2, ``u_mbist.u_march_sp.op_addr`` at 3.040 ns). Such a leaf now gives its sinks to a
new buffer below a copy of the gate (same clock, enable and test enable), so the depth
and the load of every gate stay as they were. Moving a leaf with room 99 um left its six
registers with slow clock edges, which the ECO stage then padded one by one after the
branches were balanced (s-4, ``u_hbuf`` at 2.976 ns); the pads now come first, so the
balancing sees them. In s-6 the scan stitch's rebuilt order put two synchronizer first
stages last in the test clock's domain, and the sign-off crossings check failed on the
one that fed the lockup latch; the stitch now moves the last other register to the end,
and the floorplan check's chain-tail rule, which had passed that layout, now fails on it.
The same run came out 0.05 ns early overall, and branches 0.04 to 0.06 ns early could
not take a 0.12 ns pad under the old rule, so the port registers' mean fell under its
2.75 ns target; branches with port registers may now overshoot the branch target by up to
0.08 ns with their latest register at 2.91 ns or less.

The count is set by the 300 um reach, not by the plan's 30 groups. A group reaches
0.18 mm2, and even centres on an ideal lattice over the whole core, macros included, need
42 groups; the cover of legal two-row places takes 70 in the final run (s-9), 18,550 um2
and 0.3% of utilization. What was not tried: a cover solved exactly, and places on every
row rather than every fifth.
