closure-4: plain tree under a skew bound of 0.3 ns
==================================================

The placed database of closure-2 and closure-3 was taken through the layout
stages once more, with the tree's skew bound raised from 0.2 to 0.3 ns. The
wide-spacing rule of closure-3 stayed.

Under 0.2 ns the builder spent skew on purpose. It reported that it kept back
258 ps for what cells and routing may add and that a limit of about 301 ps
would leave room, and it padded short branches with chains of single-load
buffers, up to 12 on a path, to a tree of 2.81 to 3.06 ns at the estimate. The
root buffers can only add depth, so the root rule had nothing left to set. At
0.3 ns the builder makes a plain tree of 2.45 to 2.75 ns with paths 12 to 15
cells deep, and the root rule brings it to 2.943 ns with three buffers.

Results
-------

===============================  ==============  ==============
figure                           closure-3       closure-4
===============================  ==============  ==============
tree at the estimate             2.81-3.06 ns    2.45-2.75 ns
root buffers                     0               3
setup WNS / TNS, func slow       +0.127 / 0      +0.317 / 0
hold WNS, every mode             +0.108 ns       +0.084 ns
slew, capacitance (pins over)    0 / 0           0 / 0
clk latest (insertion)           2.990 ns        2.981 ns
clk skew                         0.356 ns        0.365 ns
clk port register mean           2.809 ns        2.789 ns
hold buffers, tree and routes    5,214           4,397
global route, edges short        497             381
detailed route                   516 s, 0 left   430 s, 0 left
cells, without fill              59,709          58,963
cell area, without fill          1,225,676 um2   1,214,191 um2
===============================  ==============  ==============

The clock report::

  corner   latest earliest     skew late_max macro_lo macro_hi port_mean reg_mean  ports
  slow      2.981    2.617    0.365    3.150    2.617    2.705    2.789    2.775    413
  fast      1.330    1.152    0.177    1.408    1.152    1.216    1.253    1.229    413
  PASS

Sign-off passed slack, electrical and clocks, with ``clock_skew_ns=0.442``
and ``port_skew_ns=0.202``. Its mean arrival at its port registers, which
lies near the late, derated arrival (see closure-3), fell from 3.042 to
2.969 ns. Its worst setup path::

  0.3165 rin_tuser (input port clocked by clk) to u_rin.frame_read$_DFFE_PP0P_

Causes
------

The latest sink comes 0.19 ns after the port registers' mean, so the port
window of 2.7 ns leaves the cap 0.11 ns of room, and the root steps of about
0.095 ns fit into it only once. Here the three buffers put the port mean at
2.789 ns. With two it would have been about 2.69 ns.

The shallower tree also needs fewer hold buffers, and the routes are less
crowded than in closure-3.

Not checked: DRC, LVS, IR drop, antennas after fill, and sign-off's routing
check.
