First placement of the full design
==================================

The first full-size netlist (NUM_SETTINGS = 8) synthesized to 38,900 cells, 11,178 of
them registers, and 3.12 mm2 with the macros (2.29 mm2 of them). It was placed on the
3120 um x 2080 um outline at 53.5% utilization of the core, with the scan flip-flops
swapped in and 16 chains stitched after the first global placement. Clocks are ideal at
this stage.

Setup at the slow corner missed by 0.67 ns in ``func``:

::

  u_cbuf.g_macro[1].u_sram.u_macro/A_ADDR[4]   8.30   8.97   -0.67 (VIOLATED)
  u_dquant.co_ready$_DFF_PP0_/D                 7.71   8.29   -0.58 (VIOLATED)
  u_mbist.fail_map[13]$_DFFE_PP0P_/D            7.72   7.92   -0.19 (VIOLATED)

Three causes were read from the paths:

- ``halt`` from the control unit reached the coefficient buffer's address multiplexer
  through 2.3 ns of buffering across the die. The address select no longer depends on
  ``halt``, which only masks the selects.
- The quantizer's readiness to the transform was computed from the incoming band and
  index (about 30 levels plus the wire from the transform). Readiness now depends on the
  queue's occupancy alone, and the queue is 16 groups deep to keep the precinct time.
- The BIST compare reduced each macro's 64 output bits and set the fail flags in one
  cycle after the macros' 6.48 ns clock-to-data. The reductions are now registered first.

===========  ========  ========  ==============
run          WNS (ns)  TNS (ns)  hold WNS (ns)
===========  ========  ========  ==============
p01          -0.67     -2.97     -0.58
p02          -0.09     -0.44     -0.52
===========  ========  ========  ==============

The remaining miss in p02 is the registered BIST reduction itself (macro output to
``u_mbist.all_one``, -0.09 ns), within the 5% of the period that placement allows.
Hold is not repaired before the clock tree, so its figure is not yet meaningful.
