Integration notes
=================

``xse_top`` is delivered as a hardened block with the views below. This document gives
what chip integration needs beyond the interface specification. Every figure comes from
the release run named with its table. ``python3 flow/integration.py --build BUILD --run
NAME`` prints the tables of this document from one run's build folder (the power table
comes from ``make power`` into the same folder), so they are renewed from one run when the
layout changes. Release 3.2 hands off the database that release run r16 built from the
RTL on the outline of the specification (section Floorplan).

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
Pins, release run r16, die 3191 x 2127 um
-----------------------------------------------------
edge   pins        count  layer   along the edge (um)
=====  ==========  =====  ======  ===================
east   ``bs_*``    75     Metal3  1828.7 to 1984.1
north  ``rin_*``   68     Metal2  2315.5 to 2826.7
north  ``rout_*``  68     Metal2  2325.1 to 2524.3
south  ``clk``     1      Metal2  1153.9 to 1153.9
south  ``ring_*``  5      Metal2  1211.5 to 1281.1
south  ``rst_n``   1      Metal2  1156.3 to 1156.3
south  ``scan_*``  34     Metal2  1636.3 to 2493.1
south  ``tap_*``   8      Metal2  1259.5 to 1350.7
west   ``vid_*``   20     Metal3  560.3 to 1349.9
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
Clock at the port registers, release run r16 (ns)
---------------------------------------------------------------
corner  earliest  mean   latest  model tree min  model tree max
======  ========  =====  ======  ==============  ==============
slow    2.684     2.803  2.864   2.515           2.970
typ     1.730     1.809  1.851   1.644           1.954
fast    1.176     1.236  1.279   1.129           1.357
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
Port arcs of the timing models, release run r16 (ns, worst pin of each interface, 0.1 ns edges, 20 fF)
----------------------------------------------------------------------------------
interface   corner  budget  setup   margin   hold    margin  clock to out  margin
==========  ======  ======  ======  =======  ======  ======  ============  =======
video       slow    3.3     0.791   +1.189   2.117   +0.636  3.751         +3.835
video       typ     3.3     0.464   +2.510   1.377   +0.382  2.396         +4.196
video       fast    3.3     0.275   +3.272   0.984   +0.202  1.608         +4.411
reference   slow    4.2     0.270   +0.810   2.266   +0.487  4.730         +1.956
reference   typ     4.2     0.125   +1.949   1.482   +0.277  3.034         +2.658
reference   fast    4.2     0.054   +2.593   1.017   +0.169  2.044         +3.075
bitstream   slow    3.75    0.508   +1.022   1.986   +0.767  3.992         +3.144
bitstream   typ     3.75    0.290   +2.234   1.312   +0.447  2.570         +3.572
bitstream   fast    3.75    0.162   +2.935   0.918   +0.268  1.745         +3.824
core reset  slow    3.3     -0.919  +2.899   1.492   +1.261  -             -
core reset  typ     3.3     -0.593  +3.567   0.974   +0.785  -             -
core reset  fast    3.3     -0.401  +3.948   0.662   +0.524  -             -
scan        slow    3.3     0.157   +1.823   2.189   +0.564  -             -
scan        typ     3.3     0.070   +2.904   1.432   +0.327  -             -
scan        fast    3.3     -0.001  +3.548   0.983   +0.203  -             -
ring        slow    16      5.145   +18.605  -0.475  +0.425  5.568         +18.182
ring        typ     16      3.220   +20.530  -0.284  +0.234  3.509         +20.241
ring        fast    16      2.119   +21.631  -0.199  +0.149  2.351         +21.399
TAP         slow    40      3.605   +56.145  -0.448  +0.398  3.792         +55.958
TAP         typ     40      2.255   +57.495  -0.253  +0.203  2.431         +57.319
TAP         fast    40      1.515   +58.235  -0.174  +0.124  1.644         +58.106
==========  ======  ======  ======  =======  ======  ======  ============  =======

The smallest margin is the TAP inputs' hold at the fast corner, 0.124 ns.

