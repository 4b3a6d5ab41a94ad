eco-3: ECO 3 in metal only on release 2.1 (blocked)
====================================================

ECO 3 was to make M2 on release 2.1's layout, which is release 2.0's final DEF (md5
b3dcc096e94d70d7c0e633ee72bd6b87, release run r12), with the spare groups and spare
leaves of release 2.0: a reference packet of the next frame for the buffer half of the
ended frame's last precinct k waits for the start of k instead of being written into the
half and broken by that start. M2 is stated in the interface specification (section
Packet of the next frame in the half of k), made in the RTL and tested, but it can't be
made with the spare cells within 300 um of its cones. Three formulations were tried, and
the best leaves 35 cells without a spare. The ECO is blocked, release 2.1 stays the
current release with the defect as a listed miss, and the fix waits for the next full
rebuild with the patches in ``eco3/``.

The defect
----------

Case cutheld of release 2.1's wide run with ``+misses`` (frames of 6 lines, cut in line
6, k = 2, both sinks held for 300 cycles after the cut, the next frame's packets sent at
its start). Cycles count from the next frame's ``vid_tuser`` beat N:

==========  ====================================================================
cycle       release 2.1
==========  ====================================================================
N + 1       frame start reaches the reference input; ``end_due`` = 01 (k due on
            half 0), half 0 busy behind the coder of precinct 0
N + 324     ``rin_tuser`` of the next frame taken
N + 325     its word 0 written into half 0 behind the coder of precinct 0
N + 420     start of k on half 0, which marks the packet broken
N + 774     last word taken; the packet is not used, precinct 0 of the next frame
            is coded intra and counted (``ref_missing`` 3, expected 2)
==========  ====================================================================

With M2 (``eco3/rtl.patch``) the packet's first word waits at the head from N + 325, the
start of k comes at N + 420, and the packet is written behind the coder of k from N + 774
and serves precinct 0 (``ref_missing`` 2). Two more faults of the same kind came up while
the tests were written from the specification and are fixed in the same patch:

- C-R1: a ``rin_tuser`` word at the head on the frame start's own cycle was judged
  against the ended frame's record, in which precinct 0 had started, and dropped as late.
  It now waits that cycle.
- C-R2: with k = 0 the ended frame's start of precinct 0 entered the new frame's record
  and made the waiting packet late. The ended frame's starts are now told apart by
  ``end_due``, the vertical transform's record of the starts still due, and the start of
  index 0 stays out of the new frame's record.

The RTL change
--------------

``ended_starts`` now follows ``end_due`` from the frame start to the ended frame's last
start, whatever its index. ``next_wait`` holds the head while it belongs to the next frame
and the ended frame still has a start due on its half, and on the frame start's own cycle
for a ``rin_tuser`` word; it enters the head's permission (``allowed``), so the clock of
the reference input stops through the wait, and the head is not popped on that first
cycle. All twelve bench runs of release 2.1 pass with it, and the new cases of the wide
run (testbench description, section Cuts) pass.

Tests
-----

The wide run gains the case cutheld with the next frame's packets at once (a listed miss
of release 2.1) and the tasks of the testbench description (section Cuts): ``cut_wait``
with k = 2, half held and free, ``rin_tuser`` at N + 1, N and N - 1, k = 1, a change of
size, BIST and a core reset during the wait and BIST at the cut, ``frames_two_lines``
(four frames of two lines back to back) and ``cut_zero`` (k = 0). Each checks
``ref_missing`` exactly (bounded by the free precinct at N - 1), ``rin_tready`` low from
the second held word to the bound of E of k with no third word before it, and a later
frame coded with the packets of the frame before it. On release 2.1's RTL the wide run
fails in cutheld, ``cut_wait`` held and free, the size, BIST and reset cases,
``frames_two_lines`` and ``cut_zero``. The k = 1 case passes there, because with a frame
buffer that loops ``rout`` back the packet in the half of k can't reach the block before
k starts, and so does the restart case, in which no word of the next frame comes before
the abort.

