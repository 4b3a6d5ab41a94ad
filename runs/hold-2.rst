hold-2: hold cells where the final extraction needs them
========================================================

Release 1.4 carries 1,058 hold cells (14,152 um2), 1,057 of them from release 1.3's
layout. The account now counts a cell as needed when one of its endpoints' slack without
it is below 0.04 ns, the ECO stage's margin, and it times the fast corner on the
extraction that the ECO stage repairs against and sign-off checks (the technology's cut
resistances, 0.88 times the capacitance). On the flow's own extraction the same ends read
hold up to 0.15 ns better, so about half of the ECO stage's cells looked unneeded there
although sign-off needs them (63 of 127 in run h1). By this measure release 1.3's layout
has 300 unneeded cells (28.4%), 290 of them from the global-route stage, and release
1.4's final layout 311 with sign-off's own fast SPEF.

The global-route stage was replayed from release 1.3's tree database, which the rebuild
reproduces exactly, and each hold cell was timed on that stage's estimate just after the
repair as well as on the final extraction. The estimate itself is not the cause: on the
final layout it reads hold within -0.02 and +0.08 ns of the extraction (1st and 99th
percentile, run h2).

Cause 1, the ring and test inputs
---------------------------------

184 cells (classes data-local and data-branch) sat on the ring's shift and status
registers with a slack without them of +0.19 to +0.32 ns and no skew. These ports are
timed at their clock pins with a minimum input delay of 0, so each path from them needs
about the insertion delay (1.28 ns at the fast corner). Before the repair the worst path
to such a register came from ``ring_upd``::

  Startpoint: ring_upd (input port clocked by ring_clk)
  Endpoint: u_ring.shift[100]$_DFF_PP0_
     1    0.238    0.388 ^ _31613_/Y (sg13g2_inv_2)
     6    0.167    0.555 v rebuffer9953/Y (sg13g2_inv_1)
     ...
     1    0.020    1.137 ^ _34980_/Y (sg13g2_inv_1)
                  -0.091   slack (VIOLATED)

The repair took all 811 failing ends in one pass. It put a 1.15 ns chain on the port's
net and, in the same pass, delays on both data inputs of each shift stage and at its D
pin. With the port chain in place those were left with +0.2 ns, already on the global
routes just after the repair (186 of the stage's 290 unneeded cells, all on ring and
test registers, read 0.04 ns or more without their cells there). The fix
repairs the paths from the input ports alone first, with the register paths set false
for hold, and then all paths. Replayed, the stage inserted 722 cells instead of 910.

Cause 2, the balancing after repair
-----------------------------------

In h1, 94 of the 127 global-route cells whose ends met hold on the estimate but lay
inside its 0.06 ns margin were not needed at the end (most of the 71 unneeded
data-roots cells). For the 63 such cells of release 1.4 the median skew (capture less
launch) was 0.147 ns on the estimate when they were inserted, 0.104 ns on the same
estimate of the final layout and 0.096 ns on the final extraction, and the median slack
without them rose from +0.036 to +0.078 and +0.084 ns. The ECO stage balances the gated branches again on the extracted wires and
padded four branches that the global-route stage had left::

  route: eco: branch u_front_gate.u_icg -0.079 ns off, latest 2.809 ns, left
  eco:   eco: branch u_front_gate.u_icg -0.108 ns off, sg13g2_buf_2 in front, 0.012 ns left by estimate

The global-route stage now repairs only the ends that miss hold on its estimate, each to
0.06 ns as before, and leaves the ends that meet it to the ECO stage, which repairs to
0.04 ns on the extraction after the balancing.

Results
-------

Release 1.4 is run r10 (1.3 is its base layout); h1 and h2 are full layouts from the
RTL of release 1.3 with the changes above. Unneeded cells by the account (0.04 ns, fast
corner extracted as sign-off does); the flow's own extraction in parentheses. Clock from
the clock report (latest, skew, port-register mean, least root-gate enable), timing from
``signoff run --only timing``.

===================  ===============  ===============  ===============  ===============
figure               1.3 layout       r10 (1.4)        h1 ports first   h2 misses only
===================  ===============  ===============  ===============  ===============
hold cells           1,057            1,058            878              746
area, um2            14,145           14,152           11,193           9,723
place/tree/groute    8/21/910/118     8/21/910/118+1   8/21/722/127     8/21/508/209
/ECO
unneeded             300 (405)        311 (406)        119 (213)        48 (141)
share unneeded       28.4%            29.4%            13.6%            6.4%
clock, ns            2.890 0.350      2.890 0.346      2.908 0.376      2.928 0.380
                     2.776 0.894      2.777 0.881      2.774 0.890      2.772 0.921
setup / hold, ns     +0.263 +0.070    +0.240 +0.069    +0.249 +0.069    +0.282 +0.056
===================  ===============  ===============  ===============  ===============

For r10 the account was made with sign-off's own fast SPEF. On h2 that SPEF gives 51
unneeded cells against the account's 48. The remaining unneeded cells of h2 are 32 at
macro inputs from the global-route stage, 15 of the ECO stage within 0.01 ns of its
margin, and 4 of the tree stage. The standard cells of h2 take 1,169,787 um2, 4,404 um2
less than release 1.3's layout. Sign-off's least hold slack of h2 is +0.056 ns
(``u_mbist.quarter_any[45]`` to ``quarter_all[45]/SCD``, fast corner, func and shift),
and all 63 slack items and the clock, electrical, parasitics, corners, sdc, constrained
and exception checks pass.

Unchecked: only the timing group of sign-off ran on h1 and h2. The ECO stage of h2 inserts
209 cells instead of 127 and routes the nets of 255 cells again; the flow's router and
antenna checks report no violation, but DRC, LVS, gate-level simulation, equivalence and
power were not run on these layouts, which carry no spare cells.