Power supply
----------------------------------------------------------------------------------

The block has one supply, ``VDD`` at 1.2 V, and ground ``VSS``. Its only supply pins
are three TopMetal2 straps per net, running north to south over the block's full height
at one sixth, one half and five sixths of its width, where the chip's TopMetal2 straps
must cross it. Supply enters only at the six points per net where those straps meet the
north and south edges. The macros are supplied through Metal5 straps over them, joined
to TopMetal1.

===  =========  ========================  ========
Supply feed points, release run r16
--------------------------------------------------
net  layer      x (um)                    y (um)
===  =========  ========================  ========
VDD  TopMetal2  548.09, 1611.77, 2675.45  12, 2113
VSS  TopMetal2  515.59, 1579.27, 2642.95  12, 2113
===  =========  ========================  ========

The static drop limit of the Cuamba-XSE specification is 2% per rail at 1.25 times
full-load power, shared between the block and the chip's grid because their drops add.
The block's drop is taken at the sign-off command's full-load power (48.06 mW at the
typical corner) and scaled with current.

===  ============  =========  ==============  =========  ==========
Static drop, release run r16, sign-off power 48.06 mW
-------------------------------------------------------------------
net  full load mV  of supply  1.25 x full mV  of supply  left of 2%
===  ============  =========  ==============  =========  ==========
VDD  3.56          0.297%     4.45            0.371%     1.63%
VSS  3.49          0.291%     4.36            0.363%     1.64%
===  ============  =========  ==============  =========  ==========

The chip's grid may therefore drop 1.63% (19.55 mV) per rail at 1.25 times the block's
full-load current, measured at the six feed points.

Power at the three loads
-------------------------------------------------------------------

Power is computed at the typical corner from the activity of the final netlist in the
testbench over each load's window, with the extracted wires of the final layout. The
limits of the Cuamba-XSE specification are shares of full-load power: at idle the
standard cells only (no macro is selected there), at partial load the whole block.

=======  =============  ===========  ======  =======  =====  ==========================  =====
Power at the three loads, release run r16 (mW, typical corner)
----------------------------------------------------------------------------------------------
load     clock network  other logic  macros  leakage  total  limited figure              limit
=======  =============  ===========  ======  =======  =====  ==========================  =====
full     14.90          20.86        5.03    0.021    40.80  (reference)                 -
idle     0.56           0.13         0.00    0.021    0.70   cells 0.70, 1.7% of full    15%
partial  8.84           9.20         1.85    0.021    19.90  total 19.90, 48.8% of full  55%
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
2.64 uW). In release run r14 the limits held under both readings, with partial load at
49.4% of full by the project's script and 50.3% by the sign-off command. In release run
r16 the script gives 48.8%, and the sign-off command's partial-load reading was not run.
The static drop above
uses the sign-off command's higher figure.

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
every clock gate. The tester shifts at 20 MHz, so a chain load takes 726 cycles
(36.3 us).

======  =========  ==============  ===========================
Scan chains, release run r16
--------------------------------------------------------------
chains  registers  lockup latches  clocks in shift order
======  =========  ==============  ===========================
0       759        3               clk, tap_tck, ring_clk, clk
1       759        0               clk
2       760        0               clk
3       759        0               clk
4       760        0               clk
5       759        0               clk
6       760        0               clk
7 to 8  759        0               clk
9       760        0               clk
10      759        0               clk
11      760        0               clk
12      759        0               clk
13      760        0               clk
14      759        0               clk
15      760        0               clk
======  =========  ==============  ===========================

Chain 0 opens with the core clock register nearest ``scan_in[0]``, so that the scan input
stays within the core clock, and crosses from it to the test data register's registers,
to the ring's and back to the core through lockup latches (``sg13g2_dllrq_1``).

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

