closure-2: current sources, tree too deep for the insertion cap
===============================================================

The placed database was rebuilt from the sources after ``dca013d`` and
``2f688ce`` (taps over their own straps, chains that keep a synchronizer's
first stage off a segment end), with the layout stages of closure-1 and one
more change: the number of root buffers is now the one that brings the
estimated register mean nearest 2.93 ns, in place of the first that reaches
2.85 ns. With steps of about 0.095 ns, the old rule could land the extracted
port register mean anywhere from 2.68 to 2.78 ns.

Results
-------

===============================  ==============  ==============
figure                           closure-1       closure-2
===============================  ==============  ==============
setup WNS / TNS, func slow       +0.309 / 0      +0.035 / 0
hold WNS, every mode             +0.055 ns       +0.090 ns
slew, capacitance (pins over)    0 / 0           0 / 0
tree at the estimate             2.53-2.72 ns    2.81-3.06 ns
root buffers                     3               0
clk latest (insertion)           2.927 ns        3.118 ns
clk skew                         0.426 ns        0.456 ns
clk port register mean           2.720 ns        2.825 ns
global route, edges short        140             133
router violations                405             0
cells, without fill              58,498          59,343
cell area, without fill          1,212,567 um2   1,219,674 um2
===============================  ==============  ==============

The clock report::

  corner   latest earliest     skew late_max macro_lo macro_hi port_mean reg_mean  ports
  slow      3.118    2.662    0.456    3.296    2.662    2.845    2.825    2.822    413
  fast      1.395    1.178    0.217    1.476    1.178    1.300    1.257    1.279    413
  FAIL insertion 3.118 ns over 3.0

Sign-off's worst setup path::

  0.0345 u_rbuf.coder_macro_d2[0]$_DFFE_PP0P_ to u_rbuf.rbc_rdata[48]$_DFFE_PP_

Causes
------

The tree builder made this tree 0.28 ns deeper than that of closure-1 from the
same settings, so the root got no buffer and the root rule had nothing to set.
The deepest branches that the builder did not pad are the LB macros and the
BIST registers behind ``u_mbist_gate``, whose subtree spans the die from the
gate at (2123, 930) um in five levels of fanout 2. Every other branch is padded
to them with chains of fanout-1 buffers (up to 12 on a path).

After extraction the average sink came 0.13 ns earlier than the estimate, but
the branches in the RB corner did not (``u_rbuf`` registers +0.01 ns, and
+0.08 ns on the heavily padded ones), nor did the CB and BIST branches
(-0.06 ns). The latest sinks are the RB read data registers behind local gates
(``u_rbuf.rbc_rdata[40:47]`` at 3.118 ns, ``rbq_rdata[33:37]`` at 3.110 ns).
Their clock wires were not displaced or detoured more than elsewhere (routed
length 1.27 times the half perimeter in the RB column, 1.23 elsewhere), and the
clock buffers did not move after the tree, so the difference lies in the
routed wires' parasitics in the crowded RB corner. Global routing is tightest
at (2275, 576) um, on the west edge of the RB column, at 141% of what the
detailed router can fill.

The global route estimate does not help here: it puts the mean 0.48 ns above
extraction, with a wider spread per branch than the placement estimate.

Not checked: DRC, LVS, IR drop, antennas after fill, and sign-off's clocks and
routing checks.
