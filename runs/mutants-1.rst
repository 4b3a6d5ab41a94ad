mutants-1: survivors of three mutant draws
==========================================

The mutants check of the sign-off command had been run only with its default draw, at
every release since 1.0, so it measured the bench on the mutants that the bench had been
improved against. Release 1.2's RTL was drawn twice more (``--seed 2`` and ``--seed 3``)
and every survivor of the three draws was taken to the ports: the mutant was switched
on in the draw's own mutated design, every output was traced in every cycle of the
twelve runs, and the trace was compared with the unchanged design. The RTL is
unchanged. The commands are::

    signoff run signoff/xse_top.toml --only mutants --out build/signoff/mutants_1
    signoff run signoff/xse_top.toml --only mutants --seed 2 --out build/signoff/mutants_2
    signoff run signoff/xse_top.toml --only mutants --seed 3 --out build/signoff/mutants_3

The bar is 26 of 30 over all modules and 14 of 20 in control logic.

=======  ==================  ==================  ============================
draw     all, before/after   control, b/a        survivors after
=======  ==================  ==================  ============================
default  27/30, 28/30        18/20, 18/20        11, 22 | 98, 99
seed 2   25/30, 28/30        17/20, 17/20        1, 30 | 100, 101, 103
seed 3   29/30, 29/30        16/20, 17/20        23 | 90, 92, 104
=======  ==================  ==================  ============================

Before is the release's bench (default draw of the release 1.2 record, the two new
draws on the same RTL and bench). The seed 2 draw failed the bar before (83.3%, at least
85% asked) and passes after. Each draw takes 2.5 to 5 minutes on 15 cores. The
counts after are those of the final bench, drawn again once every test was in.

Tests added
-----------

Word wait (every run). The coder hands a group's data bits to the packer in the cycle
in which it hands the group's new reference to the reference output, so a complete
bitstream word can be held to the ``rout`` word of the group that starts the word after
it. The interface specification (section Reference streams) now gives the bound, two
cycles after the later of that ``rout`` word's first offer and the transfer of the word
before. ``tb/xse_tb_rules.sv`` decodes every packet from its count subpackets and holds
every such word to it. The unchanged RTL waits exactly 1 cycle in every run that codes
data (10,875 words over the twelve runs). Mutant 19 of the default draw waits up to 3
cycles in the workload and throughput runs and up to 21 in the second stalls run.

Sink overrun (throughput run, after its figure). Case small is coded again with the
bitstream sink held off for 4,000 cycles from the first packet of its last frame. One
production start waits for its buffer half, and every packet stays as the model gives
it.

Case coarse (ring run). 256 x 8 with gain 3 on every band at the minimum legal budget
of 57 bytes, so six of its eight precincts fit at setting 5 with no bit to spare. No
earlier case had a gain of 3 or 7, which are the only gains at which the setting-5
unit takes its band costs from lane 1.

Case bars (ring run). Only lane 2 of the length pass's select changes in mutant 18 of
seed 2, which matters only for a band with a count of 10 or more (magnitude 512) coded
at T = 9 or T = 1. The largest count that any earlier content reaches is 9. Case bars
is 256 x 8 of a 16-column bar pattern (``107C`` in hexadecimal, bit i for column i mod
16, 0 or 255) inverted on every fourth line, found by searching patterns with the
model. Its precinct 1 has eight groups with a count of 10 in the level-3 band of the
low-pass row and is coded at setting 9 with the budget of 66 bytes.

Late reference (ring run). The frame buffer sends the reference packet of frame 1
precinct 1 of case small only once that precinct's bitstream packet has started. The
interface specification (section Reference streams) now says that such a packet is
dropped without waiting for the coder. The precinct is coded intra (``ref_missing`` = 1)
and precinct 3 must still be coded as the model gives it.

The twelve runs take about 5 s together after a build of about 45 s (``make
bench-verilator``, 50 to 57 s in all). The throughput run grows from 43,000 to 70,300
cycles and the ring run from 31,600 to 84,500.

Default draw
------------

======  =================================================  =================================
number  change                                             answer
======  =================================================  =================================
11      ``xse_rc.sv:227``: the value after ``end else if   No output can show it.
        (stream_known)`` stuck at 0, in                    ``read_length`` is written in every
        ``u_rc.read_length``                               cycle that starts a read and only
                                                           reaches ``tag[0].length``, whose
                                                           every reader is gated by the tag's
                                                           valid. The sign-off command proved
                                                           the same mutant equivalent on
                                                           release 1.1's RTL, whose rate
                                                           controller is the same; on 1.2 its
                                                           proof runs out of time. No trace
                                                           differs.
