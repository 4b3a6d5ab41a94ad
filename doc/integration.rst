Integration notes
=================

``xse_top`` is delivered as a hardened block with the views below. This document gives
what chip integration needs beyond the interface specification. Every figure comes from
the release run named with its table. ``python3 flow/integration.py --build BUILD --run
NAME`` prints the tables of this document from one run's build folder (the power table
comes from ``make power`` into the same folder), so they are renewed from one run when the
layout changes.

Views
-----

``make views`` builds every view from the final layout database. The LEF and the three
Liberty files are also kept in ``views/``, and the sign-off command holds those copies to
the ones it finds built. ``make views-update`` renews the copies after a release run.
A rebuild from the same database gives byte-identical files, and none of them names a
build path.

==================  ==========================  =======================================
view                file                        made by
==================  ==========================  =======================================
GDS                 ``final.gds``               the router's DEF merged with the kit's
                                                cell and SRAM layouts
abstract            ``xse_top.lef``             abstract of the final layout, every
                                                layer in use blocked over the die
timing models       ``xse_top_slow.lib``,       the timing model of the block with the
                    ``xse_top_typ.lib``,        extracted wires and the functional
                    ``xse_top_fast.lib``        constraints, one session a corner
netlist             ``xse_top.v``               the routed netlist, without supply pins
parasitics          ``xse_top_slow.spef``,      extraction with the kit's rule file,
                    ``xse_top_typ.spef``,       one a corner
                    ``xse_top_fast.spef``
constraints         ``xse_top_func.sdc``,       each mode's constraints as the timer
                    ``xse_top_shift.sdc``,      holds them after reading the slow
                    ``xse_top_mbist.sdc``       parasitics, port budgets resolved
==================  ==========================  =======================================

The kit ships one extraction rule set, so the three SPEF files carry the same nominal RC
(they differ in the last digit only). The sign-off command times the block with its own
maximum and minimum RC extractions.

The timing models leave out the driving cell of the constraints, because the chip brings
its own drivers. The constraints in the SDC files are referenced to the clock arrival
at one register near the mean of the tree (``-reference_pin``), which is how the port
budgets below are stated.

Outline and pins
---------------------------------------------------------------------------------------

The block is a 3:2 rectangle, wider than tall, with its core inset by 10 um. Signal pins
are on Metal2 on the north and south edges and on Metal3 on the east and west edges.

=====  ==========  =====  ======  ===================
Pins, release run r07, die 3157 x 2105 um
-----------------------------------------------------
edge   pins        count  layer   along the edge (um)
=====  ==========  =====  ======  ===================
east   ``bs_*``    75     Metal3  1805.6 to 1961.0
north  ``rin_*``   68     Metal2  2284.3 to 2843.5
north  ``rout_*``  68     Metal2  2293.9 to 2493.1
south  ``clk``     1      Metal2  1139.5 to 1139.5
south  ``ring_*``  5      Metal2  1185.1 to 1305.1
south  ``rst_n``   1      Metal2  1141.9 to 1141.9
south  ``scan_*``  34     Metal2  1619.5 to 2476.3
south  ``tap_*``   8      Metal2  1331.5 to 1432.3
west   ``vid_*``   20     Metal3  581.3 to 1324.7
=====  ==========  =====  ======  ===================

Signals use Metal1 to Metal5 only. The abstract blocks every layer from Metal1 to
TopMetal2 over the whole die, so the chip routes no signal over the block. The chip's
TopMetal2 straps land on the block's supply pins, which lie inside that blockage.

Clocks
------

``clk`` (120 MHz), ``ring_clk`` (25 MHz) and ``tap_tck`` (10 MHz) are asynchronous to
each other. The block's clock tree is built to the insertion cap that the chip sets for
its neighbours. The chip's tree must balance the capture block and the frame-buffer DMA
to the mean arrival of ``clk`` at the block's port registers, at every corner. The
figures below have ``clk`` driven by ``sg13g2_buf_4``, as in the constraints. The timing
models carry the tree as its minimum and maximum clock tree paths, here at a 0.1 ns edge.

======  ========  =====  ======  ==============  ==============
Clock at the port registers, release run r07 (ns)
---------------------------------------------------------------
corner  earliest  mean   latest  model tree min  model tree max
======  ========  =====  ======  ==============  ==============
slow    2.646     2.758  2.809   2.568           2.960
typ     1.697     1.765  1.799   1.686           1.915
fast    1.142     1.188  1.216   1.139           1.307
======  ========  =====  ======  ==============  ==============

