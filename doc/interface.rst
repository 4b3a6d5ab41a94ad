Cuamba-XSE interface
====================

This document specifies what is seen at the ports and in the registers of
``xse_top``, fully enough to verify the block from its ports. The algorithm,
the units and the memories are in the Cuamba-XSE specification.

Ports
-----

====================  =====  ========  ==========================================
port                  dir    clock     function
====================  =====  ========  ==========================================
``clk``               in               core clock, 120 MHz
``rst_n``             in     async     core reset, active low
``vid_tdata[15:0]``   in     clk       two samples, the first in bits 7:0
``vid_tvalid``        in     clk
``vid_tready``        out    clk
``vid_tlast``         in     clk       last beat of a line
``vid_tuser``         in     clk       first beat of a frame
``rin_tdata[63:0]``   in     clk       reference words from the frame buffer
``rin_tvalid``        in     clk
``rin_tready``        out    clk
``rin_tlast``         in     clk       last word of a precinct's reference
``rin_tuser``         in     clk       first word of precinct 0 of a frame
``rout_tdata[63:0]``  out    clk       new reference words to the frame buffer
``rout_tvalid``       out    clk
``rout_tready``       in     clk
``rout_tlast``        out    clk       last word of a precinct's reference
``rout_tuser``        out    clk       first word of precinct 0 of a frame
``bs_tdata[63:0]``    out    clk       bitstream, byte i of a packet in bits
                                       8(i mod 8)+7 to 8(i mod 8)
``bs_tkeep[7:0]``     out    clk       valid bytes of the word
``bs_tvalid``         out    clk
``bs_tready``         in     clk
``bs_tlast``          out    clk       last word of a precinct
``ring_clk``          in               configuration ring clock, 25 MHz
``ring_rst_n``        in     async     ring reset, active low
``ring_sdi``          in     ring_clk  serial data in
``ring_sdo``          out    ring_clk  serial data out
``ring_upd``          in     ring_clk  update strobe
``tap_tck``           in               test clock from the chip's TAP, 10 MHz
``tap_trst_n``        in     async     test reset, active low
``tap_sel``           in     tap_tck   the chip's TAP selects this data register
``tap_capture``       in     tap_tck   Capture-DR
``tap_shift``         in     tap_tck   Shift-DR
``tap_update``        in     tap_tck   Update-DR
``tap_tdi``           in     tap_tck   serial data in
``tap_tdo``           out    tap_tck   serial data out
``scan_en``           in               scan shift enable
``scan_mode``         in               scan test mode
``scan_in[15:0]``     in               scan chain inputs
``scan_out[15:0]``    out              scan chain outputs
====================  =====  ========  ==========================================

Every AXI4-Stream follows the AXI4-Stream rules: a beat transfers in a cycle
where valid and ready are both high, and an offered beat is held unchanged
until it transfers. While its domain is in reset, and until the histogram
clear after a core reset has ended, the block holds ``vid_tready`` and
``rin_tready`` low and ``rout_tvalid`` and ``bs_tvalid`` low.

Video input
-----------

A line is W/2 + W/4 beats: W/2 beats of luma, then W/4 beats of chroma (Cb on
even lines, Cr on odd lines), with ``vid_tlast`` on its last beat and
``vid_tuser`` on the first beat of line 0. Samples are unsigned 8-bit.

Before the first frame, and after a core reset, a BIST run or a
configuration with ``enable`` = 0, the block discards beats until one with
``vid_tuser`` = 1. A frame ends after H lines. A beat with ``vid_tuser`` = 1
inside a frame ends the current frame short: the lines received so far are
coded with the last precinct closed at the last complete line pair, an odd
line is dropped, and a new frame starts. A line with ``vid_tlast`` early or
late is counted by the line error counter and the frame is cut at that line in
the same way. Beats between the end of a frame and the next ``vid_tuser`` are
discarded.

