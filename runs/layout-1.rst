layout-1: first pass from placement to GDS
==========================================

The first pass took the placed database through the clock tree, global and
detailed routing, fill, the GDS merge and the views, to see every miss at once.
The tree was built with a skew bound of 0.3 ns and clusters of 8, repair ran at
placement, after the tree and on global routes, with a hold margin of 0.1 ns.
Each step ran to its end, but the layout is not clean.

Results
-------

Slack is from the extracted layout in the views' sessions, one corner each.

=========================  =====================  ======================
figure                     after the tree         final
=========================  =====================  ======================
setup WNS, slow            -0.18 ns (estimate)    -0.31 ns
hold WNS, slow / fast      0.10 ns (estimate)     -0.07 / -0.05 ns
global route overflow      n/a                    1804 gcell edges
router violations          n/a                    3761
antenna violations (nets)  n/a                    310
clk latest / skew          2.81 / 0.25 ns         3.29 / 0.89 ns
port register mean, slow   2.74 ns                2.56 ns
=========================  =====================  ======================

Causes
------

Synthesis ties the scan outputs low through port buffers, and the chain stitch
only removes tie cells, so every ``scan_out`` port had two drivers. Repair
stopped there at global route (RSZ-9360). The clock tree stage now removes the
second driver, and the stitch script should do it.

Global routing left overflow at the coefficient buffer column: 3% of the die
asks for more than the router can fill, up to 206% at (1181, 1037) um, which
is the west mouth of the 20 um gap between the backs of the second and third
CB pairs. The nets there are ``u_cbuf.capture[*]`` and the bank multiplexer
behind them. The bank multiplexer takes its inputs from three channels, so its
cells are placed at the centroid, which falls into the back gaps and the 56 um
corridor between the LB and CB columns. The router's violations sit in the same
places (822 in the 200 um square at (1000, 1000), 689 at (1200, 1000), 623 at
(1800, 1000)), and it stopped after seven rounds because the count fell too
slowly. The remaining shorts and spacing faults are on Metal2 to Metal5 (1374
Metal5 shorts).

The clock tree met its limits at the placement estimate but not after
extraction. Extraction gives about 0.14 ns less latency than the estimate, so
the port registers' mean fell to 2.56 ns. The eight registers
``u_cbuf.capture[88:95]`` came 0.45 ns after the 99th percentile (3.29 ns),
because their leaf net runs through the congested gap. Without them the
registers span 2.49 to 2.96 ns.

The setup misses left are the read paths from the macros: the BIST comparators
(``u_mbist.any_one``, ``u_mbist.all_one``) take the macro output without a
capture register, and the CB capture registers themselves.

Fixes for the next run
----------------------

- Tree skew bound 0.15 ns, which raises the tree to about 3.0 ns at the
  estimate and leaves the extracted mean inside 2.7 to 3.0 ns.
- Macro clock pins taken one buffer level up the tree, for the read paths.
- The back gaps and the LB to CB corridor need to be kept free of logic in
  placement, or widened in the floorplan. This is outside the layout stages.

Not checked: DRC and LVS of the GDS, IR drop, and sign-off's own timing.
