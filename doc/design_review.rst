Design review
=============

The plan of Cuamba-XSE was reviewed twice by reading it against the
requirements: first from ordinary operation, limits, errors and mode changes,
and physical and timing budgets (R1 to R14), then for the codestream, the
reference streams and the test access (S1 to S6). Each row gives the failing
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
