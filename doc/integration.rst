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
Pins, release run r11, die 3157 x 2105 um
-----------------------------------------------------
edge   pins        count  layer   along the edge (um)
=====  ==========  =====  ======  ===================
east   ``bs_*``    75     Metal3  1805.6 to 1961.0
north  ``rin_*``   68     Metal2  2284.3 to 2841.1
north  ``rout_*``  68     Metal2  2291.5 to 2473.9
south  ``clk``     1      Metal2  1139.5 to 1139.5
south  ``ring_*``  5      Metal2  1206.7 to 1245.1
south  ``rst_n``   1      Metal2  1141.9 to 1141.9
south  ``scan_*``  34     Metal2  1619.5 to 2476.3
south  ``tap_*``   8      Metal2  1254.7 to 1317.1
west   ``vid_*``   20     Metal3  617.0 to 1364.6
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
Clock at the port registers, release run r11 (ns)
---------------------------------------------------------------
corner  earliest  mean   latest  model tree min  model tree max
======  ========  =====  ======  ==============  ==============
slow    2.644     2.770  2.854   2.529           2.955
typ     1.686     1.775  1.824   1.627           1.916
fast    1.136     1.199  1.238   1.094           1.304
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
Port arcs of the timing models, release run r11 (ns, worst pin of each interface, 0.1 ns edges, 20 fF)
----------------------------------------------------------------------------------
interface   corner  budget  setup   margin   hold    margin  clock to out  margin
==========  ======  ======  ======  =======  ======  ======  ============  =======
video       slow    3.3     0.653   +1.360   2.226   +0.494  3.912         +3.641
video       typ     3.3     0.399   +2.609   1.433   +0.292  2.494         +4.064
video       fast    3.3     0.258   +3.326   0.971   +0.178  1.673         +4.309
reference   slow    4.2     0.041   +1.072   2.281   +0.439  5.241         +1.412
reference   typ     4.2     0.012   +2.096   1.474   +0.251  3.311         +2.347
reference   fast    4.2     0.002   +2.682   0.991   +0.158  2.239         +2.843
bitstream   slow    3.75    0.470   +1.093   2.125   +0.595  4.065         +3.038
bitstream   typ     3.75    0.274   +2.284   1.378   +0.347  2.602         +3.506
bitstream   fast    3.75    0.170   +2.964   0.946   +0.203  1.746         +3.786
core reset  slow    3.3     -0.833  +2.846   1.347   +1.373  -             -
core reset  typ     3.3     -0.540  +3.548   0.875   +0.850  -             -
core reset  fast    3.3     -0.360  +3.944   0.586   +0.563  -             -
scan        slow    3.3     -0.132  +2.145   2.224   +0.496  -             -
scan        typ     3.3     -0.104  +3.112   1.426   +0.299  -             -
scan        fast    3.3     -0.110  +3.694   0.962   +0.187  -             -
ring        slow    16      3.889   +19.861  -0.859  +0.809  4.584         +19.166
ring        typ     16      2.464   +21.286  -0.507  +0.457  2.943         +20.807
ring        fast    16      1.644   +22.106  -0.317  +0.267  1.996         +21.754
TAP         slow    40      5.731   +54.019  -0.594  +0.544  3.827         +55.923
TAP         typ     40      3.557   +56.193  -0.348  +0.298  2.447         +57.303
TAP         fast    40      2.386   +57.364  -0.225  +0.175  1.670         +58.080
==========  ======  ======  ======  =======  ======  ======  ============  =======

The smallest margin is the reference inputs' hold at the fast corner, 0.158 ns.

Power supply
----------------------------------------------------------------------------------

The block has one supply, ``VDD`` at 1.2 V, and ground ``VSS``. Its only supply pins
are three TopMetal2 straps per net, running north to south over the block's full height
at one sixth, one half and five sixths of its width, where the chip's TopMetal2 straps
must cross it. Supply enters only at the six points per net where those straps meet the
north and south edges. The macros are supplied through Metal5 straps over them, joined
to TopMetal1.

===  =========  ========================  ========
Supply feed points, release run r11
--------------------------------------------------
net  layer      x (um)                    y (um)
===  =========  ========================  ========
VDD  TopMetal2  542.49, 1594.97, 2647.45  12, 2090
VSS  TopMetal2  509.99, 1562.47, 2614.95  12, 2090
===  =========  ========================  ========

The static drop limit of the Cuamba-XSE specification is 2% per rail at 1.25 times
full-load power, shared between the block and the chip's grid because their drops add.
The block's drop is taken at the sign-off command's full-load power (45.45 mW at the
typical corner) and scaled with current.

