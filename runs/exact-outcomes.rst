exact-outcomes: precinct modes and ref_missing compared exactly
================================================================

The bench accepted two outcomes for some precincts. The resize run took either
alternative for the last precinct of frame 1, which a frame of another size
cuts, because the model coded it as a difference while the block drops its
reference and codes it intra. The stalls runs took the forced-intra
alternative on any precinct of their last frame and held ``ref_missing`` only
to ``ref_missing >= forced_differs``. In both seeds no precinct took the forced
alternative, so that check asked for 0 or more.

Cause and fix
-------------

A precinct is coded intra and counted when its reference is not complete at
its production start, and that start is not seen at the ports. Reading
``xse_vdwt``, ``xse_vin``, ``xse_ctrl``, ``xse_rc`` and ``xse_rin`` gave a
start bounded by port events, and the interface specification now states it
(section Reference streams) with the outcome table that follows from it. The
checker records the events of every precinct (L, F, G, B, R and T) and works
out its window and outcome. In the stalls and resize runs it requires the
normal decision where the reference is complete, the forced alternative where
it is missing, either only where the outcome is free, and ``ref_missing``
equal to the missing precincts plus the free ones that took a forced
alternative (plus at most the free ones whose alternatives are the same
bytes). The model codes the last precinct of a cut frame intra when the next
frame has another size and marks it in bit 14 of its record, which the
checker compares with its own outcome. In the last frame of the stalls runs
the frame buffer now also holds back the last word of packet 1 until L + 8
and that of packet 3 until the bitstream packet of precinct 3 has begun. In
frame 1 it holds the last word of packet 3 until the video is 3 beats short
of L, which puts that precinct in the free window with alternatives of
different bytes, so the count stays exact.

Confirmation
------------

``make bench-outcomes`` runs the twelve runs with ``tests/outcomes/xse_outcome_probe.sv``
beside the bench. For each precinct the probe reads the cycle in which the
design starts production (``u_vdwt.start``), the cycle in which its reference
became complete (``u_rin``, a granted last word) and whether the design counts
it, and compares them with the checker's window and outcome.

==============  =========  =====  ========  =======  ====  =======  =====  =====
run             precincts  frame  complete  missing  free  counted  S - E  U - S
==============  =========  =====  ========  =======  ====  =======  =====  =====
workload        12         12     0         0        0     0        1      2
throughput      12         12     0         0        0     0        0-37   1-253
partial         24         12     12        0        0     0        0-1    0-2
idle            2          0      0         2        0     2        0-1    0-2
stalls          12         4      5         2        1     2        0-1    0-3
stalls seed 2   12         4      5         2        1     2        0-1    0-3
resets          10         8      2         0        0     0        0-1    0-2
xfer_resets     0          0      0         0        0     0
mbist           13         8      5         0        0     0        0-1    0-2
ring            14         4      10        0        0     0        0-1    0-2
wide            8          4      4         0        0     0        0-1    0-51
resize          15         8      6         1        0     1        0-1    0-2
==============  =========  =====  ========  =======  ====  =======  =====  =====

"Frame" counts the precincts of frames coded intra as a whole. Every one of
the 134 starts lies in its window, and every decided outcome is the one the
design took (``PROBE SUMMARY ... wrong 0`` in each log). The free precinct of
each stalls run (frame 1, precinct 3) had its last word at L - 2 (L - 3 with
seed 2) and its reference complete two cycles later, before its start at
L + 3, so it was coded as the decision gave it. The offsets behind
the rule, as measured:

=====================================  ==============  =====================
quantity                               stated          seen in all runs
=====================================  ==============  =====================
start after L, line 2p+2               4 to 7          4 or 5
start after L, end of frame            3               3
half free after F                      2 (start F+3)   2, and S = F + 3 on
                                                       10 precincts of
                                                       throughput
histogram clear end after G            100 at most     58
previous vertical pass end before B    before B        248 cycles or more
reference complete after R             2, 10 at most   2
=====================================  ==============  =====================

Each new check was seen to fail on a copy of the RTL under ``build/faults``
(the RTL itself is unchanged) and on the case file from before the model
change:

