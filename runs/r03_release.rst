Release run r03: gated buffer logic
===================================

Commit dc53f68 put the reference input and the logic of the coefficient, histogram
and reference buffers under root gates of their own, because r02 had read the partial
load at 55.5% of full load with half of it in the clock network. The run was a full
``make signoff`` from a clean clone.

=====================================  ============  ============
figure                                 r02           r03
=====================================  ============  ============
full-load power (own script)           41.60 mW      41.30 mW
idle standard-cell power               10.2%         6.0%
partial-load power                     55.5%         55.0%
clk insertion (slow)                   3.088 ns      2.978 ns
clk skew (slow)                        0.434 ns      0.386 ns
port-register mean (slow)              2.816 ns      2.765 ns
setup and hold slack (sign-off)        pass          pass
sign-off command                       PASS          FAIL (electrical)
=====================================  ============  ============

The partial load now meets its share with no margin (22.70 mW of 41.30 mW, 54.96%).
The clock report passed.

Sign-off failed on a single pin in each mode::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_rbuf.rbq_rdata[25]$_DFFE_PP_/Q 300.5 fF (at most 300)

The reference buffer's read register for the quantizer drives a long net to the
quantizer, and the extraction after detailed routing reads 0.5 fF more than the
global route that repair had judged it by. The next run (r05) gives the repair on
global routes a margin of 10% on load and slew.

A run with the layout stages of closure-4 on the same sources (r04, not kept)
met the clock report with 2.883 ns of insertion but left 14 pins over the slew limit
(3.85 ns against 2.507 ns) on routed detours, so those changes were not taken.