===  ============  =========  ==============  =========  ==========
Static drop, release run r11, sign-off power 45.45 mW
-------------------------------------------------------------------
net  full load mV  of supply  1.25 x full mV  of supply  left of 2%
===  ============  =========  ==============  =========  ==========
VDD  3.65          0.304%     4.56            0.380%     1.62%
VSS  3.49          0.291%     4.36            0.363%     1.64%
===  ============  =========  ==============  =========  ==========

The chip's grid may therefore drop 1.62% (19.4 mV) per rail at 1.25 times the block's
full-load current, measured at the six feed points.

Power at the three loads
-------------------------------------------------------------------

Power is computed at the typical corner from the activity of the final netlist in the
testbench over each load's window, with the extracted wires of the final layout. The
limits of the Cuamba-XSE specification are shares of full-load power: at idle the
standard cells only (no macro is selected there), at partial load the whole block.

=======  =============  ===========  ======  =======  =====  ==========================  =====
Power at the three loads, release run r11 (mW, typical corner)
----------------------------------------------------------------------------------------------
load     clock network  other logic  macros  leakage  total  limited figure              limit
=======  =============  ===========  ======  =======  =====  ==========================  =====
full     13.85          19.58        4.89    0.021    38.34  (reference)                 -
idle     0.85           0.13         0.00    0.020    1.00   cells 1.00, 2.6% of full    15%
partial  8.54           8.78         1.93    0.020    19.27  total 19.27, 50.3% of full  55%
=======  =============  ===========  ======  =======  =====  ==========================  =====

The clock network is the tree's buffers and the clock gates. Other logic is every
register and gate outside it, and the macros' figure is their own switching. Leakage is
that of all cells and macros.

The sign-off command reads more than the project's script at every load on the same
activity: in release run r09 45.25 mW against 38.15 mW at full load, 0.97 mW against
0.88 mW at idle and 22.94 mW against 19.03 mW at partial load, each measured in a run
of its own over the same window. In r05 the two were compared pin by pin at full load:
the activities agree, and the whole difference lies in the internal power of the scan
flip-flops (``sg13g2_sdfrbpq_1``). Their clock pin carries power tables conditioned on the
register's state and one table without a condition for the remaining states. The
project's timer gives the unconditioned table only the probability that no condition
covers, and the sign-off command's timer adds it on top of the conditioned ones. A
register clocked at 120 MHz with its data at half duty shows it (3.90 uW against
2.64 uW). The limits hold under both readings: partial load is 49.9% of full by the
project's script and 50.7% by the sign-off command. The static drop above uses the
sign-off command's higher figure.

Power by unit, release run r09 (mW, typical corner, project's power script; clock trees by
root-gate branch)

====================  =====  ====  =======
unit                  full   idle  partial
====================  =====  ====  =======
dquant                6.80   0.00  2.74
cbuf                  4.93   0.00  1.42
coder                 3.55   0.00  1.77
hdwt                  2.06   0.00  0.81
lbuf                  1.92   0.00  0.47
vdwt                  1.92   0.00  0.63
hbuf                  0.85   0.00  0.43
bsout                 0.80   0.00  0.38
vin                   0.45   0.00  0.18
rin                   0.30   0.00  0.19
rout                  0.30   0.00  0.15
rbuf                  0.19   0.00  1.21
rc                    0.17   0.00  0.16
ring                  0.07   0.07  0.07
mbist                 0.05   0.00  0.02
top                   0.03   0.00  0.02
tap                   0.03   0.03  0.03
top level             0.03   0.01  0.02
clock tree, dquant    3.47   0.00  1.75
clock tree, coder     2.74   0.00  1.39
clock tree, front     2.44   0.00  1.62
clock tree, hdwt      1.47   0.00  0.74
clock tree, trunk     0.67   0.63  0.66
clock tree, bsout     0.61   0.00  0.29
clock tree, cb        0.50   0.00  0.32
clock tree, rin       0.34   0.00  0.15
clock tree, lb        0.25   0.00  0.13
clock tree, cbuf      0.21   0.00  0.13
clock tree, rout      0.20   0.00  0.09
clock tree, hm        0.19   0.00  0.11
clock tree, rb        0.17   0.00  0.41
clock tree, rc        0.14   0.00  0.13
clock tree, rbuf      0.10   0.00  0.27
clock tree, ring_clk  0.08   0.08  0.08
clock tree, hbuf      0.06   0.00  0.03
clock tree, tap_tck   0.02   0.02  0.02
all                   38.15  0.88  19.03
====================  =====  ====  =======