=============================================  ==========================================
fault                                          result
=============================================  ==========================================
``ref_missing`` never counted (``xse_vdwt``)   stalls, seed 2 and resize fail on the
                                               status (0 against 2, 1 in resize)
missing reference not forcing intra            stalls, seed 2 and resize fail on the
(``ln_prc.force_intra`` without ``ref_bad``)   precinct's mode (reference missing)
no reference drop on a change of size          resize fails on frame 1 precinct 3,
(``size_restart`` stuck at 0 in ``xse_ctrl``)  stalls passes
``resize.hex`` from before the model change    resize fails: the port events drop the
                                               reference, the record keeps it
``END_START`` of the checker set to 4          the probe finds 3 starts outside their
                                               windows in stalls
model rule removed                             two model tests fail, the new one and
                                               the check that the case files are current
=============================================  ==========================================

Finding: a reference taken twice
--------------------------------

The rule names a precinct with no packet as missing. A copy of the bench with
one extra run (under ``build/faults/stale``, not part of the project) codes
two frames of the tiny case, 64 x 4 with two precincts a frame, and sends
references for frame 0 only. The design counts nothing:

.. code-block:: text

    PROBE r 2 frame 1 precinct 0 start 4679 ... ref_end 0 ref_ok 874 predicted missing counted 0 WRONG
    PROBE r 3 frame 1 precinct 1 start 5361 ... ref_end 0 ref_ok 916 predicted missing counted 0 WRONG
    STALE alternatives 1 1 1 1 ref_missing 0

Both precincts of frame 1 start with the reference that frame 0's precinct
of the same index already used (complete at cycles 874 and 916). A production
start clears ``ref_ok`` of its half only when its index differs from
``ref_idx``, and a frame start does not clear it, so in a frame where a half
holds one precinct (two or three precincts a frame) a reference that the frame
buffer never sends is taken from the frame before. The precincts are coded
with that stale reference and not counted. The bytes hide it here because
noise content is coded intra either way. The interface specification asks
for the new reference that ``rout`` gave in the previous frame and codes a
precinct intra, counted, when that reference is not complete at its start, so
the design departs from it here. The RTL is unchanged, and no bench run sends
a frame without references, so no bench run fails on it.

Before and after
----------------

=============  ===================================  ==================================
run            before                               after
=============  ===================================  ==================================
stalls         forced accepted on 4 precincts,      2 missing (packets 1 and 3), 5
               0 taken, ``ref_missing >= 0``        complete, 1 free, ``ref_missing``
                                                    = 2
stalls seed 2  the same                             the same, ``ref_missing`` = 2
resize         either alternative on frame 1        intra required, ``ref_missing`` = 1,
               precinct 3, ``ref_missing`` =        record mark compared
               forced precincts that differ
=============  ===================================  ==================================

All twelve runs pass with Verilator, and the stalls and resize runs with the
simulator. The sign-off command's design, bench and coverage checks pass
(``--only design,bench,coverage``) on the final state: bench 45 s including
the build, the twelve runs 6.6 s of wall time together (4.0 s of processor
time, 4.1 s of wall time in an earlier pass on a quieter machine), coverage
50 s.

Not checked
-----------

The free precinct of the stalls runs has alternatives of different bytes, so
the bound on ``ref_missing`` for free precincts whose alternatives are alike
has only run with zero of them. No start was seen at L + 6 or L + 7, no
reference input was held by RB4 arbitration, and the histogram clear and the
previous vertical pass never set the start, so those parts of the window rest
on the reading of the RTL. No run cuts a frame after an odd number of whole
lines, where the line buffer holds the slot of the partial pair into the next
frame (the idle run cuts one inside line 0, and its starts keep to their
windows). Only the stalls and resize runs enforce the
outcomes. The checker numbers frames from the start of its range, so in the
ring run it does not see the change of size before the ``tinyerr`` frame and
calls those precincts complete where the design forces the whole frame; the
outcome agrees because neither counts. The idle run shows ``ref_missing`` = 2:
its references go in before any frame start and are judged against W = 1920,
and the frame cut by ``vid_tlast`` is the first after the reset, so the coded
frame is not forced as a whole. That agrees with the rule, and the idle run
does not check ``ref_missing``.
