closure-1: macro clock pins off shared leaves, scan enable repaired on routes
=============================================================================

The placed database was built from the sources at commit ``315d69c``, and the
layout stages were run on it twice: once as committed (the stages of layout-8),
and once with three changes to the tree and routing stages. The placed database
was identical to the one that the full sign-off build of that commit made, so
the two runs differ only in those changes.

- A macro clock pin now leaves its leaf even where the leaf also drives
  registers, and climbs one buffer level at a time while the fanout limit of 8
  and the lead limit of 0.25 ns ahead of the registers' mean allow. Before, only
  a leaf that drove macro pins alone was taken out.
- The tree stage frees only ``scan_en`` for its design repair. ``scan_mode``
  stays held, since it is static through a test. The pass still buffers 620
  nets (671 buffers, against 729 on 645 nets with both freed), so most of the
  nets that layout-8 counted were not behind ``scan_mode``.
- Design repair on global routes frees ``scan_en`` as well, so that the scan
  enable tree is repaired against its routed wires.

Results
-------

Slack and electrical figures are sign-off's (``--only slack,electrical``, and
``clocks`` as well for closure-1). Clock figures are the project's clock report
on the extracted layout at the slow corner.

===============================  ==============  ==============
figure                           as committed    closure-1
===============================  ==============  ==============
setup WNS / TNS, func slow       +0.272 / 0      +0.309 / 0
hold WNS, every mode             +0.071 ns       +0.055 ns
slew, capacitance (pins over)    0 / 0           0 / 0
clk latest (insertion)           2.924 ns        2.927 ns
clk skew                         0.327 ns        0.426 ns
clk port register mean           2.717 ns        2.720 ns
earliest macro clock pin         2.598 ns        2.501 ns
global route, edges short        137             140
router violations                405             405
cells, without fill              58,098          58,498
cell area, without fill          1,207,454 um2   1,212,567 um2
===============================  ==============  ==============

The clock report of closure-1::

  corner   latest earliest     skew late_max macro_lo macro_hi port_mean reg_mean  ports
  slow      2.927    2.501    0.426    3.103    2.501    2.741    2.720    2.742    413
  fast      1.297    1.136    0.160    1.379    1.136    1.222    1.213    1.221    413
  PASS

Sign-off's clock figures for closure-1 were ``clock_skew_ns=0.355`` and
``port_skew_ns=0.193``, with the clocks check passed.

Causes
------

The three misses of layout-8 do not appear on this placement, even with the
stages as committed. The placement of layout-8 came from an older netlist and
floorplan, in which the reference buffer macros shared leaves with capture
registers and the scan enable leaves ran through congestion. Here the tree
comes out at 2.53 to 2.72 ns at the estimate, the latest sink after extraction
is a BIST quarter register at 2.927 ns, and the worst setup path is still a
reference buffer read into the BIST compare::

  0.3085 u_rbuf.g_macro[1].u_sram.u_macro to u_mbist.quarter_all[41]$_DFF_P_

The climb moved the five RB macros up one level, which gave that path 37 ps. It
also took the HM macro 0 up two levels, to 0.24 ns ahead of the registers' mean
after extraction. That pin is the new earliest sink and sets the skew of
0.43 ns, which is within 0.6 ns.

After routing, the memory group branches arrive later against the rest than
the estimate says. Extraction takes 0.17 ns off the average sink but only
0.08 ns off the CB and BIST branches, which puts the BIST quarter registers
last.

All 405 router violations are shorts between VDD and VSS on TopMetal1, 2 um
wide, at each of the six TopMetal2 taps (x = 502 to 504 um, 534.5 to 536.5 um
and so on), one every 30 um in y. The VDD tap vias at x = 504.0 um sat on the
VSS strap centred at 502.0 um. The tap script was corrected after this
placement (``dca013d``), and closure-2 routes clean. No signal violations were
left.

Not checked: DRC, LVS, IR drop, antennas after fill, and sign-off's routing
check, which were outside the ``--only`` list.
