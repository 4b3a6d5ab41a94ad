closure-3: wide-spacing rule on the clock tree
==============================================

The placed database of closure-2 was taken through the layout stages again,
with one change: the tree is built with ``-apply_ndr full``, so that every
level above the registers gets the wide-spacing rule in place of the upper
half only. The aim was the RB corner, whose branches came out up to 0.14 ns
later against the rest after extraction than at the tree estimate.

Results
-------

===============================  ==============  ==============
figure                           closure-2       closure-3
===============================  ==============  ==============
setup WNS / TNS, func slow       +0.035 / 0      +0.127 / 0
hold WNS, every mode             +0.090 ns       +0.108 ns
slew, capacitance (pins over)    0 / 0           0 / 0
clk latest (insertion)           3.118 ns        2.990 ns
clk skew                         0.456 ns        0.356 ns
clk port register mean           2.825 ns        2.809 ns
global route, edges short        133             497
detailed route                   325 s, 0 left   516 s, 0 left
cells, without fill              59,343          59,709
cell area, without fill          1,219,674 um2   1,225,676 um2
===============================  ==============  ==============

The clock report::

  corner   latest earliest     skew late_max macro_lo macro_hi port_mean reg_mean  ports
  slow      2.990    2.634    0.356    3.162    2.643    2.743    2.809    2.794    413
  fast      1.368    1.178    0.190    1.456    1.178    1.258    1.255    1.270    413
  PASS

Sign-off passed slack, electrical and clocks. Its worst setup path is now a
port path::

  0.1270 rin_tuser (input port clocked by clk) to u_rin.frame_read$_DFFE_PP0P_

Causes
------

With the wider spacing, extraction takes 0.16 ns off the average sink and
0.07 ns off the RB gate's branch (before: 0.13 and none), and the spread of
that difference over the sinks falls from 0.052 to 0.042 ns. The latest sinks
are still ``u_rbuf.rbc_rdata[40:47]`` behind ``clockgate$_372``, now at
2.990 ns. At the tree estimate they lie 0.08 ns after the mean, behind twelve
padding buffers, beyond the deepest unpadded branch.

The rule costs routing room: global routing ends with 497 edges short of
tracks against 133, tightest at (2995, 576) um in the RB column, and the
detailed router needs 516 s against 325 s, but it still ends without
violations.

What is left
------------

The insertion cap is met by 10 ps. The tree's own depth, which the root
buffers can only add to, moved by 0.28 ns between the placements of
closure-1 and closure-2, so the cap and the port window can still be lost with
a new placement.

Moving each late branch (a clock buffer or gate whose sinks all lay more than
0.06 ns after the mean) one buffer level up was tried at the tree estimate and
dropped. The 14 moves loaded the upper nets, and their other branches came
later: the BIST quarter registers went from about 3.0 to 3.29 ns at the estimate,
and the latest sink from 3.03 to 3.29 ns. Moving a branch onto a clock gate's
output was worse still (3.49 ns), since ``sg13g2_slgcp_1`` drives long wires
weakly.

Sign-off's clocks check reports the mean arrival at its 445 port registers as
3.042 ns here (2.934 ns in closure-1). That lies near the late, derated
arrival on its own slow parasitics: on the views' extraction the registers'
late mean is 2.963 ns and their midpoint mean 2.794 ns. The clock report
takes the midpoint, so the two figures do not measure the same thing, and
against sign-off's figure the port window would be missed by 0.04 ns.

Not checked: DRC, LVS, IR drop, antennas after fill, and sign-off's routing
check.
