layout-7: ring and TAP trees at their own depth
===============================================

The root delay cells of the ring and TAP trees were taken out, and hold in
shift mode was left to repair, which now sees that mode. The core tree and the
rest were as in layout-6.

Results
-------

===============================  ===========  ===========
figure (sign-off)                layout-6     layout-7
===============================  ===========  ===========
setup WNS, func slow             -0.11 ns     -0.03 ns
recovery WNS, shift slow         -2.62 ns     met
hold WNS, every mode             +0.08 ns     +0.04 ns
slew, func slow (pins over)      33           45
router violations                0            0
clk latest (insertion)           3.09 ns      3.12 ns
clk skew                         0.55 ns      0.60 ns
clk port register mean           2.72 ns      2.69 ns
===============================  ===========  ===========

Sign-off's lines::

  fail setup/func/slow_1p08V_125C: -0.032072 ns (at least 0), u_rbuf.g_macro[3].u_sram.u_macro/A_DOUT[23] to u_mbist.quarter_all[49]$_DFF_P_/D; 2 of 26841 endpoints miss, by 0.04388 ns in all
  fail slew/func/slow_1p08V_125C: 45 pins over; worst clockgate$_399/SCE 4.021 ns (at most 2.507), u_mbist.quarter_any[14]$_DFF_P_/SCE 4.018 ns (at most 2.507)

Causes
------

The recovery misses are gone with the TAP tree's delay cells. The slew misses
are on the scan enable net, which is held by case analysis in every mode, so
that repair never times it and leaves long leaves of its tree unbuffered.

The clock figures move by a few tens of picoseconds from run to run with the
router: the latest sinks stay the capture registers of the reference buffer,
about 0.37 ns after the mean, and the window between the port mean (at least
2.7 ns) and the insertion cap (3.0 ns) is only 0.3 ns wide.

Fix for the next run
--------------------

The tree stage frees ``scan_en`` and ``scan_mode`` from their case analysis for
one pass of design repair, before the constraints are read again.