The groups are chosen on the timed and repaired global placement as a set cover.
Candidate places lie on two rows that both hold a group, every 20 um along the rows and
on every fifth row. The standard cells and the rows within 60 um of the core's edges,
where later repair puts buffers where no cell stood at placement, are taken in 20 um
bins, each by the bounding box of the centres in it. A place covers a bin when every
centre of the bin lies within 285 um (Manhattan) of the group's centre, and the
remaining 15 um is left for the cells that move after the groups are fixed. Groups are
first chosen greedily, each covering the most bins still open, with ties going to a
region below its share. A group whose every bin another group covers is then dropped,
and two groups give way to one place that covers every bin that only they cover.

The 300 um reach sets the count, not the share of 30 groups in proportion to the cells
of each region. A group reaches 0.18 mm2, and the standard cells spread over the whole
outline except the macros, so even centres on the best lattice, free to stand over the
macros and with no margin, need 42 groups. The cover takes 77 groups (1,232 spare cells)
on the release layout, every standard cell lies within 296.1 um of a group at the end of
the flow, and every region gets at least its share:

=============  ================  =====  ======
region         standard cells    share  groups
=============  ================  =====  ======
west band                 1,840      1       7
west column              18,908     10      22
middle column            13,725      8      19
channel                   8,629      5      10
east column              10,952      6      19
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
``clk_spare_<group>_<n>``. The later steps that move late registers up the tree leave at
least one register on each such leaf. ``make spare-leaves`` lists the nearest leaf with two free
places for every pair and fails when one is farther than 50 um.

Spare groups, release run r16 (um, middle of a group)

========  ======  ======  =============
group     x       y       region
========  ======  ======  =============
spare_00  47.5    1394.8  west band
spare_01  47.5    922.3   west band
spare_02  86.9    1735.0  west band
spare_03  106.6   582.1   west band
spare_04  126.2   260.8   west band
spare_05  185.3   2018.5  west band
spare_06  205.0   34.0    west band
spare_07  283.7   676.6   west column
spare_08  303.4   1413.7  west column
spare_09  362.4   563.2   west column
spare_10  401.8   1848.4  west column
spare_11  401.8   1092.4  west column
spare_12  500.2   1564.9  west column
spare_13  559.2   1980.7  west column
spare_14  559.2   1111.3  west column
spare_15  578.9   260.8   west column
spare_16  697.0   638.8   west column
spare_17  716.6   34.0    west column
spare_18  756.0   1848.4  west column
spare_19  795.4   1357.0  west column
spare_20  834.7   2056.3  west column
spare_21  874.1   941.2   west column
spare_22  972.5   336.4   west column
spare_23  1011.8  1035.7  west column
spare_24  1031.5  15.1    west column
spare_25  1051.2  1640.5  west column
spare_26  1051.2  1432.6  west column
spare_27  1099.7  733.3   west column
spare_28  1129.9  298.6   west column
spare_29  1169.3  1848.4  middle column
spare_30  1189.0  676.6   middle column
spare_31  1267.7  34.0    middle column
spare_32  1267.7  1111.3  middle column
spare_33  1267.7  2037.4  middle column
spare_34  1346.4  1357.0  middle column
spare_35  1385.8  336.4   middle column
spare_36  1473.6  808.9   middle column
spare_37  1543.2  1678.3  middle column
spare_38  1543.2  1905.1  middle column
spare_39  1621.9  1338.1  middle column
spare_40  1661.3  279.7   middle column
spare_41  1700.6  563.2   middle column
spare_42  1740.0  1640.5  middle column
spare_43  1759.7  1092.4  middle column
spare_44  1799.0  34.0    middle column
spare_45  1858.1  2075.2  middle column
spare_46  1886.9  865.6   middle column
spare_47  1976.2  1867.3  middle column
spare_48  2042.9  412.0   channel
spare_49  2062.6  1451.5  channel
spare_50  2074.6  1357.0  channel
spare_51  2173.0  34.0    channel
spare_52  2173.0  1092.4  channel
spare_53  2173.0  298.6   channel
spare_54  2200.3  619.9   channel
spare_55  2232.0  1621.6  channel
spare_56  2271.4  2056.3  channel
spare_57  2291.0  563.2   channel
spare_58  2416.8  1168.0  east column
spare_59  2448.5  34.0    east column
spare_60  2475.8  922.3   east column
spare_61  2507.5  1697.2  east column
spare_62  2566.6  260.8   east column
spare_63  2574.2  1413.7  east column
spare_64  2684.6  2056.3  east column
spare_65  2712.0  601.0   east column
spare_66  2861.8  1659.4  east column
spare_67  2889.1  903.4   east column
spare_68  2908.8  1168.0  east column
spare_69  2940.5  34.0    east column
spare_70  2960.2  260.8   east column
spare_71  2999.5  1961.8  east column
spare_72  3038.9  260.8   east column
spare_73  3066.2  1432.6  east column
spare_74  3137.8  1867.3  east column
spare_75  3160.8  544.3   east column
spare_76  3160.8  979.0   east column
========  ======  ======  =============

