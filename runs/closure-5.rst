closure-5: the stages of closure-4 on the netlist with the new root gates
=========================================================================

The netlist was synthesized again after ``dc53f68`` (root gates for the
buffers' own logic and the reference input), and floorplan, placement and the
layout stages of closure-4 were run on it unchanged. The release run r02,
which used the stages as committed on the netlist before that change, read
3.088 ns of insertion.

Results
-------

===============================  ==============  ==============
figure                           closure-4       closure-5
===============================  ==============  ==============
tree at the estimate             2.45-2.75 ns    2.43-2.71 ns
root buffers                     3               3
setup WNS / TNS, func slow       +0.317 / 0      -0.149 / -0.149
hold WNS, every mode             +0.084 ns       +0.072 ns
slew, capacitance (pins over)    0 / 0           14 / 0
clk latest (insertion)           2.981 ns        2.883 ns
clk skew                         0.365 ns        0.342 ns
clk port register mean           2.789 ns        2.740 ns
hold buffers, tree and routes    4,397           4,375
global route, edges short        381             99
detailed route                   430 s, 0 left   183 s, 0 left
cells, without fill              58,963          59,345
cell area, without fill          1,214,191 um2   1,220,248 um2
===============================  ==============  ==============

The clock report::

  corner   latest earliest     skew late_max macro_lo macro_hi port_mean reg_mean  ports
  slow      2.883    2.540    0.342    3.055    2.540    2.691    2.740    2.732    413
  fast      1.315    1.121    0.194    1.400    1.121    1.246    1.206    1.200    413
  PASS

Causes
------

The builder again made a plain tree, and the root rule took the estimate to
2.893 ns, the nearest of its steps to 2.93 ns. The latest sink comes 0.14 ns
after the port registers' mean, so the layout sits inside the port window
with 0.04 ns to spare and below the cap with 0.12 ns.

Global routing is tightest at (2304, 562) um, at the west edge of the RB
column, as in every earlier run.

Sign-off passes its clocks check, and its mean arrival at its port registers
is 2.908 ns. It fails slack and electrical on this netlist::

  fail setup/func/slow_1p08V_125C: -0.14904 ns (at least 0), u_dquant.rbq_req$_DFF_PP0_/Q to u_rb_gate.u_icg/GATE; 1 of 26854 endpoints miss
  fail slew/func/slow_1p08V_125C: 14 pins over; worst _30382_/B1 3.851 ns (at most 2.507), _30183_/A 3.851 ns (at most 2.507)

The setup miss is the enable of the new RB root gate. It is launched from a
leaf register at 3.04 ns and passes eleven gates (6.36 ns) to the gate's
enable pin, while the gate itself is clocked near the root at 1.26 ns, so the
enable has 1.8 ns less than a full period. The finish stage reads the same
path at +0.23 ns, as its worst, on the views' nominal extraction. Sign-off's
slow parasitics take 0.38 ns more from it, because its cells are small and
drive long wires (slews of 0.8 to 1.0 ns at four of them). The root gate's
enable should come from a register, or through far less logic.

The slew miss is net ``net4550``, which a timing repair buffer
(``rebuffer4550``, an ``sg13g2_inv_1``) drives to seven loads. No design
repair runs after the last setup repair, so nothing mended it. A
``repair_design`` after ``repair_timing -setup`` on global routes would; that
was not run.

Not checked: DRC, LVS, IR drop, antennas after fill, and sign-off's routing
check.
