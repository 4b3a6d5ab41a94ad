layout-2: tighter tree, macros a level early
============================================

The tree was rebuilt with a skew bound of 0.15 ns in place of 0.3 ns, and every
leaf buffer that drove only macro clock pins was taken out, so that the macros
hang one level higher than the registers around them. Routing was unchanged.
This run was also the first to go through sign-off's slack and electrical
checks, on a copy of the configuration that points at this layout and reads the
kit's technology LEF (see below).

Results
-------

===========================  ===========  ===========
figure                       layout-1     layout-2
===========================  ===========  ===========
setup WNS, slow (sign-off)   n/a          -0.41 ns
setup TNS, slow (sign-off)   n/a          -2.76 ns
hold WNS (sign-off)          n/a          -1.76 ns
global route overflow        1804         1913
router violations            3761         3890
clk port register mean       2.56 ns      2.87 ns
clk latest / skew            3.29 / 0.89  3.44 / 0.70
===========================  ===========  ===========

Sign-off's lines::

  fail setup/func/slow_1p08V_125C: -0.4105 ns (at least 0), u_cbuf.g_macro[1].u_sram.u_macro/A_DOUT[29] to u_cbuf.capture[93]$_DFFE_PP_/D; 19 of 25479 endpoints miss, by 2.76 ns in all
  fail hold/shift/slow_1p08V_125C: -1.7574 ns (at least 0), u_tap.u_status.dst_ack$_DFF_PP0_/Q to u_tap.u_status.u_ack_sync.meta$_DFF_PP0_/D; 107 of 23075 endpoints miss, by 143.7 ns in all
  fail slew/func/slow_1p08V_125C: 6 pins over; worst u_cbuf.capture[81]$_DFFE_PP_/RESET_B 3.184 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 16 pins over; worst load_slew14696/X 359.6 fF (at most 300)

Causes
------

The port registers now sit inside their window, but the registers on the
congested leaves of the coefficient buffer (``u_cbuf.capture[32:40]``,
``[88:95]``, ``[227]``, ``[230]``) arrive 0.2 to 0.45 ns after the rest. Their
leaf nets carry up to 0.6 pF of detoured wire. Without them the registers span
2.79 to 3.09 ns, so the tree is still about 0.1 ns too deep for the 3.0 ns cap.

The hold misses are all in shift mode, on the crossings from the ring and TAP
registers into the core's synchronizers. The ring and TAP trees are about
1.0 ns deep and the core tree about 3.0 ns, and shift mode times the three
clocks as one 50 ns clock without the crossing exceptions. The setup misses are
the macro read paths into the congested capture registers and the BIST
comparators. The slew and load faults are on nets that the router detoured
round the congestion.

Sign-off could not read the first DEF: the design was built with the kit's
technology LEF, whose top via rules are named ``viaTop1Array`` and
``viaTop2Array``, while sign-off reads the flow platform's LEF, which names them
``viagen56`` and ``viagen67`` (ODB-0421). The figures above come from a copy of
the configuration with ``[platform] lef`` set to the kit's LEFs.

Fixes for the next run
----------------------

- Skew bound 0.2 ns, with buffers added at the root of ``clk`` until the
  estimate reaches 2.85 ns (extraction comes out about 0.13 ns lower).
- The ring and TAP trees delayed at their roots to within 0.2 ns of the core
  tree, for hold in shift mode.
- Hold repair after antenna repair on global routes, so that no later step
  takes its margin.

Not checked: DRC, LVS, antennas after fill, IR drop.