19      ``xse_bsout.sv:160``: ``fill != 8'd0`` stuck at    Caught by the word wait in nine
        0, in ``u_bsout.busy``                             runs.
22      ``xse_clkgate.sv:8``: ``u_cb_gate.en`` stuck at 1  No output can show it: the gate
                                                           only adds clock edges, the CB
                                                           macros are selected only in
                                                           access cycles and the capture
                                                           registers load only under
                                                           ``capture_load``. The idle check
                                                           of the root gates finds it
                                                           (``make power-fails`` holds this
                                                           gate open in a netlist copy).
98      ``xse_cbuf.sv:46``: ``~halt`` stuck at 1 in        No output can show it. ``cw_en``
        ``write_target[m] & ~halt``                        is registered from ``store_valid
                                                           & ~halt``, so the mutant adds one
                                                           write, in the first cycle of halt
                                                           at BIST entry, of the quantizer's
                                                           own word to its own address. The
                                                           flush discards the precinct and
                                                           the first March element writes
                                                           every word. The interface
                                                           specification already forbids it
                                                           (BIST entry, step 1), and no
                                                           project check watches the macro
                                                           pins at BIST entry.
99      ``xse_vin.sv:142``: bit 0 of a constant inverted   Not answered (see below).
        in ``if (move)``, in ``u_vin.asm_old_d``           ``bs`` and ``rout`` change cycle in
                                                           the idle and resize runs.
======  =================================================  =================================

Mutant 99 loses the hold that keeps a new frame out of the line-buffer slot of the
partial line pair that a frame cut leaves. That slot is read only by a precinct of the
old frame that started before the cut and takes the cut pair's even line as the line
below it. The interface specification says that an odd line is dropped, and the model
closes such a frame with line 2k + 2 replaced by line 2k, so by the specification the
slot is never read. The block reads it. A frame of case tiny cut after three lines
(two-frame stimulus in a scratch bench, line period 640 cycles) gives for precinct 0:

===========================================  =====  ========
source                                       bytes  CRC-32
===========================================  =====  ========
block, frame cut after 3 lines               49     201d0218
block, frame cut after 2 lines               51     d4581617
model, frame cut after 3 or 2 lines          51     d4581617
===========================================  =====  ========

The block therefore codes line 2 of a frame cut after three lines, against the
interface specification (section Video input). A test that catches 99 would fail on the
unchanged RTL, so none was added, and the RTL is not changed here. By its RTL the
vertical transform reads a frame cut inside an even line the same way, from the words
written before the cut, which was not simulated.

Seed 2 draw
-----------

======  =================================================  =================================
number  change                                             answer
======  =================================================  =================================
1       ``xse_top.sv:192``: ``frame_start | frame_open |   The front root gate is open in
        frame_end | line_error`` stuck at 1, in            every cycle. Its free-running
        ``front_pulses``                                   line-buffer phase then runs
                                                           through idle cycles, so the
                                                           schedule shifts by a few cycles
                                                           in every run (packets, contents
                                                           and every stated bound the same).
                                                           The interface specification gives
                                                           no cycle of the line-buffer
                                                           schedule. The idle check of the
                                                           root gates finds the open gate.
5       ``xse_rin.sv:164``: ``head_half`` stuck at 0 in    Caught by the late reference
        ``prod_last[head_half]``, in ``u_rin.late``        (ring run): frame 1 precinct 3
                                                           loses its reference.