A precinct k other than the frame's last is coded only once line 2k+3, the odd
line of the next pair, has ended, because a cut inside lines 2k+2 or 2k+3 still
closes the frame at k. With a source that is always valid that line ends before
k's decision is ready. With the 1080p60 line timing it ends about 3,213 cycles
after the first word of line 2k+2, up to about 60 cycles after the decision, and
the coding of k starts that much later, well within the 3,555 cycles that coding
and write-back may take. A source that spreads a line's beats over the whole
1080p60 line period delays it by about 210 cycles more. A source that pauses inside line 2k+2 or 2k+3 holds k's packets until the
line ends or the frame is cut.

Precinct k starts once the first luma word (four beats) of line 2k+2 is
written, before a cut can be seen. When the frame is then cut inside lines 2k+2
or 2k+3, the block produces k a second time, closed at its pair, and codes only
that second production. The cut beat C is the ``vid_tuser`` beat that cuts the
frame or the beat with ``vid_tlast`` misplaced. For a late ``vid_tlast``, C is
the beat on which it was due, and that beat is discarded, as is an early
``vid_tlast`` beat.

``vid_tready`` is low while the line buffer slot that the next beat needs is
still held by the vertical transform. It holds a slot while the buffer half of
the next precinct is busy, and after a cut inside a line pair until the last
precinct has read the lines that it needs. With ready sinks, ``vid_tready``
stays high for frames at the 1080p60 line rate with its vertical blanking that
neither are cut nor follow a cut, and can fall for a faster source (one that is
always valid, or frames without vertical blanking).

After a cut inside lines 2k+2 or 2k+3, ``vid_tready`` falls once eight beats of
the next frame have been taken and stays low until the second production of k
has read the line buffer, which ends at most about 6,400 cycles after C at W =
1920. A cut just after the start of k gives the longest hold, because the first
production of k runs to its end and its histogram is cleared before the second
starts. When the source then sends the held lines at full rate, and k is even,
precinct 0 of the next frame can wait for its buffer half and is counted in
``overruns``.

A sink may hold its ready low for any length of time. The production of a
later precinct then waits until the coder has released the buffer half that it
needs, and that precinct is counted in ``overruns``. The video is held back
through ``vid_tready`` as above. A precinct whose start waited for its half,
with its reference packet written behind the coder, can be coded intra and
counted in ``ref_missing`` (section Reference streams).

Bitstream
---------

The bitstream is one AXI4-Stream packet per precinct, ``bs_tlast`` on its last
word and ``bs_tkeep`` marking the valid bytes of the last word (all others
are full). Bits are written most significant first into each byte, and
every field is written most significant bit first.

=====================  =======  ===============================================
item                   bytes    content
=====================  =======  ===============================================
SOC                    2        ``FF 10``, before precinct 0 of a frame
picture header         8        ``FF 12``, W (16 bits), H (16 bits), 0 (16
                                bits), after SOC
slice header           4        ``FF 20``, 0 (16 bits), after the picture
                                header
precinct header        6        Lprc (24 bits, the bytes of the precinct after
                                this header), setting (4 bits), mode (1 bit, 1
                                for difference coding), precinct index (10
                                bits), 0 (9 bits)
packet 0 to 3          varies   see below
EOC                    2        ``FF 11``, at the end of the packet of the
                                frame's last precinct
=====================  =======  ===============================================

