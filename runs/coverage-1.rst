coverage-1: the unreached lines and branches of release 1.2
===========================================================

The sign-off coverage report of release 1.2 counted 2,485 of 2,520 lines and 1,058 of
1,084 branch points. Each of its 26 unreached branch entries, with the 35 lines inside
them, now has one of three answers: a test that reaches it, an exclusion whose reason can
be checked against the RTL, or a gap with its reason. The tests are tasks in
``tb/xse_tb_reach.sv`` at the end of the mbist and wide runs (testbench description,
section Coverage). The runs workload, idle and partial are unchanged.

Each figure comes from ``signoff run signoff/xse_top.toml --only design,bench,coverage``
with the folder named in the table.

========================  ===========  ====================  ====================  ======
build                     commit       lines                 branches              result
========================  ===========  ====================  ====================  ======
release 1.2               ``2f86f8f``  2,485 / 2,520 98.611  1,058 / 1,084 97.601  pass
``build/signoff/cov``     ``74c0269``  2,495 / 2,511 99.363  1,065 / 1,072 99.347  pass
``build/signoff/cov-cut`` ``ecbeda0``  none                  none                  fail
sign-off run, build l2    ``815e032``  2,495 / 2,511 99.363  1,065 / 1,072 99.347  pass
========================  ===========  ====================  ====================  ======

Commit ``815e032`` holds the merged testbench, the release 1.3 RTL and the cut frames
behind ``+misses`` (mbist run), so the sign-off runs leave them out again and the vertical
transform's cut-line paths are unreached there as well.

The base of the branch gave the release figures again (``build/signoff/cov-before``).
Eight exclusions remove 9 lines and 12 branch points from the count. At ``ecbeda0`` the
mbist run fails on the cut frames (below), and the coverage check then stops::

    ERROR coverage     1 of 2 items passed, 45 s
            error run: run test=mbist of xse_tb does not pass: %Error: xse_tb_check.sv:69:
            Assertion failed in xse_tb.u_check.fail: frame 0 precinct 2: Lprc 195 in a
            packet of 201 bytes

Answers
-------

================================  =========  =======  ===========================================
place (lines)                     branch     answer   by
================================  =========  =======  ===========================================
``xse_bsout.sv`` 141              cond_then  exclude  flush follows three cycles of halt with both
                                                      outputs idle, so no beat is taken with it
``xse_coder.sv`` 341              else       reached  wide, ``reach_eoc_stall``
``xse_coder.sv`` 352 (352)        case       exclude  state takes seven of eight codes
``xse_coder.sv`` 553              cond_then  reached  wide, ``reach_clamp``
``xse_coder.sv`` 593              cond_then  exclude  plane counts are at most 12
``xse_hdwt.sv`` 89 (89, 90)       case       exclude  state takes five of eight codes
``xse_mbist.sv`` 114 (114, 115)   case       exclude  state takes five of eight codes
``xse_mbist.sv`` 252 (252, 253)   if         gap      ``make bist-fault``
``xse_mbist.sv`` 256 (256, 257)   if         gap      ``make bist-fault``
``xse_rc.sv`` 269 (269)           case       exclude  state takes five of eight codes
``xse_rin.sv`` 103                cond_then  reached  wide, ``reach_clamp``
``xse_rin.sv`` 241 (241 to 243)   elsif      gap      RB4 refusal at a production start
``xse_rout.sv`` 128 (128 to 131)  elsif      reached  mbist, ``reach_rout_abort``
``xse_rout.sv`` 133 (133, 134)    if         reached  mbist, ``reach_rout_abort``
``xse_rout.sv`` 154               cond_then  exclude  as ``xse_bsout.sv`` 141
``xse_rout.sv`` 155 (155, 156)    if         reached  mbist, ``reach_rout_abort``
``xse_rout.sv`` 164 (164, 165)    elsif      reached  mbist, ``reach_rout_abort``
``xse_rout.sv`` 178 (178, 179)    elsif      reached  mbist, ``reach_rout_abort``
``xse_rst_stage.sv`` 19           cond_then  reached  mbist, ``reach_scan_reset``
``xse_rst_sync.sv`` 22            cond_then  reached  mbist, ``reach_scan_reset``
``xse_vdwt.sv`` 163 (163, 164)    if         gap      no stimulus found
``xse_vdwt.sv`` 199 (199, 200)    if         miss     mbist, ``reach_cut_lines``, which fails
``xse_vdwt.sv`` 234 (234, 235)    if         miss     mbist, ``reach_cut_lines``, which fails
``xse_vdwt.sv`` 394 (394 to 396)  if         miss     mbist, ``reach_cut_lines``, which fails
``xse_vin.sv`` 147 (150)          else       exclude  a full word always moves when a beat is
                                                      taken, and restart never cuts