The ring and test data register ports are timed at their own clock pins. The trees of
``ring_clk`` and ``tap_tck`` are padded at their roots to the depth of the ``clk`` tree,
because in scan shift the tester drives the three clocks as one and the crossings'
paths are timed between them. Their inputs therefore carry delay cells for hold against
a change at the clock pin, and the port arcs below include the deeper trees. During scan
shift every clock runs at 20 MHz with ``scan_en`` and ``scan_mode`` high.

Port budgets
---------------------------------------------------------------

Each budget is the part of the period that belongs outside the block, counted from the
mean port-register arrival for the ``clk`` interfaces and from the clock pin for the ring
and the TAP. The table reads the timing models as an integrator does: the worst pin of
each interface, 0.1 ns edges, 20 fF on outputs. The setup margin is what is left of
``period - budget - 0.25 ns`` after the model's setup time plus the port-register arrival,
the clock-to-output margin what is left of the same after the model's delay less that
arrival, and the hold margin is the arrival less 0.05 ns and the model's hold time. The
periods are 8.333 ns (``clk``), 40 ns (ring) and 100 ns (TAP). The setup margins count
at the slow corner, the hold margins at the fast one. The reset is checked by recovery
and removal.

==========  ======  ======  ======  =======  ======  ======  ============  =======
Port arcs of the timing models, release run r07 (ns, worst pin of each interface, 0.1 ns edges, 20 fF)
----------------------------------------------------------------------------------
interface   corner  budget  setup   margin   hold    margin  clock to out  margin
==========  ======  ======  ======  =======  ======  ======  ============  =======
video       slow    3.3     0.636   +1.389   2.231   +0.477  3.856         +3.685
video       typ     3.3     0.398   +2.620   1.435   +0.280  2.464         +4.084
video       fast    3.3     0.243   +3.352   0.969   +0.169  1.641         +4.330
reference   slow    4.2     0.403   +0.722   2.209   +0.499  5.034         +1.607
reference   typ     4.2     0.215   +1.903   1.438   +0.277  3.178         +2.470
reference   fast    4.2     0.112   +2.583   0.984   +0.154  2.112         +2.959
bitstream   slow    3.75    0.499   +1.076   2.079   +0.629  3.966         +3.125
bitstream   typ     3.75    0.261   +2.307   1.362   +0.353  2.550         +3.548
bitstream   fast    3.75    0.142   +3.003   0.941   +0.197  1.717         +3.804
core reset  slow    3.3     -0.330  +2.355   1.181   +1.527  -             -
core reset  typ     3.3     -0.220  +3.238   0.770   +0.945  -             -
core reset  fast    3.3     -0.155  +3.750   0.525   +0.613  -             -
scan        slow    3.3     -0.326  +2.351   2.223   +0.485  -             -
scan        typ     3.3     -0.223  +3.241   1.432   +0.283  -             -
scan        fast    3.3     -0.178  +3.773   0.959   +0.179  -             -
ring        slow    16      6.102   +17.648  -0.561  +0.511  4.780         +18.970
ring        typ     16      3.841   +19.909  -0.323  +0.273  3.038         +20.712
ring        fast    16      2.572   +21.178  -0.195  +0.145  2.061         +21.689
TAP         slow    40      2.357   +57.393  -0.410  +0.360  3.785         +55.965
TAP         typ     40      1.427   +58.323  -0.230  +0.180  2.429         +57.321
TAP         fast    40      0.945   +58.805  -0.155  +0.105  1.657         +58.093
==========  ======  ======  ======  =======  ======  ======  ============  =======

The smallest margin is the reference inputs' setup at the slow corner, 0.72 ns.

Power supply
----------------------------------------------------------------------------------

The block has one supply, ``VDD`` at 1.2 V, and ground ``VSS``. Its only supply pins
are three TopMetal2 straps per net, running north to south over the block's full height
at one sixth, one half and five sixths of its width, where the chip's TopMetal2 straps
must cross it. Supply enters only at the six points per net where those straps meet the
north and south edges. The macros are supplied through Metal5 straps over them, joined
to TopMetal1.