A packet is a 40-bit header (0 in bit 39, the data subpacket's bytes in bits
38 to 24, the count subpacket's bytes in bits 23 to 11, 0 in bits 10 to 0),
the count subpacket and the data subpacket, each padded with zero bits to a
byte. The packets, group codes and the choice of setting and mode are given
in the Cuamba-XSE specification. A precinct's bytes (its header and packets)
never exceed the configured budget when the budget is at least the minimum
legal budget. The band gains are not carried in the bitstream, so a decoder
takes them from the same configuration as the encoder.

A sign bit is 1 for a negative value even where its truncated magnitude is 0,
and the decoder rebuilds such a value as 0.

Every SOC is followed by exactly one EOC before the next SOC, unless a core
reset or a BIST run aborts the frame, which ends the stream as section BIST
entry and exit states. The EOC ends the packet of the frame's last precinct,
which for a frame cut inside a line pair is the second production of k
(section Video input).

Reference streams
-----------------

The reference of a precinct is one packet of ``3 * ceil(G/4)`` words, 1083 at
W = 1920, with ``tlast`` on its last word and ``tuser`` on the first word of
precinct 0 of a frame. Value v of the precinct (value 4a + j is value j of
group a) is a 12-bit two's complement number in bits 12(v mod 16)+11 to
12(v mod 16) of the 192-bit block v / 16, whose bits 64i+63 to 64i are word
3(v / 16) + i.

``rout`` carries the new reference of each coded precinct in coding order.
``rin`` must carry, in order, the new reference that ``rout`` gave for each
precinct of the previous frame, starting with precinct 0 (``rin_tuser`` = 1).
The block reads the reference of precinct k into buffer half k mod 2 once the
coder has finished with the macros that it needs there, and holds
``rin_tready`` low otherwise. A whole reference of p holds buffer half p mod 2
until the production start of p, or until N + 2 when p is a precinct that a
cut frame never starts (section Packets of the ended frame). The block takes at
most the first two words of the next packet for that half, one that a
``rin_tuser`` word opens included, and holds ``rin_tready`` low until the hold
ends. A reference packet of the wrong
length is not used, and its precinct is coded intra and counted in
``ref_missing``. It costs no other precinct, as given at the end of this
section. A packet that arrives
after its precinct has started production is dropped without waiting for the
coder, so the packets behind it are read as if it had not been sent, and that
precinct is coded intra and counted in ``ref_missing``. After a core reset, a BIST run or a
change of width or height, the block discards ``rin`` words until one with
``rin_tuser`` = 1. A word with ``rin_tuser`` = 1 always restarts the count at
precinct 0 and abandons a partly read packet. Once all precincts of a frame
have been read, ``rin_tready`` stays low until the next frame starts. When the
last packet of a frame ends after the next frame has started, ``rin_tready``
stays high for the next frame's packets. The length of a packet is judged at
its last word against the width of the latest frame start, which is 1920 after
a core reset.

Production of precinct p starts at one rising edge S of ``clk``, and the
reference of p must be complete at an edge before S. If it is not, p is
coded intra and counted in
``ref_missing``, unless the whole frame is coded intra anyway (the first frame
after a core reset, a BIST run or a change of width or height, a refresh
frame, or ``diff_en`` = 0), in which case nothing is counted. S is not seen at
the ports, but it is bounded by the port events below. Each event is the
rising edge of ``clk`` at which the beat transfers.

=====  ========================================================================
event  beat
=====  ========================================================================
L      the fourth luma beat of line 2p+2, which completes the first line buffer
       word of that line. For the last precinct of a frame, the beat that ends
       the frame: the last beat of line H-1, a beat with ``vid_tlast``
       misplaced, or the ``vid_tuser`` beat that cuts it
F      the later of the last ``bs`` beat and the last ``rout`` beat of the
       precinct coded before p in the same buffer half (p-2, or the last
       precinct of that parity in the frame before)
G      the first ``bs`` beat of that same precinct
B      the first ``bs`` beat of the precinct coded before p
R      the last word of the reference packet of p on ``rin``
T      the ``vid_tuser`` beat of the next frame, where that frame has another
       width or height
N      the ``vid_tuser`` beat of the next frame, of any size
=====  ========================================================================

The start lies between E and U:

=========================  =====================  =============================
precinct                   E                      U
=========================  =====================  =============================
closed by line 2p+2        max(L + 4, F + 3)      max(L + 7, F + 3, G + 100, B)
last of its frame          max(L + 3, F + 3)      max(L + 3, F + 3, G + 100, B)
=========================  =====================  =============================

F, G and B are left out when no such precinct has been coded since the last
core reset or BIST run. The line buffer is written once in four cycles, which
gives the spread from L + 4 to L + 7. The start waits until F + 3 while the
coder and the output streams hold the buffer half, until at most G + 100 while
the histogram of the half is cleared, and while the vertical transform of the
previous precinct runs, which always ends before B.

The reference of p is complete two cycles after R when the reference input is
not held. The bound below keeps eight cycles more for the arbitration of RB4,
where the reference input is served last. A packet that waits for the coder
to leave its macros can be complete after F, up to about 500 cycles after it
at W = 1920 with a word offered in every cycle. A change of width or height
drops every reference held, two cycles after T. A packet whose ``rin_tuser``
word is taken before T + 3 may be discarded with them, together with the
words behind it up to the next ``rin_tuser``. The outcome of p follows the first
row that applies:

==============================================  ===============================
condition                                       outcome
==============================================  ===============================
the whole frame is coded intra                  intra, not counted
no packet, a packet of the wrong length, or     intra, counted
R at U - 2 or later
the ``rin_tuser`` word that opened the packet   intra, counted
taken before the ``vid_tuser`` beat that
starts the frame of p
T + 3 at E or before                            intra, counted
T + 3 at U or before                            free
R at E - 10 or before                           as the decision gives it, not
                                                counted
otherwise                                       free
==============================================  ===============================

A packet that begins before its own frame has started is taken as a
reference of the frame in progress, where it is dropped as late or used by
the precinct of that index that has not started yet. A packet is late once a
precinct of its buffer half with the same or a higher index has started in its
frame, since the starts of a half come in index order. A free precinct is coded
either way and counted exactly when it is coded intra for its reference. Where both alternatives give the same bytes, only
``ref_missing`` shows the outcome, so a checker bounds the count by the free
precincts of that kind. The last precinct of a frame cut by a frame of another
size has E = T + 3, so it is always coded intra and counted when it starts
after the cut. A precinct k that is produced a second time after a cut
(section Video input) keeps the outcome of its first start, row "closed by line
2p+2", whatever the cut brings, a change of size included, because its
reference stays in its buffer half. It is counted in ``ref_missing`` at most
once.

A coded precinct leaves on ``bs`` and ``rout`` together, because the coder hands
the data bits of a group to the packer in the cycle in which it hands the
group's new reference values to the reference output. This bounds how long a
complete bitstream word may wait. In the data subpacket of a packet, a group
whose count code has n one bits takes 4n + 4 bits when n is at least 1 and none
otherwise. When word w + 1 of a ``bs`` packet starts with a data bit of group a
(counted across the precinct as in the reference), word w is offered no later
than the second cycle after the later of two events: ``rout`` first offering
the word of the same precinct that holds value 4a + 3 (word 3(a / 4) + j, with
j = 0, 1, 2, 2 for a mod 4 = 0, 1, 2, 3), and the transfer of word w - 1. A
word followed by a header, a count subpacket, padding or EOC has no such bound,
and neither has the last word of a packet. The block offers such a word at
most one cycle after the later event, which leaves a cycle of margin.

Packets of the ended frame
~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet belongs to the frame whose ``rin_tuser`` opened it, and a production
start is matched only against packets of its own frame. A packet whose
``rin_tuser`` word is taken at N or later belongs to the frame that starts at
N, and a packet opened by an earlier ``rin_tuser`` belongs to the ended frame.
The frame of a packet follows the transfer of its ``rin_tuser`` word at the
port, however long that word then waits in the block. A packet of the next
frame sent before N therefore never serves the next frame, and its precinct is
coded intra and counted, as the outcome table states.

The last precinct k of a frame starts after N when the frame is cut and k is
held back, and when frames follow back to back (N right after the last beat of
line H-1), where S of k is N + 2 or later. The ended frame keeps its own record
of starts up to its last start. That record matches only the packets opened by
a ``rin_tuser`` taken before N, and the first ``rin_tuser`` taken at N or
later, a flush and a restart (a core reset, a BIST run or a change of size)
clear it. From N + 1 on, a packet of the ended frame is dropped at once when
its precinct has started, as a late packet within a frame, and also when its
precinct is one that the cut frame never starts. Its packet of k, taken before
S, is used by k or, when of the wrong length, holds half k mod 2 until S. A
packet of a precinct that a cut frame never starts, complete or not, holds
nothing into the next frame, since whatever it left in its half is given up at
N + 2.

The next frame's packets are matched against the next frame's starts only. Its
packet of the precinct in half k mod 2 waits until S and is then read behind
the coder, and the outcome table decides it by its own R (section Packet of the
next frame in the half of k below). When the next frame's packets follow at
once, cut or back to back, the outcomes are these:

======================================  ==============  ==========  ===========
packet of k in the ended frame          k               next frame  ref_missing
======================================  ==============  ==========  ===========
complete, R at E - 10 or before         as decided      as decided  0
complete, R at U - 2 or later (late)    intra, counted  as decided  1
wrong length, last word before S        intra, counted  as decided  1
wrong length, last word at S or later   intra, counted  as decided  1
======================================  ==============  ==========  ===========

Here "as decided" for the next frame requires each of its packets to meet its
own row of the outcome table above, and ``ref_missing`` counts only these two
frames. A cut frame whose precincts after k get packets, complete or short,
adds nothing to ``ref_missing``, because those precincts never start.

Packet of the next frame in the half of k
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let k be the last precinct that the ended frame starts and h = k mod 2 its
buffer half. The next frame's packet for half h is that of its precinct 0 when
k is even (k = 0 included) and that of its precinct 1 when k is odd; its packet
for the other half is read as usual. The packet in half h belongs to the next
frame when the ``rin_tuser`` word that opens that frame's packets (the
packet's own first word when k is even, the first word of precinct 0's packet
when k is odd) is taken at N or later, N included. Such a packet waits while
the ended frame still has the start S of k due: the block writes none of its
words into half h before S, holds its first word, and with it at most one more,
and then holds ``rin_tready`` low. From S on it reads the packet behind the
coder of k as for any packet, so ``rin_tready`` stays low until the coder of k
has left the macros that the packet needs. A ``rin_tuser`` word taken before N
opens a packet of the ended frame, as are the packets behind it up to the next
``rin_tuser`` (section Packets of the ended frame). Each is dropped at once or
used by the ended frame, the packet of precinct 0 by k only when k is 0, so
their precincts of the next frame are coded intra and counted.

