coverage-eco1: coverage of the RTL of ECO 1
===========================================

The coverage check of the sign-off command was run on the patched copy of the
frozen sources (``build/eco1/src``, written by ``make eco1-src``) with the
exclusions of ``signoff/xse_top_eco1.toml``. Every line that the ECO adds to the
coder, the reference input, the vertical transform, the controller and the top
is reached by the twelve runs, and no exclusion was added.

========================  ===========  ====================  ====================  ======
run                       commit       lines                 branches              result
========================  ===========  ====================  ====================  ======
release 1.3, build l2     ``815e032``  2,495 / 2,511 99.363  1,065 / 1,072 99.347  pass
ECO 1, first run          ``4495543``  none                  none                  fail
ECO 1, r10 (rc8, rc9)     ``99855ac``  2,530 / 2,539 99.646  1,084 / 1,088 99.632  pass
========================  ===========  ====================  ====================  ======

The ECO figures come from the ECO's sign-off runs of release run r10 (builds rc8 and
rc9, the same bench and RTL); ``signoff run signoff/xse_top_eco1.toml --only
lock,design,bench,coverage,mutants`` (the CI step) gives the same figures. The first run
on ``4495543`` stopped because six runs could not open the ECO's new cases, which the
bench then opened from the project's root; the test patch now opens them beside the
bench's own folder::

    ERROR coverage     1 of 2 items passed, 1281 s
          error run: run test=throughput of xse_tb does not pass: %Error: xse_tb_check.sv:140:
          Assertion failed in xse_tb.u_check.fail: cannot open tests/cases/cutthen.hex

All seven exclusions still match on the patched RTL, each with its points (one
each in ``xse_hdwt``, ``xse_mbist`` and ``xse_rc``, two each in ``xse_coder``,
``xse_vin``, ``xse_bsout`` and ``xse_rout``).

New lines
---------

Hits are summed over the twelve runs of the ECO's coverage check, from the coverage data of
the command's own build.

===================================================  ====================  =====
place                                                arm                   hits
===================================================  ====================  =====
``xse_coder.sv`` 302, idle                           EOC on its own        14
``xse_coder.sv`` 305, idle                           precinct taken        424
``xse_coder.sv`` 354, last packet ends               EOC appended          95
``xse_coder.sv`` 358, last packet ends               owed EOC cleared      419
``xse_coder.sv`` 367, EOC issued                     to S_ALONE or S_WAIT  109
``xse_coder.sv`` 381, S_ALONE                        packet ended          14
``xse_coder.sv`` 388, frame over                     EOC owed              22
``xse_coder.sv`` 511, position at a lone EOC         set to 0              14
``xse_rin.sv`` 203, ``carried``                      flush or restart      137
``xse_rin.sv`` 294, hold of a wrong-length packet    half held             11
``xse_rin.sv`` 296, frame start without a start due  hold ended            467
===================================================  ====================  =====

The ECO's lines in ``xse_vdwt``, ``xse_ctrl`` and ``xse_top`` are assignments
without a branch. A scratch probe beside the bench counted the conditions
behind the new arms in the same runs. ``carried`` (a wrong-length packet whose
last word waits in the input queue across the start of a frame that will not
start its precinct) is set once, in the resize run. An EOC on its own is started
14 times, and each time the owed half is the half of the coder's last precinct.
Both halves never owe an EOC at once.

The vertical transform's cut-line paths (``xse_vdwt.sv`` 199, 234 and 394 in
release 1.3) stayed unreached there, because only the failing frames of case cut
reached them. The ECO's cut frames now reach them in the sign-off runs.

Unreached
---------

The four places left are those of release 1.3, moved by the patches, and their
answers in coverage-1 stand. None of them is a line of the ECO.

===========================  =========  ======  ==========================================
place                        branch     answer  by
===========================  =========  ======  ==========================================
``xse_mbist.sv`` 252, 253    if         gap     ``make bist-fault``
``xse_mbist.sv`` 256, 257    if         gap     ``make bist-fault``
``xse_rin.sv`` 261 to 263    elsif      gap     RB4 refusal at a production start
                                                (``xse_rin.sv`` 241 in release 1.3)
``xse_vdwt.sv`` 165, 166     if         gap     no stimulus found (163 in release 1.3)
===========================  =========  ======  ==========================================

Not checked
-----------

No run has two frames cut one after the other so that both halves owe an EOC,
which the coder keeps apart by buffer half. It needs the sinks held across the
first cut until the second frame's first precinct has started and the second
cut has come. The condition behind ``carried`` was reached once, by one timing
of ``refhold_cut``. Expression coverage is not measured by the command, so these
counts come from the scratch probe only.

Production start probe
----------------------

``make eco1-bench-outcomes`` runs the production start probe of the record
exact-outcomes beside the patched bench, in all twelve runs, from the patched
copy. The probe needed no change for the ECO. The hold of a wrong-length packet
adds no production start and no completed reference, and its precinct's
outcome (intra, counted) is the one the checker already gave a packet of the
wrong length. The one-word EOC packet makes the probe take a start off its
queue without a record, but in every run that queue is empty when such a packet
ends, and a start taken so would be reported as a mismatch. A build with the
probe's queue left untouched at the EOC packet printed the same lines in every
run.

==============  =========  =====  ========  =======  ====  =======  =====  =====
run             precincts  frame  complete  missing  free  counted  S - E  U - S
==============  =========  =====  ========  =======  ====  =======  =====  =====
workload        12         12     0         0        0     0        1      2
throughput      65         33     20        12       0     12       0-37   0-253
partial         24         12     12        0        0     0        0-1    0-2
idle            2          0      0         2        0     2        0-1    0-2
stalls          12         4      5         2        1     2        0-3    0-3
stalls seed 2   12         4      5         2        1     2        0-1    0-3
resets          42         22     10        8        2     10       0-1    0-2
xfer_resets     32         14     10        8        0     8        0-1    0-2
mbist           53         28     17        8        0     8        0-1    0-2
ring            70         32     31        7        0     7        0-10   0-247
wide            34         24     7         1        2     1        0-1    0-51
resize          61         26     26        9        0     9        0-1    0-2
==============  =========  =====  ========  =======  ====  =======  =====  =====

All 419 starts lie in their windows, and every decided outcome is the one the
design took (``PROBE SUMMARY ... wrong 0`` and ``BENCH PASS`` in each log).
Release 1.3 had 134 starts in the same twelve runs. The new ones are those of
the cut frames and the wrong-length packets. The measured offsets are those of
release 1.3: the reference complete 2 cycles after its last word (4 at most, in
throughput and xfer_resets), the half free 2 cycles after F, the histogram clear
58 cycles after G and the previous vertical pass at least 248 cycles before B.
The figures are those of ``make eco1-bench-outcomes`` on the sources of release run r10. The target fails when a run fails,
as it did on the throughput run with ``+misses`` (its listed miss of case
cutthen) in place of the twelve runs.
