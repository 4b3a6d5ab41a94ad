Design review
=============

The plan of Cuamba-XSE was reviewed twice by reading it against the
requirements: first from ordinary operation, limits, errors and mode changes,
and physical and timing budgets (R1 to R14), then for the codestream, the
reference streams and the test access (S1 to S6). The plan of ECO 1 on release
1.3 was read the same way (E-R1 to E-R6), and so were the plan of release 2.0, the next
base (N-R1 to N-R5), the plan of ECO 2 in metal only on release 2.0 (M-R1 to M-R5), and the plan of ECO 3 in
metal only on release 2.1 (C-R1 to C-R5), and the plan that closes a cut frame at its
last complete pair by producing its last precinct again (P-R1 to P-R12, P-R13
from its first layout, and P-S1 to P-S6 on the serial copy path that followed). Each row gives the failing
case, its severity, the fix that the specification now carries, and the test
or run that covers it. The bench runs are those of the testbench description.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - BIST started from the test register while video runs raises the BIST
       enables while the quantizer or the histogram still uses a macro, and
       March data is coded and written back as the reference
     - serious
     - BIST entry and exit are a mode change run by the precinct control:
       abort, flush, selects low around every BIST enable change, histogram
       clear, intra restart at the next frame
     - bench run ``mbist``; assertion on selects around ``bist_en`` in the
       BIST unit test
   * - R2
     - precinct 0 after power-up, a core reset or BIST counts into histogram
       words with random or March contents, so the cost falls below the coded
       size
     - serious
     - both histogram macros are cleared after every core reset and BIST run
       with ``vid_tready`` low until the clear ends
     - bench runs ``resets`` and ``mbist``; coded size against the model in
       every run
   * - R3
     - a ring reset a few ns after the ring raises a configuration request can
       deliver a set that is being cleared, and a stale acknowledge can
       complete a new request
     - serious
     - held sets have no reset and change only while request and acknowledge
       are low; a source waits to see the acknowledge low after its reset
     - bench run ``xfer_resets``; the ring and data register unit tests sweep
       the reset over the whole handshake
   * - R4
     - the last precinct of a frame waits for the next frame, a configuration
       change applies to precincts of the old frame, and the 720p partial load
       cannot be configured
     - serious
     - configured width and height; the last precinct is closed on the line
       count with the symmetric extension; each precinct carries its own
       configuration
     - bench runs ``partial``, ``ring`` and ``stalls``
   * - R5
     - the coefficient buffer and the histograms are used by two units each,
       and under one unit's root gate the other unit's accesses are lost
     - serious
     - each memory group has its own root gate, enabled by every access of
       any unit
     - every bench run, with the gates in the RTL
   * - R6
     - with the tree's mean arrival at 2.3 ns against the neighbours' 3.0 ns,
       every input setup figure is 0.7 ns optimistic
     - serious
     - the tree is built to the cap, mean arrival at the port registers 2.7
       to 3.0 ns at the slow corner
     - the project's clock report (``make clock-report``) on every routed run
   * - R7
     - the coder and the reference refill share a single-port macro and the
       refill ends after the precinct period
     - serious
     - the coder sends the new reference straight out, and the refill enters
       a macro only after the coder has left it
     - bench run ``workload`` (``writeback_cycles``); RB access assertions in
       the reference buffer
   * - R8
     - at 6 or 7 settings the search needs 3 passes
     - minor
     - NUM_SETTINGS is 8, two passes of 160 words and at most 20 cycles
     - bench run ``workload`` (``decision_cycles``)
   * - R9
     - a precinct has 1442 groups, not 1448
     - minor
     - band table in the specification and the model
     - model self-checks
   * - R10
     - the search compared the group cost alone with the budget
     - minor
     - the search adds the 264 bits of headers and padding
     - model self-checks; every coded precinct within budget in the bench
   * - R11
     - the line buffer macro LB2 was given 515 words
     - minor
     - 272 high-pass words in LB2 and 3 in LB0
     - front-end unit test at full width
   * - R12
     - line buffer capture registers placed far from the macro pins
     - minor
     - capture registers in each macro's channel
     - placed timing report
   * - R13
     - in scan shift the macro selects come from scan flops
     - minor
     - the wrappers hold the selects low while ``scan_mode`` is 1
     - scan shift simulation through every chain (``make scan-sim``)
   * - R14
     - a fixed 3555-cycle reuse of a buffer half does not match the real
       timing
     - minor
     - ownership of each half stalls the input
     - bench runs ``throughput`` and ``stalls``
   * - S1
     - the planned packets interleave each group's count and data, which is
       not the JPEG XS packet order, and headers and padding were missing from
       the cost
     - serious
     - packets of a header, a count subpacket and a data subpacket with
       signs, each padded to a byte; the coder reads each packet's groups
       twice; headers and padding counted in the search; loop budgets
       recomputed
     - model encode and decode round trip; bench compares every packet
   * - S2
     - the reference streams cannot realign to a frame after BIST, a core
       reset or a short frame
     - serious
     - ``rin_tuser`` and ``rout_tuser`` mark precinct 0; after a restart the
       reference input discards words until ``rin_tuser``
     - bench runs ``mbist`` and ``resets``
   * - S3
     - after a change of width or height the first frame can be coded as a
       difference against the old size's reference
     - serious
     - the first frame after a size change is coded intra and the reference
       input restarts at ``rin_tuser``
     - control unit test (size changes force the frame intra and restart the
       reference input)
   * - S4
     - BIST started in mid-frame waits for a drain that cannot finish
     - serious
     - abort in place of the drain, with closing beats on open output packets
     - bench run ``mbist``
   * - S5
     - no defined result when no setting fits the budget
     - serious
     - setting 15 truncates 15 planes in every band, so every group costs one
       bit; the minimum legal budget is (G + 264) bits; below it setting 15 is
       used and counted as a budget error
     - model self-checks; bench run ``ring`` (case ``tinyerr``)
   * - S6
     - a TAP controller of its own cannot sit behind the chip's TAP
     - serious
     - a BIST test data register driven by the chip's TAP (select, capture,
       shift, update)
     - data register unit test; bench run ``mbist``
   * - E-R1
     - an EOC owed after a cut is never sent when the source pauses until the
       last started precinct k has left, because the coder's root gate is
       closed; an ECO that copies only changed registers' cones leaves a
       changed gate enable out, and a register whose inferred gate changed
       keeps its old gated clock
     - serious
     - the EOC owed is part of the coder's busy term and a frame end wakes
       the coder's root gate; the ECO takes the cones of changed clock-gate
       enables as well as of changed register inputs, and every root-gate
       enable is repaired to 0.8 ns
     - cut frames with the source paused in the resets and mbist runs (RTL
       and gatesim on the ECO netlist); sign-off equivalence of the ECO
       netlist with the patched RTL; clock report on the ECO database
   * - E-R2
     - a cut in the chroma or in the odd line can find k already coded and
       sent, so an EOC appended to k never goes out, and a choice by cut
       position could give a held-back last precinct two EOCs
     - serious
     - EOC is appended to k when the cut reaches the coder before k's last
       data group is issued and is sent on its own otherwise (interface
       specification, section Bitstream)
     - cut frames at every position by ``vid_tuser`` and by line error, with
       the source running and paused, in the throughput, resets, xfer_resets
       and mbist runs; the checker's rule of one EOC after every SOC
   * - E-R3
     - a wrong-length packet that is also late would hold its half past the
       next production start there, and a short packet of a precinct that a
       cut frame never starts would hold its half into the next frame
     - serious
     - a wrong-length packet holds its half only when its last word is taken
       before its precinct's production start, until that start or the next
       frame start; late and abandoned packets hold nothing (interface
       specification, section Reference streams, Wrong-length packets)
     - short and long packets followed at once by the packet after next, a
       late long and a late short packet (ring run), a short packet of a
       precinct that a cut frame never starts (resize run), each with
       ``ref_missing`` exact
   * - E-R4
     - an EOC sent after k's packet is a one-word packet that a receiver
       following the one-packet-per-precinct rule drops as a short precinct
     - serious
     - the one-word EOC packet (``bs_tkeep`` on two bytes, no ``rout``
       packet) is stated in the interface specification (section
       Bitstream) and the integration notes
     - the cut runs; the checker reads the one-word packet by its stated form
       and bounds the cycle at which it is offered
   * - E-R5
     - a core reset or BIST after a cut and before k is coded leaves the
       stream reading SOC, SOC
     - serious
     - a core reset or a BIST run clears the owed EOC and aborts the frame,
       and the rule of one EOC after every SOC excepts such an abort
     - a cut followed by a core reset (resets run) and by a BIST start (mbist
       run), with the checker restarting at the next SOC
   * - E-R6
     - the ECO configuration cannot include the frozen file that names the
       design and files; the frozen views comparison would hold 1.4 views to
       the 1.3 build; coverage exclusions can turn false on the patched RTL;
       a goal on moved cells conflicts with resized cells that are legalized
       again
     - minor
     - the shared modes, ports, crossings and power sources stand in a file
       that both configurations include; the views comparison goes with the
       ECO configuration; exclusions read again (the coder's default arm is
       no longer one, since S_ALONE takes the eighth state code); moved and
       swept cells and the new clock sinks are named under the frozen
       exceptions with goals on their counts; new flip-flops sit on leaves
       with room, at their gate's place in the scan chains
     - the ECO sign-off run (frozen, rebuilt, coverage, structure and
       electrical checks) and the scan shift simulation on the ECO netlist
   * - N-R1
     - spare groups fixed before global placement stop the scan stitch at a
       spare flip-flop whose clock is tied; the sweep of cells without loads
       then deletes each group's inverters and buffer, the chain check counts
       the spare flip-flops as missing, and no placement exists to share the
       groups out by
     - serious
     - groups made on the timed global placement and then fixed; the stitch,
       its sweep and the chain check leave out ``spare_`` cells by name; the
       floorplan and scan check counts the spare groups and cells, their
       reach and that none is on a chain or a clock net
     - CI placement with the spares; floorplan and scan check on the placed
       and the final layout; ``make check-spares-fails`` (a spare flip-flop put
       on a chain fails it); scan shift simulation on the final netlist
   * - N-R2
     - the ended frame's held-back last precinct starts after the next
       ``vid_tuser``; its start, recorded after the frame start, makes the
       next frame's packet of that index late, and not recording it leaves a
       late packet of the ended frame waiting for the coder with
       ``rin_tready`` low, so that the next frame's precincts 0 and 1 are
       coded intra as well
     - serious
     - a packet belongs to the frame whose ``rin_tuser`` opened it; the ended
       frame keeps its own start record, which only packets opened before the
       next ``rin_tuser`` are matched against and which that ``rin_tuser``, a
       flush and a restart clear; the reference input counts frame starts
       from the latest ``rin_tuser``; the outcome and wrong-length tables are
       written again
     - cases cutthen, refend and refback (the ended frame's last packet on
       time, late, short and long, cut and back to back, each followed by the
       next frame's packets of the same half), ``ref_missing`` and the status
       counts compared exactly; the fault that takes the change back fails
       the bench in every sign-off run
   * - N-R3
     - the 0.5% power bars of an ECO on a frozen tree do not fit a rebuilt
       tree, which moved idle power by 5% for a small RTL change in release 1.3
     - serious
     - bars of a rebuilt base: full and partial load at most 1.5% above
       release 1.4, idle at most 0.96 mW by the script, partial share at most
       52%, the front branch's tree back to 2.07 mW or its cause named
     - power at the three loads by both readings on the release run; the
       power account by branch
   * - N-R4
     - the hold account calls a cell unneeded at a slack without it of 0 to
       0.04 ns, inside the repair margin, and the recovered hold cells do not
       pay for the spare groups' area
     - minor
     - a cell counts as needed below the ECO stage's 0.04 ns margin, on the
       extraction that the ECO stage and sign-off use; hold repair at global
       route takes the port paths first and only the ends that miss
     - hold account and floorplan check on the release run (run record hold-2)
   * - N-R5
     - a spare flip-flop clocked later from a leaf 300 um away loads that leaf
       by about 46 fF and takes the least hold slack under its bar
     - minor
     - the clock tree stage keeps within 50 um of each group a leaf with two
       free places of every root gate with at least 4 registers within 100 um
       of the group, by moving a leaf with room or giving sinks of a full leaf
       to a new one at the same depth
     - ``make spare-leaves`` in ``make signoff`` (fails on a missed pair) and
       ``make spare-leaves-fails`` (the same report fails with a 10 um rule);
       clock report on the release run
   * - M-R1
     - the router's incremental passes also move nets that the change does not
       touch, clock trunks and leaves among them, while the frozen clock tree
       compares only cells, places and sinks and the idle bar leaves about
       4.5 uW
     - serious
     - the ECO routes only the touched nets, in a scratch database where the
       wiring of every other net is fixed special wiring, and splices their new
       wiring into the base's DEF; a goal holds the rerouted nets to the
       touched nets that the edit stage counts
     - the ECO sign-off run (frozen, goals, power at three loads, hold) of
       release run r13, with no net touched; the rehearsal of run record
       eco-2, where sign-off counted as many rerouted nets as the edit stage
       touched
   * - M-R2
     - the video input writes a word only in two phases of its slot counter,
       so the coding at one cut beat depends on the slot alignment and on the
       half of k, and one cut per gap at one alignment proves little
     - serious
     - the interface specification states the coding for each cut beat from
       L + 1 to L + 5 at each write-slot position, with the half free and
       busy; the block meets it without a change (run record eco-2)
     - the slot sweep of the wide run (40 cases, alignment asserted from the
       ports); the fault ``cut_edge_start_codes_closed`` in the ECO sign-off run
   * - M-R3
     - a change in the frozen sources, with the base rebuilt from history,
       breaks the ECO rule and leaves no configuration that can sign both
       levels
     - serious
     - release 2.0's sources stay as the lock holds them, every change is a
       patch in ``eco/`` applied to a copy, ``make`` checks the base's final
       DEF against release run r12's before the ECO, and the ECO configuration
       includes only the base file of shared settings
     - ``signoff lock``; ``make eco2-base`` and ``eco2-base-fails``; release
       run r13 signing off ``xse_top`` and ``xse_top_eco2``
   * - M-R4
     - a spare flip-flop on the nearest leaf can sit below a layout copy of a
       local clock gate with another enable; a diff of two synthesized
       netlists misses such copies; one shared leaf place can leave two groups
       without room
     - serious
     - the change finder lists the layout copies of a gate whose enable
       changes; a spare flip-flop takes a leaf whose path to the clock port
       passes gates of the same enables as its base register; the spare-leaves
       report counts used places and lists groups left without room
     - equivalence of the ECO netlist; scan shift simulation and spare-leaves
       report on the ECO database; ``make spare-leaves-root-fails``; a test
       plan with one new register (run record eco-2)
   * - M-R5
     - the extra rules only kept with the record, the DEF check proving cells
       and wiring but not masks, and a fallback for missing cell types that
       never triggers
     - minor
     - IHP's extra rules pass on the ECO GDS and on release 2.0's GDS, each in
       a run of its own; the layers below Metal1 of the two GDS are compared
       by XOR; a cone that cannot be made within 300 um of spares stops the
       edit stage with its cell, type and distance
     - extra-rules runs of release run r13; ``make gds-xor`` and
       ``gds-xor-fails``; the rehearsal of run record eco-2 with a reach of
       150 um, which stops on its first cell
   * - C-R1
     - the next frame's ``rin_tuser`` taken on the cut beat N is at the head
       before the ended frame's record is handed over, so its packet is
       written into the half of k, or judged against the ended frame's
       starts and dropped as late
     - serious
     - the wait holds from the edge at which that ``rin_tuser`` is taken, and
       a ``rin_tuser`` word at the head on the frame start's own cycle is
       judged a cycle later (``eco3/rtl.patch``); the packets behind a
       ``rin_tuser`` taken before N belong to the ended frame (interface
       specification, section Packet of the next frame in the half of k)
     - ``cut_wait`` of the wide run with ``rin_tuser`` at N - 1, N and N + 1,
       half held and free, ``ref_missing`` exact (bounded at N - 1); run on
       the ECO 3 sources only, since the ECO is blocked (run record eco-3)
   * - C-R2
     - with k = 0 the ended frame's start of precinct 0 enters the new frame's
       record, and the waiting packet is then dropped as late
     - serious
     - the ended frame's starts are told apart by ``end_due``, the vertical
       transform's record of its starts still due, not by index, and its
       start of index 0 stays out of the new frame's record
     - ``frames_two_lines`` and ``cut_zero`` of the wide run, ``ref_missing``
       exact; the fault ``ended_start_matched_by_index`` fails them
   * - C-R3
     - the wait reads ``end_due``, which feeds the reference input's root-gate
       enable (0.890 ns against 0.8 ns); the ECO stages judged slack only
       after finishing and had no repair
     - serious
     - of the three formulations tried, the one that keeps the wait off the
       enable needs the most cells (250); a check of setup, hold and every
       root-gate enable after the edit stage and a repair stage with spare
       buffers, inverters and new routing of the touched nets are added to
       the ECO stages
     - run record eco-3 (formulations and reach); the rehearsal of the check
       and the repair on ``make eco2-drill``
   * - C-R4
     - ECO 2's build applies every ``eco/*.patch`` in name order, so ECO 3's
       patches there would build M2 under ECO 2's level
     - serious
     - ECO 2 applies ``eco/spec.patch`` and ``eco/tests.patch`` by name; ECO
       3's patches are in ``eco3/``, applied after those two in the order
       that ``flow/eco3.mk`` states
     - ``make eco2-layout`` gives release 2.1's final DEF (md5
       6d76a589f1572be61e67f0e41d62b3ac) with the new change finder;
       ``signoff lock``; ``make eco3-bench`` in CI
   * - C-R5
     - for odd k the waiting packet is precinct 1's; S is not seen at the
       ports; the idle power bar is below the step in which the accounts
       print
     - minor
     - the specification states the outcome for the packet in the half of k
       for k = 0, even and odd, against E and U of k, with ``rin_tready``'s
       low window and ``ref_missing`` as what the ports show
     - ``cut_wait`` (k even and odd, half held and free), with the third word
       checked against the bound of E; the power bars were not judged, since
       no ECO 3 database was made
   * - P-R1
     - the outcome rules left a redone precinct k as the last precinct of its
       frame, with its start after the cut: a checker then expects a
       different ``ref_missing``, and intra coding after a change of size at
       the cut, where the plan keeps the outcome of the first start
     - serious
     - the interface specification gives a redone k its first start as S
       (row "closed by line 2p+2") with its outcome fixed there, a change of
       size included, and the next frame's packet for its half no wait for S
     - cases cutdiff0 to cutdiff2 of the resets run (k coded by difference as
       decided at its first start, a late reference counted once) and cutthen
       frames 2 to 4 of the xfer_resets run (a change of size at the cut)
   * - P-R2
     - after a cut inside line 2k+3 the second production needs d[k] from
       the line buffer and d[k-1] from RB4 in the same column, and the plan
       sent both through the one high-pass queue
     - serious
     - a second three-word queue for the RB4 stream, read with the same
       pointer, so the streams stay paired by word
     - front unit bench (cuts inside and on the first and last beat of line
       2k+3 for k = 0, 1, 2); fault ``redo_high_pass_from_store``
   * - P-R3
     - the plan counted about 750 cells for the copy path; its own widths
       give over 500 flip-flops, so the change does not fit the outline
     - serious
     - flip-flops counted stage by stage, the change synthesized, and the
       outline derived again from the layout; the copy path was then made
       serial (P-R13), and the sign-off command counts 42,616 synthesized
       cells against release 3.0's 41,012
     - run record outline-4 (53.14% final on the new outline)
   * - P-R4
     - the longest ``vid_tready`` hold after a cut is about 6,400 cycles (a
       cut just after the start of k), not 4,900
     - minor
     - the interface specification and the integration notes give 6,400
       cycles and the capture block's buffering at 1080p60
     - not bounded by a run; case cutredo records the time from the cut to
       the first beat of the second production
   * - P-R5
     - the coding hold was said to delay coding by up to 215 cycles at
       1080p60, which would cut the refill margin of k+2's reference
     - minor
     - the hold ends with the last beat of line 2k+3, about T0 + 3,213 at
       1080p60 and T0 + 2,880 with an always-valid source; it delays the
       coding by up to about 60 cycles at 1080p60 (the workload run's first
       bitstream beat of a precinct comes that much later) and by none with
       an always-valid source
     - bench runs ``workload`` and ``throughput`` (precinct, decision and
       write-back figures)
   * - P-R6
     - a dropped decision could change the status fields, counting a budget
       error twice
     - minor
     - the coder loads a decision's fields only when it codes it, and a
       dropped one raises neither ``cod_done`` nor a status change
     - backend unit bench (drop case); the status counts of every cut task,
       budget errors included
   * - P-R7
     - the copy queue could write RB4 after BIST entry has begun
     - minor
     - the copy client gets no grant while ``halt`` is high, and ``flush``
       empties its queue and returns the credits
     - backend unit bench (no grant under halt, flush empties the copy
       path); ``cut_redo_abort`` of the mbist run (BIST and core reset during
       the second production)
   * - P-R8
     - a 1080p60 source that spreads each line's beats over the whole line
       period ends line 2k+3 after the decision, so coding starts later and
       ends about 3,530 cycles after the last coefficient (3,510 to 3,528
       for 1,440 beats spread evenly over each 1,777.5-cycle line), within
       the 3,555
     - minor
     - none in the design; the interface states that the hold delays coding
       only for a source whose lines' active parts are longer than 1,440
       cycles at W = 1920
     - not covered by a bench run
   * - P-R9
     - with an always-valid source the reference input's 59-word RB4 bursts
       stall the copy, the lowest-ranked client, about 45 cycles a precinct
     - minor
     - the copy ranks above the reference input, which has slack before the
       production that needs its packet
     - bench run ``throughput`` (precinct interval); backend unit bench
       (priority order)
   * - P-R10
     - after a redo of an even k the next frame's precinct 0 gets its packet
       only behind the coder of the second production, too late at 1080p60
     - minor
     - none: it follows from the hold; the interface specification says the
       packet is read behind that coder and decided by its own R
     - the exact outcomes and ``ref_missing`` of the cut tasks of the
       testbench
   * - P-R11
     - a catching-up 1080p60 source after a long hold can make precinct 0 of
       the next frame wait for its half, an overrun that the plan gave only
       for faster sources
     - minor
     - the interface specification gives the overrun for a source that
       sends the held lines at full rate
     - not covered by a run
   * - P-R12
     - a source that stops inside line 2k+2 or 2k+3 keeps the transform's
       gate open and the coder's and rate controller's gates on the waiting
       decision
     - minor
     - a produced pending precinct stops the transform's clock until the
       video input's registers show the line's end or a cut, and a held
       decision opens neither the coder's nor the rate controller's gate
     - rate-controller unit bench (``busy`` with ``dec_held``); the
       transform's parked gate is not checked by a run
   * - P-R13
     - the first layout of the change (63-bit copy words and their queues
       crossing the die) pulled the transform's registers into the
       coefficient column's channels and ended global routing with 1,237
       router violations there
     - serious
     - the copy path carries one 9-bit value a beat each way, packed to
       words beside RB4 (23 long nets instead of about 140)
     - run record outline-4; front and backend unit benches on the serial
       protocol
   * - P-S1
     - three words asked for at the start of a second production meet a
       two-word shifter, so the third is lost
     - serious
     - the buffer counts the requests and reads RB4 only while a shifter word
       is free (specification, section Reference buffer)
     - front and backend unit benches (read-back order and data);
       ``redo_high_pass_from_store`` fails the cut tasks
   * - P-S2
     - with a register stage in the middle of the route, a word of the
       read-back is complete one or two cycles after its first column is due,
       so the second production and the hold after a cut grow by up to 550
       cycles
     - serious
     - none needed: the route has no middle stage and the layout meets
       timing; measured, the second production's luma row takes 271 to 274
       cycles at W = 256 and 79 to 84 at W = 64, one column a cycle after a
       start of about 15 cycles
     - second productions of the mbist, throughput and xfer_resets runs
   * - P-S3
     - 14 credits cover the packer and the store, not a nine-cycle credit
       loop with a middle stage, which would lose a cycle a word
     - minor
     - none needed: with registers at the two ends only, credits return four
       cycles after a word is written
     - bench run ``throughput`` (precinct interval 3104 cycles, as before
       the change)
   * - P-S4
     - a credit return in flight at a flush after a halt makes the count 21
       and stalls the next frame
     - serious
     - both ends clear on the same flush edge, the transform's count and the
       returned count included
     - backend unit bench (flush); ``cut_redo_abort`` of the mbist run
   * - P-S5
     - the RB gate's enable named the copy queue that the serial path
       removed, and no gate was given for the packer and the shifter
     - minor
     - the RB gate opens for a copy word waiting to be written or read; the
       packer, store and shifter sit under the reference buffer's unit gate,
       which a copy beat and the buffer's own state open
     - clock report (root gate enable slack); the bench runs, whose copy
       values all arrive, with the units behind their gates
   * - P-S6
     - the named signals are 26 wires, not 23
     - minor
     - the specification states 26
     - none needed