When k started before N and is produced a second time after the cut, S came
before N. The packet then waits for no start and is read behind the coder of
k's second production, which codes k only after that production, so the
packet's precinct of the next frame usually gets it too late and is coded intra
and counted, as the outcome table gives by its own R.

S of a held-back k lies between E and U of the start table, row "last of its frame". With
the half of k free at the cut, S is near the cut; with the half busy, held by a
sink past the cut, S waits until F + 3 of k. In both cases the packet's third
word is not taken before S, so R of the packet (at least three words long)
comes after S and after E of k; it may come before or after U of k, as the
sender offers it. The packet's outcome is then that of its own precinct p (0
or 1 of the next frame) by its own R against its own E and U in the outcome
table, as for any packet:

===========================  ===========  ======================================  ==============================
``rin_tuser`` of the next    half of k    packet of the next frame in half k       ``ref_missing`` for its
frame taken                  at the cut   mod 2                                    precinct
===========================  ===========  ======================================  ==============================
before N                     free or      none: a packet of the ended frame,       1, and 1 for each packet
                             busy         dropped or used by k = 0                 behind it
at N or later                free         waits until S, between E and U of k,     by its own R: 0 for R at E - 10
                                          then read behind the coder of k          of p or before
at N or later                busy         waits until S, at F + 3 of k or later,   as above
                                          then read behind the coder of k