===  =========  ========================  ========
Supply feed points, release run r07
--------------------------------------------------
net  layer      x (um)                    y (um)
===  =========  ========================  ========
VDD  TopMetal2  542.49, 1594.97, 2647.45  12, 2090
VSS  TopMetal2  509.99, 1562.47, 2614.95  12, 2090
===  =========  ========================  ========

The static drop limit of the Cuamba-XSE specification is 2% per rail at 1.25 times
full-load power, shared between the block and the chip's grid because their drops add.
The block's drop is taken at the sign-off command's full-load power (48.20 mW at the
typical corner) and scaled with current.

===  ============  =========  ==============  =========  ==========
Static drop, release run r07, sign-off power 48.20 mW
-------------------------------------------------------------------
net  full load mV  of supply  1.25 x full mV  of supply  left of 2%
===  ============  =========  ==============  =========  ==========
VDD  3.89          0.325%     4.87            0.406%     1.59%
VSS  3.50          0.292%     4.38            0.365%     1.64%
===  ============  =========  ==============  =========  ==========

The chip's grid may therefore drop 1.59% (19.1 mV) per rail at 1.25 times the block's
full-load current, measured at the six feed points.

Power at the three loads
-------------------------------------------------------------------

Power is computed at the typical corner from the activity of the final netlist in the
testbench over each load's window, with the extracted wires of the final layout. The
limits of the Cuamba-XSE specification are shares of full-load power: at idle the
standard cells only (no macro is selected there), at partial load the whole block.

=======  =============  ===========  ======  =======  =====  ==========================  =====
Power at the three loads, release run r07 (mW, typical corner)
----------------------------------------------------------------------------------------------
load     clock network  other logic  macros  leakage  total  limited figure              limit
=======  =============  ===========  ======  =======  =====  ==========================  =====
full     15.09          20.79        4.89    0.020    40.79  (reference)                 -
idle     1.18           0.46         0.00    0.020    1.66   cells 1.66, 4.1% of full    15%
partial  10.09          9.67         1.93    0.020    21.71  total 21.71, 53.2% of full  55%
=======  =============  ===========  ======  =======  =====  ==========================  =====

The clock network is the tree's buffers and the clock gates. Other logic is every
register and gate outside it, and the macros' figure is their own switching. Leakage is
that of all cells and macros.

In release run r07 the sign-off command reads 48.20 mW at full load and the project's
script 40.79 mW, 7.41 mW apart, as 7.36 mW in r06 and r05, whose runs were compared pin by pin.
In r05 the sign-off command read 48.65 mW at full load from the same final netlist, window
(60,556 to 412,908 ns of the workload), corner and macro power (4.90 mW), with every one
of the 214,554 pins annotated. Pin by pin the activities of the two runs agree, and
per instance the whole difference of 7.35 mW lies in the internal power of the 11,567
scan flip-flops (``sg13g2_sdfrbpq_1``, 19.10 against 11.72 mW). Their clock pin carries
power tables conditioned on the register's state and one table without a condition for
the remaining states. The project's timer gives the unconditioned table only the
probability that no condition covers, and the sign-off command's timer adds it on top of
the conditioned ones. A register clocked at 120 MHz with its data at half duty shows it
(3.90 uW against 2.64 uW, one clock-pin energy per edge being 2.6 uW). The flow
platform's and the kit's Liberty revisions give the same power in the project's timer
(41.29 and 41.30 mW), so the library is not the cause.

The load ratios use the project's figures, because the idle and partial loads are
measured only by the project's script and a ratio needs one timer for both terms, and
because its reading of the conditioned tables is the one that Liberty defines. The
static drop above uses the sign-off command's higher figure, which keeps it on the safe
side.

Partial-load power is set by the clock network (10.09 mW, 46%), then the registers and
gates that switch with the static desktop's 720p60 traffic (9.67 mW) and the macros
(1.93 mW). Leakage (0.02 mW) does not matter. The idle figure (1.66 mW, of which
1.18 mW is clock network) is a floor that partial load also carries: the trunk from the
clock pin to the root gates, the ring and TAP clocks and the registers without a gate.
Against r06 (1.59 mW) the ring clock's tree takes 0.05 mW more and the trunk of ``clk``
0.03 mW more on the new outline, where the ring tree has 12.0 mm of wire against 10.4 mm;
the root pads of the ring and TAP clocks themselves take 4 uW.
In release run r05 the root gates stood beside their units, so the idle and partial
loads clocked a tree across the die up to them (idle clock network 2.01 mW, partial
load 54.8% of full). With the root gates together at the clock root the partial load
is 53.2% of full, 1.8 points under its limit.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. ``scan_mode`` bypasses the
reset synchronizers and holds every macro select low, ``scan_en`` selects shift and opens
every clock gate. The tester shifts at 20 MHz, so a chain load takes 723 cycles
(36.2 us).