Registers and logic belong to the unit that names them; a gate without a unit's name goes
to the unit of the nearest register or macro that it feeds. Each clock tree is counted
once, under the branch of its root gate, and the trunk is the tree from the ``clk`` pin to
the root gates and to the registers that have none (synchronizers and reset stages).
At idle every root gate is closed and no macro is selected, so idle is the trunk, the
ring and TAP trees, the synchronizers and leakage. At partial load the quantizer, coder
and transforms are open exactly in the cycles in which their registers change, the
front branch in 57% of the cycles (a video beat or a precinct's transform), the
reference input in 14% and the control unit in 0.1%. The power account
(``make power-account``) gives each load by branch, unit and memory group.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. ``scan_mode`` bypasses the
reset synchronizers and holds every macro select low, ``scan_en`` selects shift and opens
every clock gate. The tester shifts at 20 MHz, so a chain load takes 723 cycles
(36.2 us).

========  =========  ==============  ======================
Scan chains, release run r11
----------------------------------------------------------
chains   registers  lockup latches  clocks in shift order
=======  =========  ==============  ======================
0        725        2               tap_tck, ring_clk, clk
1 to 14  725        0               clk
15       726        0               clk
=======  =========  ==============  ======================

Chain 0 crosses from the test data register's registers to the ring's and then to the
core through lockup latches (``sg13g2_dllrq_1``).

Spare cells
-----------

The layout carries groups of spare cells so that a fix after tape-out can be made in
metal only. A group holds 16 cells, about 265 um2, named ``spare_<group>_<cell>``:

==========  ====================  =========================================
cells       master                inputs held
==========  ====================  =========================================
dff0, dff1  ``sg13g2_sdfrbpq_1``  D, SCD, SCE and CLK low, RESET_B high
nand0, 1    ``sg13g2_nand2_1``    high
nor0, 1     ``sg13g2_nor2_1``     low
inv0, 1     ``sg13g2_inv_1``      low
mux0, 1     ``sg13g2_mux2_1``     high
xor         ``sg13g2_xor2_1``     low
aoi         ``sg13g2_a21oi_1``    high
oai         ``sg13g2_o21ai_1``    high
buf         ``sg13g2_buf_4``      low
tielo       ``sg13g2_tielo``      drives ``spare_<group>_low``
tiehi       ``sg13g2_tiehi``      drives ``spare_<group>_high``
==========  ====================  =========================================

Each group lies on two rows about 36 um wide, fixed in place, with every output open, so
the spares are on no scan chain and no clock tree and draw leakage only.

The groups are chosen on the timed global placement as a set cover. Candidate places lie
on two rows that both hold a group, every 20 um along the rows and on every fifth row.
The standard cells, the pins of the signal ports and the rows within 60 um of the core's
edges, where repair later puts buffers where no cell stood at placement, are taken in
20 um bins, each by the bounding box of the centres in it. A place covers a bin when
every centre of the bin lies within 285 um (Manhattan) of the group's centre, and the
remaining 15 um is left for the cells that move after the groups are fixed. Groups are
first chosen greedily, each covering the most bins still open, with ties going to a
region below its share. A group whose every bin another group covers is then dropped,
and two groups give way to one place that covers every bin that only they cover.

The 300 um reach sets the count, not the share of 30 groups in proportion to the cells
of each region. A group reaches 0.18 mm2, and the standard cells spread over the whole
outline except the macros, so even centres on the best lattice, free to stand over the
macros and with no margin, need 42 groups. The cover takes 70 groups on the release
layout, and every region gets at least its share:

=============  ================  =====  ======
region         standard cells    share  groups
=============  ================  =====  ======
west band                 3,277      2       7
west column              18,304     11      16
middle column            11,949      7      20
channel                   7,543      5       8
east column               8,554      5      19
=============  ================  =====  ======

A fix takes a spare by disconnecting the inputs it needs from the tie nets and wiring them,
and its output, in the metal layers. Inputs it leaves unused stay on the tie nets. A spare
flip-flop gets its clock from a leaf of the branch whose registers it joins, and its scan
input and output into that leaf's place in the chain, with RESET_B moved to the branch's
reset where the fix needs one.

Clock leaves for the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A leaf is a clock buffer whose output drives register clock pins. A leaf has two free
places when it drives at most 6 pins, under the fanout limit of 8. A root gate's registers
lie around a group when at least 4 of them are within 100 um (Manhattan) of the group's
centre. For every group and every root gate whose registers lie around it, a leaf of that
gate's branch with two free places stands within 50 um of the group, so that the clock
wire of a spare flip-flop stays inside the leaf's hold margin.

The clock tree stage makes these leaves once the tree is built, before the root depth is
set and the tree is repaired. Where a branch has no such leaf near a group, a leaf with
room up to 160 um away moves to 40 um from the group, where its registers stay within
120 um of it. Otherwise a full leaf within 200 um gives the registers nearest the group,
about half of its pins, to a new buffer of its own master beside the group at the same
depth: on the leaf's input net where a buffer drives the leaf, or below a copy of the
leaf's local clock gate (same clock, enable and test enable) where a gate drives it, since
a gate drives one buffer at most. The moved registers keep their enable. New cells and
nets are named ``clk_spare_<group>_<n>_buf``, ``clk_spare_<group>_<n>_gate`` and
``clk_spare_<group>_<n>``. ``make spare-leaves`` lists the nearest leaf with two free
places for every pair and fails when one is farther than 50 um.

Spare groups, release run r11 (um, middle of a group)

========  ======  ======  =============
group     x       y       region
========  ======  ======  =============
spare_00  27.8    1716.1  west band
spare_01  27.8    279.7   west band
spare_02  67.2    1205.8  west band
spare_03  165.6   752.2   west band
spare_04  185.3   884.5   west band
spare_05  205.0   619.9   west band
spare_06  224.6   2037.4  west band
spare_07  244.3   1413.7  west column
spare_08  283.7   34.0    west column
spare_09  441.1   298.6   west column
spare_10  441.1   1678.3  west column
spare_11  480.5   1130.2  west column
spare_12  578.9   601.0   west column
spare_13  598.6   1942.9  west column
spare_14  697.0   1394.8  west column
spare_15  775.7   922.3   west column
spare_16  815.0   1829.5  west column
spare_17  815.0   15.1    west column
spare_18  834.7   336.4   west column
spare_19  952.8   2056.3  west column
spare_20  952.8   1186.9  west column
spare_21  952.8   582.1   west column
spare_22  1051.2  1546.0  west column
spare_23  1129.9  260.8   middle column
spare_24  1188.0  884.5   middle column
spare_25  1247.0  846.7   middle column
spare_26  1267.7  1867.3  middle column
spare_27  1287.4  1338.1  middle column
spare_28  1307.0  1867.3  middle column
spare_29  1326.7  563.2   middle column
spare_30  1405.4  34.0    middle column
spare_31  1405.4  1848.4  middle column
spare_32  1425.1  1375.9  middle column
spare_33  1582.6  1092.4  middle column
spare_34  1602.2  336.4   middle column
spare_35  1661.3  1659.4  middle column
spare_36  1680.0  808.9   middle column
spare_37  1700.6  2037.4  middle column
spare_38  1759.7  1338.1  middle column
spare_39  1897.4  34.0    middle column
spare_40  1936.8  582.1   middle column
spare_41  1936.8  1867.3  middle column
spare_42  1995.8  317.5   middle column
spare_43  2044.3  997.9   channel
spare_44  2083.7  1470.4  channel
spare_45  2094.2  1905.1  channel
spare_46  2133.6  1848.4  channel
spare_47  2133.6  1111.3  channel
spare_48  2152.3  865.6   channel
spare_49  2241.1  1432.6  channel
spare_50  2260.8  449.8   channel
spare_51  2350.1  34.0    east column
spare_52  2389.4  2018.5  east column
spare_53  2409.1  563.2   east column
spare_54  2487.8  1659.4  east column
spare_55  2536.3  941.2   east column
spare_56  2595.4  1168.0  east column
spare_57  2645.3  260.8   east column
spare_58  2724.0  563.2   east column
spare_59  2743.7  1942.9  east column
spare_60  2752.8  1432.6  east column
spare_61  2881.4  2056.3  east column
spare_62  2940.5  15.1    east column
spare_63  2959.2  865.6   east column
spare_64  2999.5  1716.1  east column
spare_65  3038.9  260.8   east column
spare_66  3091.2  1262.5  east column
spare_67  3091.2  1111.3  east column
spare_68  3110.9  506.5   east column
spare_69  3117.6  1772.8  east column
========  ======  ======  =============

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

Bitstream
------------------------------------------------------------------------------------

The block sends one packet per precinct and ends a frame with EOC in the packet of its
last precinct. When the source cuts a frame inside a line pair, the EOC can come instead
as a packet of its own: one word with ``FF 11`` in bytes 0 and 1, ``bs_tkeep`` = ``03``
and no reference packet beside it (interface specification, section Bitstream). A
receiver takes that packet as the end of the frame. It is not a short or lost precinct
and must not be dropped, and it differs from the closing beat of a BIST abort, which has
``bs_tkeep`` = 0.

Reference streams
------------------------------------------------------------------------------------

The frame-buffer DMA must keep one stream packet per precinct on both reference streams
and mark precinct 0 with ``tuser``. After a core reset, a BIST run or a change of width
or height the block discards reference words until ``rin_tuser``, so the DMA may restart
its read pointer at any frame start. A packet of the wrong length, for example after a
read error, costs the intra coding of its own precinct only. The block holds its buffer
half until that precinct starts, so the DMA may go on with the next packets at once.
