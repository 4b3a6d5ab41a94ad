layout-8: scan enable repaired
==============================

The tree stage now frees ``scan_en`` and ``scan_mode`` from case analysis for
one pass of design repair, then reads the constraints again. That pass
buffered 624 nets, most of them behind ``scan_mode``, which is constant in
every mode too. The rest was as in layout-7. This is the layout that the
scripts make as they stand.

Results
-------

===============================  ===========  ===========
figure (sign-off)                layout-7     layout-8
===============================  ===========  ===========
setup WNS / TNS, func slow       -0.03/-0.04  -0.15/-0.57
setup endpoints missed           2            10
hold WNS, every mode             +0.04 ns     +0.05 ns
slew, func slow (pins over)      45           13
capacitance, func slow           3            1
router / antenna violations      0 / 0        0 / 0
clk latest (insertion)           3.12 ns      3.11 ns
clk skew                         0.60 ns      0.56 ns
clk port register mean           2.69 ns      2.72 ns
===============================  ===========  ===========

The project's clock report on the extracted layout::

  corner   latest earliest     skew late_max macro_lo macro_hi port_mean reg_mean  ports
  slow      3.112    2.551    0.560    3.296    2.551    3.013    2.723    2.768    413
  fast      1.471    1.146    0.325    1.559    1.146    1.471    1.211    1.226    413
  FAIL insertion 3.112 ns over 3.0

Sign-off's lines::

  fail setup/func/slow_1p08V_125C: -0.15193 ns (at least 0), u_rbuf.g_macro[1].u_sram.u_macro/A_DOUT[1] to u_mbist.quarter_all[40]$_DFF_P_/D; 10 of 26841 endpoints miss, by 0.57 ns in all
  fail slew/func/slow_1p08V_125C: 13 pins over; worst clockgate$_399/SCE 2.74 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew15250/X 348.4 fF (at most 300)

Causes
------

The scan enable slew fell from 4.0 ns to 2.7 ns at its worst pin, but the leaf
that drives the BIST quarter registers and ``clockgate$_399`` is still long.
Freeing ``scan_mode`` as well added buffers on nets that do not need them,
which is what moved the setup misses. Only ``scan_en`` should be freed.

The setup misses are reads of the reference buffer macros into the BIST
quarter registers. Those macros now arrive up to 3.01 ns, 0.25 ns after the
registers' mean, because their leaf buffers also drive capture registers and
so are not moved up. The insertion miss is the same group of sinks.

What is left
------------

- Free only ``scan_en`` for the scan enable repair.
- Move the RB macros' clock pins onto a leaf of their own, so that they can be
  clocked ahead of the registers like the others.
- The port window (mean at least 2.7 ns) and the insertion cap (3.0 ns) leave
  the tree 0.3 ns above its mean, and the latest 1% of sinks take 0.25 to
  0.37 ns. Meeting both needs a tree whose late tail is cut by hand, branch
  by branch.

Not checked: DRC, LVS, IR drop, and sign-off's clock, routing and antenna
checks, which were outside ``--only slack,electrical``.