With ECO 3's sources (``make eco3-bench``, the project's simulator) all twelve runs pass,
the wide run in 5.1 s (814,279 cycles, 9.0 s in Verilator), and the mbist run with
``+misses`` still fails as listed. Each fault, applied to ECO 3's sources, fails the
bench (scratch runs of all twelve runs with the project's simulator):

====================================  ====================================
fault                                 failing runs
====================================  ====================================
``next_packet_skips_wait``            wide
``ended_start_matched_by_index``      wide
``start_matched_across_frames``       resize, ring, throughput, wide
(remade on the M2 reference input)
``cut_edge_start_codes_closed``       wide
``cut_frame_without_eoc``             mbist, resets, throughput, wide,
                                      xfer_resets
``short_packet_frees_half``           ring
====================================  ====================================

Change finder
-------------

The finder of ECO 2 rebuilt cones down to nets of the database with the same function,
and found no net to rewire for M2, since the base synthesis built the pop of the input
queue into the next-state logic of each register of the packet state. It gained:

- next states proved equal for registers that synthesis gates differently in the two
  netlists (the status counters of the control were taken as changed before);
- terms that flip a database net on exactly its changed rows, and the nets that keep their
  source name, as rewire candidates;
- rewiring in rounds on the database as the earlier rounds left it, and pairs of nets
  that take one term together;
- a hold multiplexer (D = select ? Q : D) on a register's D, with the select a kept net
  of the patched netlist, proved by next state.

ECO 2's plan is still empty and the rehearsal's plan (``make eco2-drill``) is the same
six cells, checked on the build of release run r13 (22,803 and 22,877 proofs).

Formulations
------------

Each was synthesized with release 2.0's script and passed through the finder, then
through the new reach check (``flow/eco_reach.py``), which anchors each plan cell where
the edit stage does and matches cells to free spares of their type within 300 um:

====================================  ======  =======  ======  =========  =========
formulation (``ECO3_RTL``)            cones   rewires  cells   matched    left over
====================================  ======  =======  ======  =========  =========
A, wait on the strobe and the pop     115     22       250     100        150
(``tests/eco/m2_wait_pop.patch``)
B, wait in the head's permission      69      17       160     93         67
(``eco3/rtl.patch``)
C, B with the packet state held by    54      2        110     75         35
a kept select
(``tests/eco/m2_hold_select.patch``)
====================================  ======  =======  ======  =========  =========

Command: ``make eco3-reach ECO3_RTL=PATCH ECO3_DIR=build/eco3_X``. B and C change the
reference input's root-gate enable (a cone of 10 cells), A keeps the wait off it.

Cells needed and spares in reach for C, the fewest:

=================  ======  ========  =======
type               needed  in reach  served
=================  ======  ========  =======
sg13g2_mux2_1      42      34        22
sg13g2_inv_1       21      34        15
sg13g2_a21oi_1     18      18        11
sg13g2_nor2_1      15      33        13
sg13g2_nand2_1     11      32        11
sg13g2_xor2_1      2       17        2
sg13g2_o21ai_1     1       4         1
=================  ======  ========  =======

The cones are those of the reference input's control: the root-gate enable, the queue
count and pointer, ``ended_packets``, ``ended_starts``, ``prod_seen``, ``waiting``, the
packet state (``word`` 11 bits, ``precinct`` 10 bits, ``sync``, ``broken``) and, by
rewire, the write strobe's inferred gates, ``rbw_req``, ``req_complete`` and ``ref_ok``.
The 22 registers of the packet state lie between x = 1,286 and 1,706 um at y = 1,349 to
1,387 um. Within reach of them are groups 33 and 39 and, for some bits of ``word``, groups
41 and 46, with two multiplexers each, which the cones of the wait and of the queue count
need as well. The nearest spares of the cells left
over (``build/eco3_C/diff/reach_failed.txt``):

- hold multiplexers of ``precinct[0..9]``: spare_33_mux0/1 at 23 to 115 um, taken;
- hold multiplexers of ``word[1,3,5..9]`` and ``sync``: spare_39_mux1 at 58 to 105 um
  and spare_33_mux1 at 139 um, taken;
- six a21oi and two nor2 of the wait and the queue count: spare_33_aoi, spare_39_aoi,
  spare_28_aoi at 24 to 150 um, taken;
- six inverters: spare_39_inv0 at 40 to 87 um and spare_28_inv1 at 208 um, taken.

The edit stage stops the same way on B's plan ("no free sg13g2_a21oi_1 within 300 um of
the cone of eco2_37463, nearest spare_35_aoi at 497.0 um"). The fix needs more cells in
the reference input's area than release 2.0's groups hold there, so it waits for the next
full rebuild, which takes ``eco3/spec.patch``, ``eco3/rtl.patch`` and
``eco3/tests.patch``.

Check and repair stages
-----------------------

The ECO stages gained a timing check after the edit, before routing
(``flow/eco2_check.tcl`` on ``flow/eco2_timing.tcl``), and a repair
(``flow/eco2_repair.tcl``). The check reads the edited database with every untouched net
extracted from its routed wiring as sign-off extracts it (1.12 times the capacitance at
the slow corner) and the touched nets estimated from placement, in the modes func, shift
and mbist at both corners, and fails below +0.10 ns of setup, +0.03 ns of hold or 0.8 ns
on a root-gate enable. A missed bar starts the repair, which mends failing paths through
touched nets with free spare buffers (setup and enables, taking loads off the path) or
pairs of spare inverters (hold) within 300 um, and the repaired edit is checked again.
Repair by new routing of a touched net is not written.

On release 2.1's database, with nothing touched, the check reads setup +0.308 ns (sign-off
+0.315), hold +0.059 ns (+0.056) and the reference input's enable 0.906 ns (clock report
0.890, which takes the port budget before the wires). On the rehearsal's 14 touched nets
the estimate lies within -0.06 to +0.012 ns of the routed setup and 0.014 to 0.016 ns
above the routed hold, so a figure within about 0.06 ns of a bar needs the routed figure.

