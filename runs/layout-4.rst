layout-4: hold repair in shift mode as well
===========================================

Repair after the tree and on global routes now sees two modes, each at the
slow and fast corners: the functional constraints and the shift constraints.
In shift mode the three clocks run as one 50 ns clock and the crossings between
the ring, the TAP and the core keep their hold checks, which the functional
mode drops. The tree and routing were as in layout-3.

Results
-------

==============================  ===========  ===========
figure (sign-off)               layout-3     layout-4
==============================  ===========  ===========
setup WNS, func slow            -0.43 ns     -0.36 ns
setup TNS, func slow            -6.10 ns     -4.76 ns
hold WNS, every mode            -0.13 ns     +0.09 ns
hold endpoints missed           13 to 105    0
slew, func slow (pins over)     6            125
router violations               4131         3706
clk port register mean          2.83 ns      2.79 ns
clk latest / skew               3.33 / 0.68  3.31 / 0.70
==============================  ===========  ===========

Sign-off's lines::

  fail setup/func/slow_1p08V_125C: -0.35515 ns (at least 0), u_lbuf.g_macro[1].u_sram.u_macro/A_DOUT[55] to u_mbist.all_one[1]$_DFF_P_/D; 26 of 25479 endpoints miss, by 4.763 ns in all
  fail slew/func/slow_1p08V_125C: 125 pins over; worst u_cbuf.capture[70]$_DFFE_PP_/SCE 4.278 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 13 pins over; worst u_hdwt.u_lane0.g_level[1].u_level.x_even[0]$_DFFE_PP_/Q 498.7 fF (at most 300)

Causes
------

Hold now passes in every mode and corner. The setup misses left are the BIST
compare of the netlist that this run was placed from, which reduces a whole
macro word in one cycle. The slew and load faults move from run to run with
the router's detours: this time the scan enable leaf of the CB capture
registers was routed through the congested gap (4.3 ns of slew). Both have
their cause in the placement around the coefficient buffer, which the layout
stages cannot cure.

Fixes for the next run
----------------------

A new placement from the current RTL, in which the BIST compare reduces each
quarter word first and every switching port has a buffer. The scan output
workaround in the tree stage is removed, because the stitch now leaves a
single driver and the workaround would have taken the new port buffer away.

Not checked: DRC, LVS, antennas after fill, IR drop.