=======  =========  ==============  ======================
Scan chains, release run r07
----------------------------------------------------------
chains   registers  lockup latches  clocks in shift order
=======  =========  ==============  ======================
0        722        2               tap_tck, ring_clk, clk
1 to 15  723        0               clk
=======  =========  ==============  ======================

Chain 0 crosses from the test data register's registers to the ring's and then to the
core through lockup latches (``sg13g2_dllrq_1``).

BIST test data register
----------------------------------------------------------

The chip's IEEE 1149.1 TAP owns the instruction register and the controller. It decodes
a BIST instruction of its own choosing and, while that instruction is current, drives
``tap_sel`` together with its Capture-DR, Shift-DR and Update-DR states on
``tap_capture``, ``tap_shift`` and ``tap_update``, with ``tap_tdi`` from its TDI.
``tap_tdo`` goes into the TAP's TDO multiplexer, which retimes it on the falling edge of
TCK. The register is 24 bits long, so the chip's BSDL gives it a length of 24.

==========  ============  ==================================================
bits        field         meaning
==========  ============  ==================================================
0           ``busy``      BIST is running
1           ``done``      a BIST run has ended since ``run`` last rose
2           ``fail``      some macro failed
18:3        ``fail_map``  failing macros, LB0-2, CB0-5, RB0-4, HM0-1 from bit 3
19          ``run``       the ``run`` bit as the core last received it
23:20                     0
==========  ============  ==================================================

The TAP runs BIST with this sequence:

1. Scan a 24-bit value with bit 0 at 0 and pass Update-DR, so that ``run`` is 0.
2. Scan a value with bit 0 at 1 and pass Update-DR. The core starts the run when it
   receives ``run`` = 1 after 0, and aborts any video in progress.
3. Poll with Capture-DR and a 24-bit scan that shifts bit 0 at 1 back in, because every
   Update-DR writes ``run``, until ``busy`` is 0 and ``done`` is 1.
4. Read ``fail`` and ``fail_map``. ``fail`` = 0 is a pass.

The March C- takes 5,120 core cycles on every macro at once (ten operations on each of
the 512 words of the single-port macros, and two passes over the 256 words of the
two-port ones), and the histogram clear after it about 330 more, so a run ends about
46 us after it starts at 120 MHz. A poll takes about 30 TCK cycles (3 us at 10 MHz), so about 16 polls
cover a run. The block then waits for ``vid_tuser`` and ``rin_tuser`` as
after a core reset, and codes the next frame intra.

Resets
------

Each reset is asserted asynchronously and released on its own clock through two flops,
with that clock running. A reset of one domain leaves the others running.

=================  ==========================  =====================================
reset              minimum length              clears
=================  ==========================  =====================================
``rst_n``          3 cycles of ``clk``         the core, BIST and the histograms,
                                               then about 330 cycles of clear with
                                               ``vid_tready`` low
``ring_rst_n``     3 cycles of ``ring_clk``    the ring's shift register and its side
                                               of both crossings
``tap_trst_n``     3 cycles of ``tap_tck``     the data register and its side of both
                                               crossings
=================  ==========================  =====================================

Configuration ring
------------------------------------------------------------------------------------

``ring_sdi`` and ``ring_sdo`` join the chip's configuration daisy chain. The ring's host
shifts the 112-bit configuration with bit 0 first, pulses ``ring_upd`` for one
``ring_clk`` cycle right after the 112th shift, and reads the status that the update
loaded by shifting 112 more bits. A second update may follow once the first transfer has
ended, about 8 ring cycles later.

Reference streams
------------------------------------------------------------------------------------

The frame-buffer DMA must keep one stream packet per precinct on both reference streams
and mark precinct 0 with ``tuser``. After a core reset, a BIST run or a change of width
or height the block discards reference words until ``rin_tuser``, so the DMA may restart
its read pointer at any frame start.