18      ``xse_rc_length.sv:45``: ``word[1]`` stuck at 0    Caught by case bars (ring run):
        in ``lowest[4:2] == {1'b0, word}``, in             Lprc of precinct 1 is 44 in a
        ``u_rc.u_length.select``                           packet of 59 bytes.
22      ``xse_rc_unit.sv:64``: ``band_cost[18]`` stuck at  Caught by case coarse (ring run):
        1 in ``u_rc.g_unit[5].u_unit.addend``              frame 0 precinct 1 takes setting
                                                           6.
30      ``xse_rst_stage.sv:19``: ``scan_mode`` stuck at 1  No output can show it. The
        in ``u_ref_rst.rst_out_n``                         reference units leave reset one
                                                           cycle early, while halt holds them
                                                           through the histogram clear. No
                                                           trace differs, including the
                                                           reset sweeps.
100     ``xse_vdwt.sv:449``: ``u_vdwt.c_todo`` is never    No output can show it. After every
        reset                                              reset halt blocks the read that it
                                                           would start, and the first
                                                           production start clears it with
                                                           the rest of the read state. No
                                                           trace differs, from all ones.
101     ``xse_vin.sv:355``: ``asm_count != '0 |            As 1: the front root gate is open
        pend_valid`` inverted, in ``u_vin.busy``           whenever the video input holds no
                                                           word, so at idle. Timing shifts
                                                           only. The idle check finds it.
103     ``xse_vdwt.sv:407``: ``index == '0`` stuck at 1,   No input reaches it. It differs
        in ``u_vdwt.next_valid``                           only when a precinct of the old
                                                           frame starts after line 1 of the
                                                           next frame has been taken, and
                                                           line 1 goes to the single odd-line
                                                           buffer, which the old frame's last
                                                           precinct must have started to read
                                                           first. No trace differs, also with
                                                           the sink held off from the first
                                                           packet of frame 1 of case small
                                                           (one overrun, at its last
                                                           precinct).
======  =================================================  =================================

Seed 3 draw
-----------

======  =================================================  =================================
number  change                                             answer
======  =================================================  =================================
23      ``xse_rc_unit.sv:49``: ``add_q`` is never reset    No output can show it. It holds
                                                           its start value through reset and
                                                           takes the reset tag's valid after
                                                           it, so at most one stray add goes
                                                           into an excess that the next
                                                           search overwrites at its first
                                                           word. No trace differs.
90      ``xse_rc.sv:293``: ``u_sums.load_data`` is never   The same for one stray load of the
        reset                                              sums, whose results are taken only
                                                           under the later tags' valid.
92      ``xse_xfer.sv:117``: ``dst_req && !dst_ack``       Not answered. The ring side of the
        stuck at 1, in ``u_ring.u_status.dst_data``        status crossing copies the held set
                                                           in every ring cycle, so a read can
                                                           show a set up to two ring cycles
                                                           before its handshake ends. No
                                                           trace differs.
98      ``xse_vdwt.sv:207``: ``half_busy[index[0]]``       Caught by the sink overrun
        stuck at 0 in ``~half_busy[index[0]]``             (throughput run): Lprc of frame 2
                                                           precinct 1 no longer matches.
104     ``xse_dquant.sv:674``: ``incr_valid`` inverted,    As 1 for the quantizer's root
        in ``u_dquant.write_valid``                        gate, which stays open at idle;
                                                           ``qz_done`` comes a cycle early.
                                                           The idle check finds it.
======  =================================================  =================================

Not checked
-----------

The idle check fails on release 1.2's placed netlist with the front or the quantizer
root gate held open (``make power-fails GATE_NETLIST=... OPEN_GATE=u_front_gate.u_icg``,
and ``u_dquant_gate.u_icg``), as it does with the CB gate::

    idle: root gate enable u_front_gate.u_icg/GATE is high at a clock edge in the window
    idle: root gate enable u_dquant_gate.u_icg/GATE is high at a clock edge in the window

The mutants themselves were not built into a netlist. The answer for 11 rests on release
1.1's proof and on the reading above. Mutants 92 and 99 have no test.

With the release 1.3 RTL
------------------------

The testbench was merged with the exact reference outcomes and the coverage tasks, and
the reference input was changed (a production start clears its half's reference). All
three draws were run again on that state, commit ``815e032``: the default draw in the
sign-off run of build l2, the other two with ``--only mutants``:

=======  ===========  ===========  ==============================
draw     all          control      survivors
=======  ===========  ===========  ==============================
default  29/30        18/20        22 | 98, 99
seed 2   28/30        17/20        1, 30 | 100, 101, 103
seed 3   29/30        17/20        23 | 90, 92, 104
=======  ===========  ===========  ==============================

Mutant 11 of the default draw is now proved equivalent within the command's time. The
answers above stand for every other survivor, with two additions:

- 92 (seed 3). No output can show it. The mutant loads ``held`` into ``dst_data`` at
  the two later handshake steps as well, and the source changes ``held`` only while the
  handshake is idle, so the load writes the value already there. A probe on the
  unchanged RTL found ``held`` equal to ``dst_data`` at all 43,298 such steps of the
  twelve runs. The rule behind it (the held set does not change while the request or
  the acknowledge is high) is what the ``xfer_resets`` sweeps check at the ports.
- 99 (default). The block codes the partial line pair of a frame cut inside a pair,
  against the interface specification, so a test that catches 99 fails on the
  unchanged RTL. The frames of case cut now show that miss in the mbist run behind
  ``+misses`` (``tb/misses``, ``make bench-misses``), outside the twelve sign-off runs,
  so 99 stays a survivor until the block closes such a frame at its last complete pair
  (specification, Open points).