Metal-only fixes
----------------

A fix after tape-out changes Metal1 to Metal5 and their vias only, and takes its cells
from the spare groups above. The ECO stages that make such a fix are those of release
2.1, built for release 2.0's final database. Their patches are now in the sources, so
the stages are out of the build and CI and run only at commit ``810c2f0``. A fix
after release 3.0's tape-out needs those stages taken forward to release 3.0's database
first, and that has not been done.

At release 2.1 the stages map each changed cone onto free spares within 300 um of it,
time the edit at the slow and fast corners before routing, repair it only with spare
buffers and inverters or by routing, and route only the touched nets with every other
wire held. A change with a cell that no spare within reach can take waits for the next
rebuild (run records eco-2 and eco-3).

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
1           ``done``      a BIST run has ended since the core last received
                          ``run`` rising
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
   Update-DR writes ``run``, until ``run`` is 1, ``busy`` is 0 and ``done`` is 1 in a
   capture at least 13 TCK cycles after the Update-DR of step 2.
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
loaded by shifting 112 more bits. A second update must come at least 8 ring cycles after
the first, or it can be dropped.

Bitstream
------------------------------------------------------------------------------------

The block sends one packet per precinct and ends a frame with EOC in the packet of its
last precinct, for cut frames as for whole ones. A precinct's packets leave only once the
odd line of the next pair has ended, so a source that stops inside a frame holds back the
packets of the precinct above the stop until the next ``vid_tuser``.

Video input
------------------------------------------------------------------------------------

The capture block must be able to hold its beats while ``vid_tready`` is low. After a
frame cut inside a line pair the block takes eight beats of the next frame and then holds
``vid_tready`` low for up to about 6,400 cycles at W = 1920 while it produces the cut
frame's last precinct again, closed at its pair (interface specification, section Video
input). At 1080p60 that is about 5,200 beats, 3.6 lines, of buffering in the capture
block.

Reference streams
------------------------------------------------------------------------------------

The frame-buffer DMA must keep one stream packet per precinct on both reference streams
and mark precinct 0 with ``tuser``. After a core reset, a BIST run or a change of width
or height the block discards reference words until ``rin_tuser``, so the DMA may restart
its read pointer at any frame start. A packet of the wrong length, for example after a
read error, costs the intra coding of its own precinct only. The block holds its buffer
half until that precinct starts, so the DMA may go on with the next packets at once. A
packet that comes after its precinct has started is dropped one word a cycle, and costs
that precinct only. A frame's packets serve it only when the DMA sends its ``rin_tuser``
word at the frame's ``vid_tuser`` beat or later, since a group opened earlier belongs to
the frame in progress.

When a frame is cut, or frames follow back to back, while the ended frame's last precinct
k has not started yet, the next frame's packet for the buffer half of k (precinct 0's for
k even, precinct 1's for k odd) waits until k starts. The block takes at most its first
two words and holds ``rin_tready`` low until the coder of k has left the macros that the
packet needs (interface specification, section Packet of the next frame in the half of
k). The DMA may therefore send the next frame's packets at once.
