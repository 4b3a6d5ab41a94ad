layout-6: bounded macro lead, and the cost of the delayed TAP tree
==================================================================

A macro's clock pins moved up a level only where the new arrival stayed within
0.25 ns of the registers' mean at the estimate (11 moves in place of 22). The
rest was as in layout-5. This was the first run that sign-off read without a
changed configuration, because the floorplan now reads the flow platform's
LEFs, as sign-off does.

Results
-------

===============================  ===========  ===========
figure                           layout-5     layout-6
===============================  ===========  ===========
clk latest (insertion)           3.02 ns      3.09 ns
clk skew                         0.64 ns      0.55 ns
clk port register mean           2.71 ns      2.72 ns
setup WNS, func slow (sign-off)  n/a          -0.11 ns
recovery WNS, shift slow         n/a          -2.62 ns
hold WNS, every mode             n/a          +0.08 ns
router violations                0            0
===============================  ===========  ===========

Sign-off's lines::

  fail setup/func/slow_1p08V_125C: -0.10683 ns (at least 0), scan_in[0] to u_tap.u_run.src_settle[0]$_DFFE_PP0P_/SCD; 2 of 26841 endpoints miss, by 0.1096 ns in all
  fail recovery/shift/slow_1p08V_125C: -2.6166 ns (at least 0), tap_trst_n to u_tap.u_run.src_settle[0]$_DFFE_PP0P_/RESET_B; 50 of 2063 endpoints miss, by 37.92 ns in all
  fail slew/func/slow_1p08V_125C: 33 pins over; worst clockgate$_399/SCE 3.307 ns (at most 2.507)

Causes
------

Skew and the port window now meet. The latest sinks are the capture registers
of the reference buffer (``u_rbuf.capture[1]``, ``[129:132]``) at 3.09 ns.

The TAP tree, delayed at its root by four ``sg13g2_dlygate4sd3_1`` to 3.26 ns
(one step past its target, each step is about 0.6 ns), made hold repair in
shift mode pad the TAP reset input by nine delay cells (about 5.6 ns) for its
removal check. In shift mode the TAP's 40 ns input budget leaves 10 ns of the
50 ns period, and the padding spends it, so 50 resets miss recovery. The same
padding on ``scan_in[0]`` into the TAP domain costs the bound on that crossing
in functional mode.

Fix for the next run
--------------------

The ring and TAP trees keep their own depth. Now that hold repair sees shift
mode, the crossings in that mode are padded where they miss, which costs far
less than delaying the TAP tree.

Not checked: DRC, LVS, IR drop.