``xse_vin.sv`` 222                cond_then  reached  wide, ``reach_empty_frame``
================================  =========  =======  ===========================================

The full reasons stand with the exclusions in ``signoff/xse_top.common.toml`` and with
the gaps in the testbench description. The cut-line places were counted with the mbist
run's error stop lifted (``+verilator+error+limit+100``) in a coverage build of the
bench, which is not the sign-off command: 328, 328 and 4 hits.

Saturation. Coefficients stay within about 540 of zero (model test of the worst-case
coefficient range), and a reference that the block wrote is a coded coefficient, so no
legal reference stream saturates a difference. The clamp case has the frame buffer
damage four reference values of frame 1 precinct 1 (2047, -2048, -2048, -2048), and the
model damages its own copy the same way. That precinct is still coded as a difference,
and its differences saturate at both ends.

Failed: frames cut inside a line pair
-------------------------------------

The cut case has five frames of 256 x 16, cut by the next frame start after 6 lines and
40 beats of line 6, 7 lines, 7 lines and 100 beats of line 7, and 6 lines and 150 beats
of line 6 (22 of them chroma). The interface specification closes such a frame at its
last complete line pair, so precinct 2 is the last, with EOC. In each of the four frames
the block starts precinct 2 once the first word of line 6 is written, as a middle
precinct, and the cut comes later. The packet then has no EOC, and its vertical
transform takes the received words of line 6 as the line below instead of the mirrored
line 4::

    frame 0 precinct 2: Lprc 195 in a packet of 201 bytes
    frame 0 precinct 2: setting 4 mode 0, 201 bytes, crc b1c0ce5d; normal 3/0, 266 bytes,
    crc d8633a24; forced intra 3/0, 266 bytes, crc d8633a24 (not allowed here)
    frame 1 precinct 2: setting 4 mode 0, 274 bytes, crc c42448f9; normal 2/1, 289 bytes,
    crc a584f061; forced intra 3/0, 281 bytes, crc 556013ac (not allowed here)

The model gives the block's packets exactly when precinct 2 is coded as a middle precinct
with line 6 below it: all of line 6 in frames 1 to 3, and its first 80 samples with line
4 after them in frame 0 (201 bytes, CRC ``b1c0ce5d``). Precincts 0 and 1, the whole last
frame, the status counts and ``ref_missing`` (5, the precincts that the cut frame before
it did not code) agree with the model. The test stays in the mbist run behind
``+misses`` and the miss is listed in ``tb/misses``, which ``make bench-misses`` checks. The existing runs cut frames only at a
pair boundary, where this cannot happen.

Findings and what was not checked
---------------------------------

- A one-word reference packet for precinct 0 leaves half 0 free, and when precinct 2's
  packet followed at once it was written there before precinct 0's production start and
  lost: precinct 2 was coded intra and ``ref_missing`` read 2. The interface
  specification states only that the short packet's own precinct is coded intra.
  ``reach_clamp`` now sends precinct 2 once precinct 0 is being coded.
- ``reach_eoc_stall`` reaches its branch at words 29 and 30 of the last reference packet.
  The sweep from 26 to 33 allows for some change of the pipeline timing.
- ``reach_empty_frame`` checks the status and the next frame, but the value that the
  reached arm gives ``frame_pairs`` is not seen at the ports there, because a core reset
  precedes it and ``line`` is 0. A copy of the RTL with that arm removed passes.
- New checks seen to fail on copies of the RTL or of the stimulus: a nonzero terminator
  on ``rout``, an EOC state that leaves without issuing, differences that wrap instead
  of saturating, a precinct count that a short packet does not restart, a line error
  not counted on the first beat of a frame (which the idle run passes), a damaged value
  other than the model's, and the test reset taken without ``scan_mode``.
- The mbist run without the cut frames and the wide run pass on the final netlist of
  release 1.2, built as the sign-off command builds its gate-level bench, from seeds 1
  and 2 and from all ones. They take 5.7 and 7.8 s there, against 3.5 and 4.6 s before.
  No mutant run was made with the new stimulus.

Runs
----

The wide and mbist runs grow, and all twelve runs stay well within the bench's 40 s.
Wall times are from the sign-off runs, which run in parallel.

==============  =================  =================
run             cycles before      cycles after
==============  =================  =================
mbist           35,216 (0.36 s)    65,444 (0.98 s)
wide            36,170 (0.46 s)    87,734 (0.85 s)
all twelve      5.4 s              8.5 s
==============  =================  =================

The mbist run with the cut frames simulates 110,833 cycles when its error stop is lifted,
and stops after the first bad packet otherwise.
