eco-2: ECO 2 in metal only on release 2.0
==========================================

Release 2.0 is frozen with its final database (DEF md5
b3dcc096e94d70d7c0e633ee72bd6b87, release run r12). ECO 2 was planned to make M1, a cut
2 to 4 cycles after the fourth luma beat L of line 2k+2 coding precinct k in one of the
two codings that the interface specification (section Video input) allows, with the
spare groups alone. The listed miss of release 2.0 (case cutwin, cut at L + 2) read as a
third coding, with line 2k below k in every column. It is not a defect of the block, so
M1 needs no change in the RTL and the ECO changes no cell and no wire.

Cause of the listed miss
------------------------

A trace of the frozen RTL in the cutwin case (L at slot phase 5, C = L + 2) shows the
word of line 4 written, not dropped:

=========  ================================================================
cycle      event
=========  ================================================================
L + 1      word complete, hand-over to the pending word
L + 2      phase 7, write granted; the cut beat is taken
L + 3      word written into the line buffer
L + 4      cut served with one luma word written; the frame end and the
           first word of the next pair make precinct 1 the frame's last
L + 5      precinct 1 starts as the last one, closed at its pair
=========  ================================================================

The block's packet (setting 4, 56 bytes and EOC, crc f7abc55b) is the coding closed at
the pair. A middle coding with line 2k below k in every column gives the same bytes,
because the vertical transform's symmetric extension at the bottom takes line 2k for
line 2k+2. The model's record of the cut-window case kept the two EOC bytes in its
closed alternative (58 bytes, crc 0a0c8a74), while the checker strips an appended EOC
from the block's packet before it compares, so that alternative could never match. The
model now writes it without the EOC (``eco/tests.patch``), and only record 1 of case
cutwin changes.

Coding at each cut beat
-----------------------

The video input writes a completed word in the next write slot, every fourth cycle, so
the start of k is S = L + j + 3 with the half of k free, j being the cycles from L to
the next slot. The wide run sweeps C over L + 1 to L + 5 at the four alignments, with
the half free (case cutwin, k = 1) and held past the cut by both sinks (new case
cutheld, k = 2, noise content, where the two codings differ). Each case offers a beat in
every cycle from the core reset, so that the slot phase is known at the ports, and
asserts the alignment, C - L and the hold. Every precinct of both frames and the status
counts are checked exactly. On the frozen RTL (c closed at the pair, m the middle
coding with the word below):

=========  =====  =====  =====  =====  ==============  ===============
cut beat   j = 1  j = 2  j = 3  j = 4  held, every j   specification
=========  =====  =====  =====  =====  ==============  ===============
L + 1      c      c      c      c      c               c
L + 2      m      c      c      c      c               either
L + 3      m      m      c      c      c               either
L + 4      m      m      m      c      c               either
L + 5      m      m      m      m      c               m (free), c
                                                        (held)
=========  =====  =====  =====  =====  ==============  ===============

All 40 points meet the specification. The patched specification states the table and
the rule with the half busy (``eco/spec.patch``). Making the coding independent of the
slot would take two new flip-flops and a changed start condition, and the
specification does not ask for it.

The fault ``cut_edge_start_codes_closed`` (vertical transform takes ``start_last`` in
place of its registered copy) closes k where the middle coding is required at C = L + 5,
j = 4. All twelve runs of release 2.0's bench pass with it, and the sweep fails it.

The held sweep found a defect outside M1. When the next frame's reference packets are
sent as soon as that frame starts, the packet of precinct 0 for the held half ends three
cycles before precinct k of the cut frame starts, and the block loses it and counts
precinct 0 in ``ref_missing``, where the interface specification (section Reference
streams) has it wait for that start. It is a listed miss of the wide run with
``+misses``. The sweep itself sends those packets once the bitstream packet of k has
begun.

The ECO on release 2.0
----------------------

``make eco2-layout`` (commit ``0d12f3c``):

=================================  ===========================================
step                               result
=================================  ===========================================
base check                         release run r12's final DEF
patched synthesis                  identical to release 2.0's netlist
change finder                      22,803 proofs, 0 cones, 0 of 47 gate copies
edit stage                         0 cells, 0 registers, 0 nets touched
route, splice, finish              0 nets routed; 0 antenna and 0 router
                                   violations
final DEF                          release 2.0's with one comment line
hand-off views                     equal to release 2.0's
=================================  ===========================================

No spare, leaf place or net is used, so timing, power and the clock tree are release
2.0's. The sign-off figures are in ``runs/r13_release.rst``.

Rehearsal
---------

``make eco2-drill`` makes a test change through the same stages in
``build/eco2_drill``: ``tests/eco/drill_move.patch`` adds a term to the video input's
word hand-over (``move``), which changes 29 register inputs and clock-gate enables. The
change finder rewires one database net and writes 6 cells in the spare types:

=====================  ===============  =====  ======================
plan cell              spare            type   to its cone (um)
=====================  ===============  =====  ======================
eco2_32912             spare_10_nand1   NAND2  228.7
eco2_32919             spare_10_nor0    NOR2   235.3
eco2_32921_1           spare_10_aoi     A21OI  211.8
eco2_32921_2           spare_10_inv1    INV    204.8
eco2_32922             spare_10_nor1    NOR2   208.0
eco2_rewire_04807      spare_10_mux1    MUX2   196.9
=====================  ===============  =====  ======================

Three base pins move to the new net and 14 nets are touched. The route stage routed the
14 in 56,620 held nets with no violation, and the finish stage encoded their wiring into
the base database, which gave the spliced DEF line for line.

The sign-off command judged the rehearsal with the ECO's own configuration (``-D
eco=eco2_drill -D touched_nets=14``, checks bench, size, placement, equiv, frozen, goals,
antenna, drc, lvs and slack, commit ``55be1bb``):

=================================  ===========================================
check                              result
=================================  ===========================================
equiv                              pass, the ECO netlist against the patched
                                   synthesis
frozen                             9 of 9, 0 changes (ports, pins, pin order,
                                   outline, placement, base layers, clock
                                   tree, TopMetal1, TopMetal2)
goals                              cells added, removed, moved, resized 0;
                                   nets rerouted 14, untouched 0
antenna, drc, lvs                  pass, 0 violations
slack                              setup +0.315 ns, hold +0.056 ns (release
                                   2.0's worst paths, which the change does
                                   not touch)
bench, size, placement             pass
=================================  ===========================================

The floorplan and spare check counts 1,194 free and 6 in use, none on a chain, and the
XOR of the 56 layers below Metal1 against release 2.0's GDS is empty.

A hand-written plan with one new register (clocked as ``u_vin.line_error``), a NAND2 and
an inverter was run through the edit, route and finish scripts in a scratch folder.
The register took ``spare_19_dff0`` on leaf ``clknet_leaf_62__01086_`` (the leaf of
``u_vin.frame_start``, whose gates have the same enables), joined chain 11 after that
register, and took its reset and scan enable. The route touched 12 nets with no
violation. That leaf is 252 um from the flip-flop, since group 19 has fewer than 4
registers of the front branch around it and so no leaf kept near it. The same scripts
with a reach of 150 um stop on the rehearsal's first cell: ``no free sg13g2_nand2_1
within 150 um of the cone of eco2_32912, nearest spare_10_nand1 at 228.7 um``.

Not run
-------

No timing or antenna repair was needed, so repair with spare buffers and antenna repair
by routing were not exercised. The register plan was not signed off, and no change with
a gate copy of a local clock gate went through the layout stages.
