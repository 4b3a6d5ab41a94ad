layout-3: tree depth set at the root, clocks balanced for shift
================================================================

The tree was built with a skew bound of 0.2 ns, which comes out shallower than
the 0.15 ns tree, and buffers were then added between the ``clk`` port and its
tree until the registers' mean reached 2.85 ns at the placement estimate (two
``sg13g2_buf_16``). The ``ring_clk`` and ``tap_tck`` trees got three
``sg13g2_dlygate4sd3_1`` each at their roots, which brings them to within
0.2 ns of the core tree. On global routes, hold repair now runs after antenna
repair.

Results
-------

Slack, slew and load are sign-off's (``--only slack,electrical``). The clock
figures are the project's clock report at the slow corner on the extracted
layout.

===========================  ============  ============
figure                       layout-2      layout-3
===========================  ============  ============
setup WNS / TNS, func slow   -0.41 / -2.8  -0.43 / -6.1
hold WNS, shift slow         -1.76 ns      -0.13 ns
hold endpoints missed, slow  107           13
recovery WNS, func slow      met           -0.04 ns
router violations            3890          4131
clk port register mean       2.87 ns       2.83 ns
clk register mean            2.89 ns       2.88 ns
clk latest / skew            3.44 / 0.70   3.33 / 0.68
===========================  ============  ============

Sign-off's lines::

  fail setup/func/slow_1p08V_125C: -0.43112 ns (at least 0), u_cbuf.g_macro[3].u_sram.u_macro/A_DOUT[62] to u_mbist.all_one[6]$_DFF_P_/D; 27 of 25479 endpoints miss, by 6.099 ns in all
  fail hold/shift/slow_1p08V_125C: -0.13472 ns (at least 0), scan_in[0] to u_tap_rst_sync.meta$_DFF_PN0_/SCD; 13 of 23075 endpoints miss, by 0.2229 ns in all
  fail hold/shift/fast_1p32V_m40C: -0.07441 ns (at least 0), u_ring.u_cfg.held[1]$_DFFE_PP_/Q to u_ring.u_cfg.dst_data[1]$_DFFE_PP0P_/D; 105 of 23075 endpoints miss, by 6.097 ns in all
  fail recovery/func/slow_1p08V_125C: -0.038733 ns (at least 0), u_core_rst_sync.held$_DFF_PN0_/Q to u_coder.packet_base[2]$_DFFE_PP0P_/RESET_B; 6 of 2016 endpoints miss
  fail port_buffers: 44 ports meet logic with no buffer or pad between: bs_tdata[0], bs_tdata[10], bs_tdata[11], bs_tdata[12], bs_tdata[13] and 39 more

Causes
------

Balancing the ring and TAP trees against the core tree took the shift-mode
hold misses from 1.76 ns to 0.13 ns. What remains is the difference between
the delay cells at the ring and TAP roots and the buffers of the core tree
across corners (0.07 ns at the fast corner), and the scan input into the TAP
reset synchronizer. Hold in shift mode is not repaired by the flow, which only
loads the functional constraints.

The port registers stay inside their window. The registers on the congested
leaves still decide the insertion and the skew, as in layout-2. The deeper
tree under the core reset synchronizer adds to its reset path, which is a
chain of about thirty repair buffers from placement, so six resets now miss
recovery by up to 0.04 ns.

The setup misses are the BIST comparators, which take a macro's output
through a reduction without a capture register (``u_mbist.all_one``,
``u_mbist.any_one``, 6.5 ns clock to output plus five gates), and the capture
registers on the congested leaves. Both have to be mended outside the layout
stages, in the RTL and the floorplan.

The output ports of the bitstream and others are driven straight from
registers. Placement adds no port buffers, so the port buffer item fails.

Not checked: DRC, LVS, antennas after fill, IR drop.