===========================  ===========  ======================================  ==============================

This holds for k = 0, k even and k odd. For k = 0 (frames of two lines back to
back, or a frame cut in line 2 or 3 after its precinct 0 was held), the ended
frame's start of precinct 0 is told apart from the next frame's first start by
the vertical transform's record of the ended frame's starts still due, not by
the index, so the packet that waited serves the next frame's precinct 0.

The wait ends with the start of k, with the flush of a BIST run (which empties
the input queue; ``rin`` then discards words up to the next ``rin_tuser``) and
with a core reset. The next frame cannot complete a line pair before S, because
the line buffer takes no odd line of that pair until then. If it is cut before
S, it starts no precinct, so from the frame start that cuts it its waiting
packet, like the rest of its packets, is a packet of an ended frame that starts
nothing and is dropped at once (section Packets of the ended frame). The packets
of the frame after it then wait for S in the same way, and k keeps its own
packet, which remains a packet of k's frame across both frame starts. A change of width or height does not end it by itself: k
still starts, no earlier than T + 3, coded intra and counted, and that start
ends the wait; the next frame is then coded intra as a whole, so its packet is
read but counts nothing. A restart comes only after a flush or a core reset,
which have ended the wait already. So no state of the ring, the sinks or the
reference input leaves ``rin`` stopped: the wait lasts only while the start of
k is due, and that start comes once the sinks release the half.

