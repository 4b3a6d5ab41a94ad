outline-2: clock tree on the new outline
========================================

The tree has to meet design targets 0.05 ns inside the specification's bounds:
insertion at most 2.95 ns, skew at most 0.55 ns and a port-register mean of 2.75 to
2.95 ns, each measured as the specification's clock section says. The runs below
decided how it is built. fp-c and fp-d carry the netlist of RTL dc53f68, the others
that of RTL 03067ff, all on the floorplan of outline-1. Figures are the flow's clock
report on the final layout (slow corner, extracted).

==========  ==========================================  =======  =====  =========
run         tree                                        latest   skew   port mean
==========  ==========================================  =======  =====  =========
fp-c        root gates placed with their units          2.917    0.336  2.743
fp-d        root gates together at the clock root       2.961    0.372  2.810
F           fp-d with a searched set of root pads       3.035    0.449  2.762
F2          F with the wide-spacing rule on every level  routed clean, hold as F
F3          F2 with leaf clusters of 50 um at most      692 router violations, stopped
I           branches balanced on the global routes      2.979    0.405  2.823
            and again on the extracted route
I4          I with late leaves a level up in the ECO    2.929    0.338  2.810
==========  ==========================================  =======  =====  =========

Root gates. With the gates placed by their units, the tree above them spanned the die
and its depth before padding moved by 0.19 ns between two placements of one netlist
(fp-a and fp-b of outline-1). The gates now stand together in the corridor at the
registers' centre height, with the clock pin below them. The tree above the gates is a
short trunk, and the idle and partial loads clock only that trunk: at partial load the
clock network fell from 10.91 to 10.11 mW and the partial-load share from 54.8% to
53.0% (the power script on I2, the layout of I before the leaf step).

Estimate against extraction. The tree is balanced on the placement estimate. After
extraction the sinks moved by -0.06 to -0.21 ns depending on the unit, and the memory
groups came out latest. In F the latest sinks were the coefficient buffer's control
registers at 3.035 ns, 0.06 ns later than estimated while the mean moved 0.17 ns
earlier. Their branch's nets carried 50 to 80% more capacitance after extraction
(0.053 against 0.095 pF on the first net below the gate): the branch reaches the
three channels of the coefficient column, and with only Metal5 over a macro its
vertical wiring detours round the column, which the estimate does not see. The
wide-spacing rule (F2) did not change that.

===========================================  ========  ==========  ==========
clock sinks of F, final less estimate        mean      deviation   unit range
===========================================  ========  ==========  ==========
placement estimate                           -0.170    0.045       0.158
global routes, platform layer RC             -0.214    0.059       0.132
global routes, R x 0.6 and C x 0.8           (+0.005)  0.031-0.034 0.078-0.087
===========================================  ========  ==========  ==========

(The last row interpolates runs at 0.5 and 0.7 in resistance, both at 0.8 in
capacitance.) The global routes see the detours, and with the layer RC scaled they
read the extraction closely, so the route stage now times its repairs on them and
first brings each gated branch to 2.78 ns, by taking the gate's clock from further up
its path or by a buffer in front. Post-route hold, which the repairs on the platform RC
had left at -0.24 ns over 531 ends (mostly scan shift paths into the memory branches),
came to -0.08 ns before the ECO.

ECO stage. The routed database is extracted and the branches are balanced once more,
and leaf nets whose registers stand over 2.90 ns hand them to the net above. Slew is
then repaired with the scan enables free, hold to 0.05 ns and setup; only the nets of
changed cells are routed again. In I4 the sign-off command then failed two items:
clock-pin slew at the typical corner (48 pins up to 211 ps, where registers had been
moved under a clock gate's output) and setup by 0.096 ns into an address pin of CB1.
The leaf step now moves registers only under an 8 or 16 buffer, and the ECO's setup
repair keeps a 0.15 ns margin for the sign-off command's maximum-RC extraction.

Last steps. With the branches at 2.78 ns and the leaf limit at 2.90 ns (I6) the clock
slew passed but the insertion read 2.961 ns, and a path into CB1 missed setup by
0.027 ns through three hold buffers that the ECO had put on a shared enable. The hold
repair now keeps the 0.15 ns setup margin, the branches go to 2.76 ns and the leaves
over 2.86 ns move (I7). That met the clock targets but left 8 clock pins at 167 ps
under 8 buffers and three capture outputs over their load after the ECO's routes. In
I8 registers move only under 16 buffers and the ECO ends with a second slew and load
repair:

==========================  =======  =======  =======
figure                      I6       I7       I8
==========================  =======  =======  =======
insertion (ns)              2.961    2.936    2.941
skew (ns)                   0.367    0.392    0.402
port-register mean (ns)     2.810    2.767    2.770
sign-off setup (ns)         -0.027   +0.123   +0.127
sign-off hold (ns)          +0.087   +0.088   +0.091
sign-off clocks             pass     fail     pass
sign-off electrical         pass     fail     pass
==========================  =======  =======  =======