The load rehearsal (``make eco2-drill-load``) adds to the move rehearsal a NAND2 whose
input hangs on the reference input's root-gate enable net, placed on spare_41_nand0 568 um
from that net's driver:

==========================================  ================  ==============
u_rin_gate enable                           before repair     after repair
==========================================  ================  ==============
check on the edit (estimate)                0.673 ns, fails   0.833 ns
timing on the routed database                                 0.861 ns
clock report on the routed rehearsal                          0.845 ns
==========================================  ================  ==============

The repair put spare_33_buf 94 um from the driver to take the NAND2's pin off the enable's
path (20 nets touched). The rehearsal's sign-off subset (bench, size, placement, equiv,
frozen, goals, antenna, drc, lvs, slack) passed with setup +0.315 ns and hold +0.056 ns;
the NAND2's output net has no load and no wire, so sign-off counts 19 rerouted nets of the
20 touched. ``make eco2-drill-check-fails`` passes only when the check fails on the load
rehearsal's edit, and failed as it must with the load taken out. The hold repair was run
only in a scratch copy with the hold bar raised to 0.3 ns, where it put inverter pairs of
groups 10, 11 and 17 in front of two video input registers and listed a third with no
inverter in reach as not mended; it was not rehearsed through make or sign-off.

``make eco2-layout`` on release run r13's build still gives release 2.1's final DEF (md5
6d76a589f1572be61e67f0e41d62b3ac) with the check passing. On the merged main the load
rehearsal's layout was made again (check failing at 0.673 ns, the repair, check passing,
routing and finish) and its sign-off subset passed size, frozen, antenna, placement,
equiv, bench and slack before it was stopped to free memory for the release check; its
DRC, LVS and goals passed in the earlier run on the stages' own branch.

Release check rc14
------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``f80995e`` beside the
lock with an empty build folder: SIGNOFF PASS for ``xse_top`` (32 checks) and
``xse_top_eco2`` (33 checks, the record compared), ``signoff: 33 passed, 0 failed``, 77
minutes. Final DEFs b3dcc096e94d70d7c0e633ee72bd6b87 (base) and
6d76a589f1572be61e67f0e41d62b3ac (ECO 2), the ECO check passing (enable of the reference
input 0.906 ns), the reach check with no plan cell. Sign-off of ``xse_top_eco2``: setup
+0.315217 ns, hold +0.055658 ns, power 44.99 mW, as in release run r13. ``.ci/run`` in a
clean clone of ``f80995e`` with an empty HOME: 967 s, 18 of 18 steps.

Not run
-------

No ECO 3 database was made, so there is no ``xse_top_eco3`` level, no sign-off run and no
release run r14; the timing, power, coverage and mutant bars of release 2.2 were not
measured, and IHP's extra rules were not run on an ECO 3 GDS. The faults of ECO 3's
sources were run with the project's simulator only; the sign-off command's fault check
will run them once a level takes those sources.