At the ports, where S is not seen, the wait shows as ``rin_tready`` low from
the block's second held word of the packet until no earlier than E of k, the
transfer of the third word after E of k, and ``ref_missing`` counting the next
frame's precinct in half h only as its own row of the outcome table gives.

Wrong-length packets
~~~~~~~~~~~~~~~~~~~~

A packet of the wrong length costs its own precinct only. When the last word of
a wrong-length packet of p is taken before S, the packet holds buffer half p
mod 2 like a whole reference, marked unusable, until S. The block takes at
most the first two words of the next packet for that half (normally the packet
of p + 2) and holds ``rin_tready`` low until the hold ends. A long packet is
judged at the last word of its tail, which the block takes and skips, so a long
packet whose tail ends at S or later is late even when its first ``3 *
ceil(G/4)`` words came in time. A late packet, short or long, holds nothing,
and neither does a packet abandoned by ``rin_tuser``.

A precinct that a cut frame never starts has no S. The hold of its
wrong-length packet ends at N + 2, and a packet of it whose last word comes
after N is dropped (section Packets of the ended frame), so the packet holds
nothing into the next frame. The last precinct of a frame can start after N,
and its packet then holds the half until S.

=============================================  ================================
wrong-length packet of p                       hold of half p mod 2
=============================================  ================================
last word taken before S                       until S
last word taken at S or later (late)           none
abandoned by ``rin_tuser``                     none
p never started, last word taken at N or       until N + 2
before
p never started, last word taken after N       none, dropped
p the last precinct of the frame before N,     until S
last word taken before S
=============================================  ================================

Once the hold ends, the next packet for the half is read as usual, and the
outcome table decides its precinct by its own R. No other precinct is coded
intra or counted because of a wrong-length packet.

Configuration ring
------------------

The ring is a 112-bit shift register SR on the rising edge of ``ring_clk``.
With ``ring_upd`` low it shifts: SR takes ``{ring_sdi, SR[111:1]}`` and
``ring_sdo`` is SR[0], so after 112 shifts the first bit shifted in is bit 0,
and bit 0 of the status is the first bit shifted out. With ``ring_upd`` high,
SR is copied to the held configuration and sent to the core, and SR is loaded
with the latest status set received from the core, which the core took at
most 8.6 ring cycles (343 ns) before the update. An update while the previous
transfer is still in progress is dropped, so an update fewer than 8 ring cycles
after the last update taken can be dropped. A dropped update still loads SR
with the status. The status loaded by each update carries ``upd_lost`` for the
update before it, so a dropped update is seen at the next one. The core
applies a received configuration at the next frame start.

After a ring reset the status set is 0 until the first set arrives. After a
core reset the first set arrives up to 18 ring cycles after ``rst_n`` rises,
and until then an update loads the set from before the reset.

==========  ============  ========  ============================================
bits        field         reset     meaning
==========  ============  ========  ============================================
0           ``enable``    0         accept video
1           ``diff_en``   0         allow difference coding
6:2         ``width64``   30        W / 64, 1 to 30
17:7        ``height``    1080      H, even, 2 to 1080
33:18       ``budget``    4096      precinct budget in bytes
41:34       ``refresh``   0         forced intra every this many frames, 0 for
                                    never
101:42      ``gain``      0         3-bit gain of band b in bits 42+3b+2 to
                                    42+3b
111:102                   0         reserved, write 0
==========  ============  ========  ============================================

Status set, loaded into SR by ``ring_upd``:

==========  ====================  ==============================================
bits        field                 meaning
==========  ====================  ==============================================
15:0        ``frames``            frames started since the core reset
31:16       ``precincts``         precincts coded since the core reset
47:32       ``overruns``          precincts whose production start waited for a
                                  buffer half
55:48       ``budget_errors``     precincts where no setting fitted
63:56       ``ref_missing``       precincts coded intra because the reference
                                  was incomplete
67:64       ``last_setting``      setting of the last coded precinct
68          ``last_diff``         mode of the last coded precinct
69          ``upd_lost``          the previous update was dropped (ring
                                  domain)
77:70       ``cfg_count``         configuration sets received by the core
93:78       ``cfg_budget``        budget field of the last set received
101:94      ``line_errors``       lines with ``vid_tlast`` misplaced
111:102                           0
==========  ====================  ==============================================

Counters wrap. All fields but ``upd_lost`` are core registers and are 0 after
a core reset. A precinct is counted in ``precincts`` when both its last ``bs``
and ``rout`` words have transferred, and one that BIST aborts is not counted.

BIST test data register
-----------------------

The chip's IEEE 1149.1 TAP decodes the BIST instruction and drives this
24-bit data register. On a rising edge of ``tap_tck`` with ``tap_sel`` high:
``tap_capture`` loads SR with the status below, ``tap_shift`` shifts SR to
``{tap_tdi, SR[23:1]}``, and ``tap_update`` copies SR[0] to the ``run`` bit
and sends it to the core. Every Update-DR writes ``run``, so a read must shift
back the value of ``run`` that it wants to keep. ``tap_tdo`` is SR[0]; the chip's TAP retimes it on
the falling edge.

==========  ============  ==================================================
bits        field         meaning
==========  ============  ==================================================
0           ``busy``      BIST is running, from the accepted start to the
                          end of the histogram clear on exit
1           ``done``      a BIST run has ended since the core last received
                          ``run`` rising
2           ``fail``      some macro failed
18:3        ``fail_map``  failing macros: LB0-2, CB0-5, RB0-4, HM0-1 in
                          that order from bit 3
19          ``run``       the ``run`` bit as the core last received it
23:20                     0
==========  ============  ==================================================

A BIST run starts when the core receives ``run`` = 1 after ``run`` = 0. It
writes and reads every bit of every macro with a March C- sequence (both
values, ascending and descending) through the BIST ports, through port A of
the 1P macros and ports A and B of the 2P macros. Setting ``run`` to 0 does
not stop a run, and a start while a run is in progress is ignored.

BIST entry and exit
-------------------

BIST may start at any time. The core aborts the work in progress:

1. ``vid_tready`` and ``rin_tready`` fall, and no unit starts a new macro
   access.
2. A beat already offered on ``bs`` or ``rout`` is held until it transfers.
   If that left a packet open, one more beat closes it: ``bs_tlast`` = 1 with
   ``bs_tkeep`` = 0, or ``rout_tlast`` = 1 with zero data. A receiver treats a
   packet that ends so, or that is shorter than stated, as lost.
3. Every unit's state and every buffer ownership is cleared. The status
   counters and the configuration are kept.
4. All macro selects are low for a cycle, the BIST enables rise, the March
   runs, the BIST enables fall and the selects stay low for another cycle.
5. Both histogram macros are cleared.
6. The block waits for ``vid_tuser`` and ``rin_tuser`` as after a core reset,
   and the next frame is coded intra.

Resets
------

=================  =====================  ==================================
reset              minimum length         clears
=================  =====================  ==================================
``rst_n``          3 cycles of ``clk``    the core, BIST and the histograms
                                          (after release, about 330 cycles of clear)
``ring_rst_n``     3 cycles of            the ring's shift register and its
                   ``ring_clk``           side of both crossings
``tap_trst_n``     3 cycles of            the data register and its side of
                   ``tap_tck``            both crossings
=================  =====================  ==================================

Each reset is asserted asynchronously and released on its own clock through
two flops, with the clock running. A reset of one domain leaves the other
domains running. The ring and the test data register take shifts, captures and
updates from the third rising edge of their clock after the reset port rises,
and the first two edges are lost. The configuration crossing is ready only from
the sixth edge, so a ring update on the third to fifth edge loads SR but is
dropped, and ``upd_lost`` reports it.

A core reset returns the applied and pending configuration to the reset
values of the ring table, so the block accepts no video until a
configuration with ``enable`` = 1 arrives. After its release both histogram
macros are cleared with ``vid_tready`` low, then the block waits for
``vid_tuser``. A first beat that is offered in the first cycle after the clear
ends is taken.

Crossings under reset. A configuration or status set, or the BIST ``run``
bit, is delivered whole or not at all:

- reset of the source before it raises the request: not delivered;
- reset of the source after the destination has raised the acknowledge:
  delivered;
- reset of the source between the two: delivered or not, whole either way,
  because the held set has no reset and does not change while the request or
  the acknowledge is high;
- reset of the destination while the request is high: delivered after the
  destination's reset ends, because the source holds the request until it
  sees the acknowledge;
- after its reset a source raises no request until it has seen the
  acknowledge low, and waits a settling time first (two cycles of the ring
  or test clock, 64 core cycles), so a stale acknowledge never completes a new
  request and the held set never changes while the slower side still samples
  it;
- reset of the destination after it has raised the acknowledge: the set was
  delivered before the reset, and a core reset may then return the applied
  configuration to its reset values.

A core reset during BIST ends the run without a result: the data register
shows ``busy`` = 0 and ``done`` = 0. A TAP reset during BIST does not stop the
run. The result reaches the data register after its reset ends.

Where requests meet
-------------------

==========================================  ===================================
case                                        outcome
==========================================  ===================================
RB4 asked by the coder, the quantizer and   the coder first, then the
the reference input in one cycle            quantizer, then the reference
                                            input; the others retry, and no
                                            data changes
two updates of one histogram bin in         both count: the later update
flight (same band and count)                reads the earlier result by
                                            forwarding, never the macro
a histogram read and write of one           never happens: the update side
address in one cycle                        forwards every update still in
                                            flight instead of reading the
                                            macro
configuration update during a frame         applied at the next ``vid_tuser``;
                                            precincts keep their frame's set
two updates before a frame start            the later one is applied
BIST started during video                   abort as above, then intra restart
TAP reset during BIST                       the run goes on, result delivered
                                            after the reset
``ring_upd`` during a transfer              dropped, ``upd_lost`` set
``vid_tuser`` inside a frame                the frame is ended short and a new
                                            one starts
cut of a frame inside lines 2k+2 or 2k+3    k produced again, closed at its
after precinct k has started                pair, and coded once with the EOC
``rin_tuser`` inside a reference packet     the packet is abandoned and
                                            precinct 0 restarts
last word of a reference packet near the    the outcome table of section
production start of its precinct            Reference streams
a reference packet of the wrong length      its half is held until the
before the next packet of its half          production start of its
                                            precinct (section Reference
                                            streams, Wrong-length packets)
==========================================  ===================================
