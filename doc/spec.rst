Cuamba-XSE specification
========================

Cuamba-XSE is a JPEG XS style encoder with temporal difference coding for
4:2:0 8-bit video up to 1920 x 1080 at 60 frames a second. It is one flat
hardened block, ``xse_top``, in IHP SG13G2 with the kit's standard cells and
SRAM macros, clocked at 120 MHz (8.333 ns). Ports, registers, the codestream
and reset behaviour are given in the interface specification. This document
gives the algorithm, the units, the memories, the clocks and the floorplan.

Data flow
---------

Every line carries W luma samples followed by W/2 chroma samples, Cb on even
lines and Cr on odd lines. W is a multiple of 64 up to 1920 and the height H
is even, up to 1080. Both are configured. Samples arrive two per cycle, so a
1080p line takes 1440 of the 1777.5 cycles of its line period.

A precinct k is made of luma lines 2k and 2k+1, Cb line k (sent with luma line
2k) and Cr line k (sent with luma line 2k+1). A frame has H/2 precincts.

Every sample x is level-shifted to v = x - 128 before the transform.

Wavelet transform
~~~~~~~~~~~~~~~~~

Both directions use the reversible 5/3 lifting steps with whole-sample
symmetric extension. For a sequence x[0..N-1] with N even::

    d[n] = x[2n+1] - floor((x[2n] + x[2n+2]) / 2)      x[N] = x[N-2]
    s[n] = x[2n]   + floor((d[n-1] + d[n] + 2) / 4)    d[-1] = d[0]

Vertical: luma lines form the sequence, column by column. Precinct k gets the
low-pass row L_k = s[k] and the high-pass row H_k = d[k]. H_k needs luma line
2k+2, which belongs to the next precinct. For the last precinct of a frame,
line H is replaced by line H-2, so the last precinct is produced as soon as
line H-1 has arrived. Chroma gets no vertical step, because a precinct holds
one line of each component.

Horizontal: L_k, Cb_k and Cr_k get five levels, each level splitting the
previous low-pass output. H_k gets one level.

Bands and code groups
~~~~~~~~~~~~~~~~~~~~~

The 20 bands, in their coding order, are:

=====  ==========  ==========  ===================
band   row         content     coefficients
=====  ==========  ==========  ===================
0      L_k         s5          W/32
1      L_k         d5          W/32
2      L_k         d4          W/16
3      L_k         d3          W/8
4      L_k         d2          W/4
5      L_k         d1          W/2
6      H_k         s1          W/2
7      H_k         d1          W/2
8-13   Cb_k        s5, d5..d1  W/64, W/64 .. W/4
14-19  Cr_k        s5, d5..d1  W/64, W/64 .. W/4
=====  ==========  ==========  ===================

A code group is four consecutive coefficients of one band. Group i of a band
holds coefficients 4i to 4i+3, and a missing coefficient at the end of a band
is 0. A band of n coefficients has ceil(n/4) groups, each band padded on its
own. Groups are numbered
across the precinct in band order, so the address of group i of band b is
``base[b] + i``, where ``base[b]`` is the number of groups in bands 0 to b-1.
At W = 1920 the bands hold 15, 15, 30, 60, 120, 240, 240, 240 and twice 8, 8,
15, 30, 60, 120 groups, 1442 in all (G = 1442).

Coefficients are 12-bit two's complement. The worst-case gain of five 5/3
low-pass levels after the vertical level keeps them within -2048 to 2047.

Bit-plane counts
~~~~~~~~~~~~~~~~

For a group of values x0..x3, the bit-plane count g is the number of bits
needed for the largest magnitude, 0 when all four are 0. g is at most 12.

Each coefficient c has a reference value r, taken from the reference of the
same precinct index in the previous frame. Its difference is
``e = sat12(c - r)``, where sat12 clamps to -2048..2047. The dual quantizer
forms ``g_intra`` from the coefficients and ``g_diff`` from the differences
of every group.

Quantization
~~~~~~~~~~~~

A setting s (0 to 15) and a 3-bit gain per band give the truncation
``T = min(15, s + gain[b])``. Setting 0 is the finest. Setting 15 gives T = 15,
above any count, so every group costs one bit at setting 15 whatever the
gains.

A group with count g is significant when g > T. With n = g - T it is coded as:

- count code: n one bits followed by one zero bit, n + 1 bits (a group that
  is not significant has n = 0 and costs the single zero bit);
- data, significant groups only: four sign bits (value 0 first, 1 for a
  negative value), then the magnitude bit planes g-1 down to T, four bits a
  plane, value 0 first.

A significant group therefore costs 5n + 5 bits and any other group 1 bit.
The values a decoder rebuilds are ``q(x) = sign(x) * ((|x| >> T) << T)`` for a
significant group and 0 otherwise.

Intra coding codes c. Difference coding codes e. The new reference of the
precinct is q(c) for intra coding and ``sat12(r + q(e))`` for difference
coding, and is what a decoder holds after decoding the precinct.

Rate control
~~~~~~~~~~~~

The histograms of a precinct count, for each band and each count value, the
groups with that ``g_intra`` (320 intra bins) and with that ``g_diff`` (320
difference bins). The cost of a mode at setting s is::

    cost(s) = sum over b, g of hist[b][g] * (g > T(b,s) ? 5(g - T) + 5 : 1)

A precinct adds a 48-bit header, four 40-bit packet headers and at most seven
bits of padding after each of its eight subpackets, 264 bits in all. The
search takes, for each mode, the smallest s with ``cost(s) + 264 <= 8 *
budget``, where budget is the configured precinct budget in bytes. When no
setting fits, setting 15 is used and the budget error counter counts the
precinct. At W = 1920 this happens only for a budget below
ceil((1442 + 264) / 8) = 214 bytes, the minimum legal budget (G + 264 bits in
general).

Difference coding is chosen when its setting is smaller than the intra
setting, or equal with a smaller cost. Intra coding is forced when difference
coding is disabled, on the first frame after a core reset, a BIST run or a
change of width or height, on every frame whose number within the refresh
period is 0 (when a refresh period is configured), and for a precinct whose
reference was not complete when its production started. The last precinct of
a frame cut by the start of a frame at a new size is always such a precinct,
because its production starts only with that frame start, one cycle after the
change of size has dropped the references. The interface specification
bounds the production start by port events (section Reference streams).

Packets
~~~~~~~

A precinct has four packets, one for each of the rows L_k, H_k, Cb_k and Cr_k
(bands 0-5, 6-7, 8-13 and 14-19). A packet is its header, then the count
subpacket holding the count codes of its groups in address order, padded with
zero bits to a byte, then the data subpacket holding the data of its
significant groups in address order, padded to a byte. The exact syntax is in
the interface specification. The coder needs the subpacket lengths before the
packet, so the rate controller computes them in a length pass over the
histograms of the chosen mode once the decision is made.

Units
-----

=============  =================  ==========================================
unit           module             function
=============  =================  ==========================================
video input    ``xse_vin``        AXI4-Stream slave, line and frame tracking,
                                  line buffer writes
vertical       ``xse_vdwt``       vertical level on luma, line buffer reads,
transform                         precinct start and ownership
horizontal     ``xse_hdwt``       two lanes of five levels
transform
quantizer      ``xse_dquant``     code groups, reference reads, both counts,
                                  coefficient buffer writes, histogram
                                  read-modify-write
rate           ``xse_rc``         search of 16 settings, NUM_SETTINGS at a
controller                        time, mode choice, length pass, histogram
                                  clear
coder          ``xse_coder``      two passes a packet, headers, new reference
bitstream      ``xse_bsout``      packing to 64-bit words, AXI4-Stream master
packer
reference      ``xse_rin``,       reference packets in and out, 16 values in
streams        ``xse_rout``       3 words
precinct       ``xse_ctrl``       buffer ownership, forced intra, clock-gate
control                           enables, status counters, BIST entry and
                                  exit
ring           ``xse_ring``       configuration shift register on ``ring_clk``
test data      ``xse_tap``        BIST test data register on ``tap_tck``
register
BIST           ``xse_mbist``      March C- on all 16 macros through their
                                  BIST ports
=============  =================  ==========================================

Lane 0 of the horizontal transform takes L_k and then Cb_k, lane 1 takes H_k
and then Cr_k, so a precinct takes 1.5 W cycles of transform, 2880 at W =
1920.

Rates and the precinct loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At W = 1920 a precinct arrives every 3555 cycles at 60 frames a second. With
a source that is always valid it arrives every 2880 cycles, which is then the
transform's rate.

The timing loop is fixed by the buffers. Precinct k uses buffer half
``h = k mod 2`` of the coefficient buffer, the reference buffer and the
histogram memory from the start of its production to the end of its coding.
Production of precinct k+2 on the same half can start only when the coder
has finished precinct k and the rate controller has cleared its histogram
macro. Ownership, not a timer, decides: when a half is still held, the
vertical transform waits, the line buffer fills, and ``vid_tready`` falls.
The overrun counter counts each precinct whose start waited for its buffer
half.

With NUM_SETTINGS = 8, the search reads the 160 histogram words twice, each
pass taking 160 cycles plus at most 20 of latency, and decides within 400
cycles of the last coefficient (limit 600). The length pass reads the 80 words
of the chosen mode, about 100 cycles. The coder reads every group twice, once
for its count and once for its data, 2G = 2884 cycles plus headers, so coding
ends near 400 + 100 + 2900 = 3400 cycles after the last coefficient, within
the 3555-cycle precinct period. Settings below 8 need three search passes and
leave no margin, so NUM_SETTINGS must be 8 to 16.

The coder reads the reference of precinct k during its data passes. The
reference input writes the reference of precinct k+2 into a macro of half h
only once the coder has read the last word that it needs from that macro.
The coder leaves RB0 (half 0) or RB2 (half 1) about half way through coding
and the last reference macro at its end, so the refill ends about 3900 cycles
after the last coefficient of precinct k at the latest, before production of
precinct k+2 starts 4230 cycles after it at 60 frames a second.

Memories
--------

All macros are behind wrappers (``xse_sram_sp512x64`` on
``RM_IHPSG13_1P_512x64_c2_bm_bist``, ``xse_sram_dp256x32`` on
``RM_IHPSG13_2P_256x32_c2_bm_bist``). Every wrapper holds its selects low in
any cycle without an access, ties ``A_DLY``/``B_DLY`` to 1, and takes its BIST
port only from ``xse_mbist``. While ``scan_mode`` is 1 the wrappers hold the
selects and the BIST selects and enables low, so that scan shift makes no
access and never switches the macro's clock select.

=====  =====  =====================================================
group  macro  contents
=====  =====  =====================================================
LB     LB0    luma even lines, two slots of 240 words (8 samples a
              word), and high-pass words 272 to 274
LB     LB1    luma odd line (240 words) and chroma pair A (Cb, Cr,
              120 words each)
LB     LB2    chroma pair B (240 words) and high-pass words 0 to 271
              (7 values of 9 bits a word)
CB     CB0-2  coefficient buffer half 0, group addresses 0-511,
              512-1023, 1024-1535
CB     CB3-5  coefficient buffer half 1, the same
RB     RB0-1  reference half 0, words 0-511 and 512-1023
RB     RB2-3  reference half 1, words 0-511 and 512-1023
RB     RB4    words 1024-1082 of half 0 at addresses 0-58, of half 1
              at 256-314, and the copy of the high-pass row (words
              0-196 at 59-255, words 197-274 at 315-392)
HM     HM0    histogram of even precincts
HM     HM1    histogram of odd precincts
=====  =====  =====================================================

A coefficient buffer word holds one group: values 0 to 3 in bits [11:0],
[23:12], [35:24], [47:36], ``g_intra`` in [51:48], ``g_diff`` in [55:52] and
zero in [63:56]. A histogram word holds four 8-bit bins, bin j of the word in
bits [8j+7:8j]. Intra bin (b, g) is at index 16b + g and difference bin (b, g)
at 320 + 16b + g, so words 0 to 79 are intra and 80 to 159 difference. A band
has at most 240 groups, so a bin never wraps.

The reference of a precinct is 4G values, group a holding values 4a to 4a+3,
packed 16 values in three words as the interface specification gives for the
reference streams. That is 3 * ceil(G/4) words, 1083 at W = 1920.

Read timing. The 1P macro needs 6.48 ns from clock to data at the slow corner,
so every read of LB, CB and RB is captured in a register in the macro's
channel, and the bank multiplexer of CB and RB acts a cycle later on those
registers. The 2P macro needs 5.32 ns, and its reads are captured the same
way. Hold into the macros' inputs (up to 1.06 ns at the slow corner) is met
by clocking the macros early within the skew budget and by delay cells.

Access rules. The line buffer is written by ``xse_vin`` and read by
``xse_vdwt`` by a fixed slot schedule. The coefficient buffer half of the
production is written by the quantizer while the coder reads the other half.
The histogram macro of the production is read on port A and written on port
B by the quantizer, while the rate controller reads the other macro on port A
and clears it on port B. The reference buffer has three clients (the
quantizer reading the production half, the coder reading the coding half, the
reference input writing the coding half behind the coder); only RB4 is
shared. RB4 has a fourth client, the vertical transform's copy of the
high-pass row (section Line buffer map and schedule), and is arbitrated with the
coder first, the quantizer second, the copy third and the reference input last.
A refused copy request stalls the vertical transform, while the reference input
has slack before the production that needs its packet.

Unit interfaces
---------------

Inside the core every unit runs on ``clk`` behind its root clock gate and
every interface below is registered at its source. A valid/ready pair
transfers in a cycle where both are high.

Precinct descriptor
~~~~~~~~~~~~~~~~~~~

A precinct carries its own copy of the configuration (``xse_pkg::cfg_t``)
and a descriptor (``xse_pkg::prc_t``) from production through coding, so a
configuration change takes effect at a frame start and never splits a frame.

=================  =====  ==================================================
field              bits   meaning
=================  =====  ==================================================
``index``          10     precinct number in the frame, 0 to H/2 - 1
``first``          1      first precinct of the frame
``last``           1      last precinct of the frame
``half``           1      buffer half, ``index`` mod 2
``force_intra``    1      intra coding is forced
``cfg``            102    the frame's configuration (``cfg_t``)
=================  =====  ==================================================

Transform lanes (``xse_vdwt`` to ``xse_hdwt``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  ===============================================
signal                 dir  meaning
=====================  ===  ===============================================
``ln_valid``           out  one sample on each lane
``ln_ready``           in   the horizontal transform takes them
``ln_data0[11:0]``     out  lane 0 sample (L_k, then Cb_k), signed
``ln_data1[11:0]``     out  lane 1 sample (H_k, then Cr_k), signed
``ln_first``           out  first sample of a row
``ln_last``            out  last sample of a row
``ln_chroma``          out  the row pair is Cb_k and Cr_k
``ln_prc``             out  descriptor, valid with the first sample of L_k
=====================  ===  ===============================================

Both lanes carry rows of equal length (W for luma, W/2 for chroma) in
lockstep. Luma rows come first. The horizontal transform may hold
``ln_ready`` low between rows while it flushes a row.

Coefficients (``xse_hdwt`` to ``xse_dquant``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  ===============================================
signal                 dir  meaning
=====================  ===  ===============================================
``co_valid[1:0]``      out  a coefficient on lane 0 and lane 1
``co_ready``           in   the quantizer takes both lanes
``co_data0/1[11:0]``   out  coefficient, signed
``co_band0/1[4:0]``    out  band, 0 to 19
``co_pos0/1[9:0]``     out  coefficient index within the band
``co_start``           out  precinct start, with ``co_prc``, before its first
                            coefficient
``co_end``             out  precinct end, after its last coefficient on
                            both lanes
``co_prc``             out  descriptor
=====================  ===  ===============================================

Within a band, coefficients arrive in index order. ``co_start``, the
coefficients and ``co_end`` of one precinct never interleave with those of
another, and ``co_start`` and ``co_end`` come in cycles without a coefficient.

Coefficient buffer (``xse_cbuf``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Write port (quantizer): ``cw_en``, ``cw_half``, ``cw_addr[10:0]``,
``cw_data[63:0]``, written in the cycle that they are presented. Read port
(coder): ``cr_en``, ``cr_half``, ``cr_addr[10:0]``; ``cr_data[63:0]`` with
``cr_valid`` three cycles later (macro, capture register, bank multiplexer).

Reference buffer (``xse_rbuf``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three request ports, each with ``req``, ``gnt``, ``half`` and ``addr[10:0]``:
the quantizer's read port (``rbq_``), the coder's read port (``rbc_``) and the
reference input's write port (``rbw_``, with ``rbw_data[63:0]``). A request is
taken in a cycle where ``gnt`` is high. Read data (``rbq_rdata``,
``rbc_rdata``) comes with its ``rvalid`` three cycles after the grant. Only
requests to RB4 can be refused.

The copy port of the vertical transform carries one value a beat each way, so
that only 26 wires cross the die, registered at each end. A copy beat (``cs_valid`` with ``cs_read`` low)
holds the d[k-1] value of one luma column in ``cs_data[8:0]``, with
``cs_first`` on the row's first column and ``cs_last`` on its last. Beside the
macros the values are packed seven to a word, value i in bits 9i+8 to 9i, and
a word store behind the packer waits for RB4. The transform holds 14 credits for
the two, and ``cs_freed[2:0]`` returns the values of each word written. A row's
first value waits until every credit is back, because a partial last word takes
a whole word of the store. A read
beat (``cs_read`` high, ``cs_first`` on the first) asks for the next copy word.
At most three words are asked for and not yet taken by the transform. The
buffer counts the requests and reads RB4 only while its two-word shifter has a
word free, and the shifter returns each word as seven beats of ``rv_data[8:0]``
with ``rv_valid``, lane 0 first. The transform takes a word once its seventh beat
has come. The credits come back four cycles after a word is written, within the
seven columns of the next word, so neither direction stalls the transform while
RB4 is free. ``flush`` clears both ends on one edge. While ``halt`` is high the copy client gets no grant, and ``flush``
empties the packer, the store and the shifter and returns the credits.

Histogram memory (``xse_hbuf``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Update side (quantizer, macro ``hu_half``): ``hu_rd_en``, ``hu_rd_addr[7:0]``
with ``hu_rd_data[31:0]`` two cycles later, and ``hu_wr_en``,
``hu_wr_addr[7:0]``, ``hu_wr_data[31:0]``. Search side (rate controller, macro
``hs_half``): ``hs_rd_en``, ``hs_rd_addr[7:0]`` with ``hs_rd_data[31:0]`` two
cycles later, and ``hs_clr_en``, ``hs_clr_addr[7:0]``, which writes zero. The
two sides never use the same macro in one cycle.

Quantizer to rate controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``qz_done`` is a one-cycle pulse with ``qz_prc`` once the last histogram
update of a precinct has been written. The rate controller searches that
precinct's macro and then clears it.

Rate controller to coder
~~~~~~~~~~~~~~~~~~~~~~~~

=======================  ===  ============================================
signal                   dir  meaning
=======================  ===  ============================================
``dec_valid``            out  a decision is ready
``dec_ready``            in   the coder takes it
``dec_prc``              out  descriptor
``dec_setting[3:0]``     out  chosen setting
``dec_diff``             out  1 for difference coding
``dec_cbytes[4][12:0]``  out  count subpacket bytes of each packet
``dec_dbytes[4][14:0]``  out  data subpacket bytes of each packet
``dec_budget_err``       out  no setting fitted
``hm_free[1:0]``         out  the histogram macro of the half is clear
=======================  ===  ============================================

Coder
~~~~~

The coder reads the coefficient buffer and the reference half of the precinct,
hands bits to the packer and the new reference to ``xse_rout``, and reports
``cod_done`` with the half when its last output word is accepted.
``cod_rb_pos[10:0]`` and ``cod_rb_half`` give the reference word that it
reads next, for the reference input's refill rule.

Reference input
~~~~~~~~~~~~~~~

``xse_rin`` tracks the precinct whose reference it fetches and exports
``ref_ok[1:0]`` and ``ref_idx[1:0][9:0]``: half h holds the whole reference of
precinct ``ref_idx[h]``. A production start on half h (``prod_start``,
``prod_half``, ``prod_index``) ends any write into that half and clears
``ref_ok[h]``, so each reference is used by one production start. The vertical
transform forces intra coding on a precinct whose half does not hold its
reference at its start. Without the clear, a frame of two or three precincts
whose references never arrive would reuse, in each half, the reference that
the precinct of the same index used in the frame before.

Control
~~~~~~~

``xse_ctrl`` keeps ``half_busy[1:0]`` (set at a production start, cleared
when the coder is done and the histogram macro is free), the frame state
(frame count, refresh, first frame after a restart or a size change), the
pending and the applied configuration, the clock-gate enables and the status
counters. ``halt`` stops every unit for BIST as the interface specification
describes. A change of width or height needs no halt: the precincts of the old
frame finish with their own configuration, the first frame at the new size is
coded intra, and the reference input restarts at ``rin_tuser``.

The refresh phase counts frames from the last restart or size change and wraps
at ``refresh``. Intra coding is forced on a frame whose phase is 0 while
``refresh`` is above 0, so turning refresh on forces the next frame intra. A
phase at or above a newly applied ``refresh`` counts as 0.

Line buffer map and schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A luma word holds 8 samples, sample i in bits 8i+7 to 8i. A high-pass word j holds
columns 7j to 7j+6, value i in bits 9i+8 to 9i, and bit 63 is 0.

=====  ===========  ==============================================
macro  address      contents
=====  ===========  ==============================================
LB0    240 s + w    even luma line of slot s (0 or 1)
LB0    480 + j      high-pass words 272 to 274 (j = 0 to 2)
LB1    w            odd luma line
LB1    240 + w      chroma pair A, Cb
LB1    360 + w      chroma pair A, Cr
LB2    w            chroma pair B, Cb
LB2    120 + w      chroma pair B, Cr
LB2    240 + j      high-pass words 0 to 271
=====  ===========  ==============================================

The slot and the chroma pair follow a running count of line pairs that continues
across frames. A free-running 3-bit phase gives each client fixed cycles, so no macro
is asked twice in a cycle: input writes in phases 0 and 4, the two luma reads (or Cb)
in phase 1, the third luma read (or Cr) in phase 3, high-pass reads in phases 2 and 6
and high-pass writes in phases 5 and 7. At full rate this uses at most 0.54 of a
macro's cycles.

A precinct other than the last starts when the first word of its next even line is
written, the previous precinct is complete and its buffer half is free. The last
precinct of a frame starts after the frame's end and reads its lines as they are
written.

Cut frames
~~~~~~~~~~

A precinct k that starts as a middle precinct is pending until line 2k+3 has
ended. While it is pending, its production stays open after its last column, so
the read position counts as past lines 2k and 2k+1 and chroma pair k, k+1 cannot
start and the pair count does not advance, and the coder leaves its decision
waiting. When line 2k+3 ends, k is final and the pair count advances. When a cut
comes first, inside lines 2k+2 or 2k+3, the video input holds the next frame's
writes as for any cut, the coder drops k's decision, and once the histogram
macro of k's half is clear the vertical transform produces k again, closed at
its pair, with the frame's last mark. The second production raises no production
start, so the half, the reference and the reference outcome of k stay as the
first start left them, and the pair count advances at its end.

The closed coding needs lines 2k and 2k+1 and the high-pass row d[k-1], which
the first production has overwritten with d[k]. During every middle production
of k >= 1, each high-pass word of d[k-1] that the transform reads is therefore
also sent to RB4 (word j at address 59 + j below 197 and 118 + j from 197), one
value with each column that the transform takes. The second production reads it
back into a second three-word queue, read with the high-pass queue's pointer, so
the two streams stay paired by word. Line 2k+1 is
read from LB1 when the cut is inside line 2k+2. After a cut inside line 2k+3,
whose words may have replaced those of line 2k+1, each column of line 2k+1 is
rebuilt as x1 = d[k] + floor((x0 + x2)/2) from the first production's d[k] in the
high-pass store and lines 2k and 2k+2, which is exact because line 2k+2 was
whole. For k = 0 the symmetric extension needs no d[k-1]. The second production
writes nothing into the line buffer or RB4.

Reference refill rule
~~~~~~~~~~~~~~~~~~~~~

The coder reports the next reference word that it has not yet been granted
(``cod_rb_pos``), 2047 once it has every word it needs and through intra coding. The
reference input may write word w of half h only when no production on h has started
for that precinct, the half is not held, or the coder is coding h and has passed the
macro of w (``cod_rb_pos`` at least 512 for RB0 and RB2, 1024 for RB1 and RB3, 1083
for RB4). It never starts a packet in a half that still holds a whole reference, or
a packet of the wrong length marked unusable, that no production start has taken.
Either hold begins in the cycle after the packet's last word leaves the input queue,
before the write of that word is granted. The interface specification (section
Reference streams) gives when the hold of a wrong-length packet ends. A production
start on a half ends a packet being written there, and a packet is dropped once a
precinct of its half with the same or a higher index has started in its frame.

The ended frame whose starts the vertical transform still shows (``end_due``) is the
due frame. It is the frame that ends at a frame start, unless an earlier ended frame
still has a start due then. A frame that ends while one is due has no complete line
pair, because the line buffer takes no odd line of the next pair before that start,
so it starts nothing. The due frame's starts after the next frame start are kept in a
record of their own until its last start, so that the next frame's packet of the
same precinct index is not taken as late. ``end_due`` shows the frame in progress
once its video has ended, so it counts for the due frame only while that frame still
has a start due. Each word of the input queue, and the packet being read, carries
whether it was taken before the latest frame start and whether its frame is the due
frame. A packet of an ended frame is matched against the due frame's record when it
is of that frame and its half has a start of that frame due, and is dropped at once
otherwise (interface specification, section Packets of the ended frame).

Quantizer and rate controller timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``co_start`` and ``co_end`` transfer like coefficients, in a cycle with ``co_ready``
high, and ``co_ready`` stays low from ``co_end`` until ``qz_done``. A precinct takes
2G cycles plus 30 to 100 cycles in the quantizer. With intra coding forced, no
reference is read and the difference bins keep their cleared values.

The rate controller reads each band from its highest count down, so running totals
give, for every truncation at once, the significant groups and their planes. It
queues one further ``qz_done`` while a decision waits for the coder. At
NUM_SETTINGS = 8 the decision (with the length pass) is ready at most 429 cycles after
``qz_done``. ``hm_free`` of a half falls at ``qz_done`` and rises once the clear of
its macro ends, about 160 cycles after the length pass starts. The clear of both
macros after a reset or BIST takes about 330 cycles.

The coder takes about 2G + 22 cycles a precinct (2905 cycles at W = 1920) when its
sinks are ready. It takes the decision of a precinct other than a frame's last only
when the vertical transform no longer holds its half (``code_hold``), and takes and
drops without output the decision of a precinct to be produced again
(``code_drop``), which it reports with ``drop_done``. A dropped decision changes no
status field and raises no ``cod_done``, so its half stays busy.

Clocks and modes
----------------

=============  ============  ========  ========================================
clock          port          period    domain
=============  ============  ========  ========================================
``clk``        ``clk``       8.333 ns  encoder, BIST controller, every macro
``ring_clk``   ``ring_clk``  40 ns     configuration ring, asynchronous
``tap_tck``    ``tap_tck``   100 ns    BIST test data register, asynchronous
=============  ============  ========  ========================================

In scan shift every clock is 50 ns. Each domain has its own active-low reset,
asserted asynchronously and released through a two-flop synchronizer. In
``scan_mode`` the synchronizers are bypassed so that each reset port controls
its domain directly.

The configuration moves from the ring to the core as a whole register set by a
request and acknowledge pair of two-flop synchronizers, and status moves back
the same way. BIST start and its results cross between ``tap_tck`` and
``clk`` the same way. The held set of each crossing has no reset and changes
only while request and acknowledge are both low. After its reset ends a
source raises no request until it has seen the acknowledge low.

Clock gating is hierarchical. Each unit has a root gate (``xse_clkgate`` on
``sg13g2_slgcp_1``, test enable on ``scan_en``) beside the clock root,
enabled for the edges at which one of its registers can change: while the unit
is busy, for an input beat that is taken, and for the pulses of other units that
it follows. Synthesis infers the local gates from register enables. Each memory
group (LB, CB, RB, HM) has a root gate for its macros' clock pins and capture
registers, enabled in every cycle in which a macro of the group is selected or a
capture register loads. The ``A_BIST_CLK`` and ``B_BIST_CLK`` pins hang under a
BIST gate that is open only while BIST runs. No root gate is open at idle.

The control unit has a root gate of its own, open outside the run state, for a
BIST request, for its own one-cycle pulses, for a buffer half that can be freed
and for the events of other units that it counts or follows (frame start,
production start, coder done, overrun, missing reference, line error and a
received configuration). Each side of a register-set crossing has a gate in its
own clock for its registers other than the synchronizer, open only for a step of
the handshake. The source's gate opens until the source is armed after its
reset, when it may load and raise the request, and for the edge that drops the
request on the acknowledge. The destination's gate opens while request and
acknowledge differ and for the edge that ends its valid pulse. The ring's shift
register has a gate in ``ring_clk``, open for an update and while the register
or ``ring_sdi`` holds a one, because zeros shifted into zeros change nothing.

Between precincts the vertical transform waits for lines with its unit's gate
closed. Only its registered start request can change then, and only after the
combinational request (``want``) does, so that request wakes the gate. A produced
precinct that is pending closes the gate the same way, and the end of line 2k+3
or a cut, both seen in the video input's registers, wakes it. A decision that
waits for its pending precinct keeps the coder's and the rate controller's gates
closed. The
reference input's gate opens for a beat that is taken (``rin_tvalid`` and
``rin_tready``) and for the cycle after it, which clears the mark of that transfer,
for a head word that can be written or dropped, for a pending write, and for three
cycles after a frame start while the packet length follows the new width. A head
word that waits for its buffer half keeps the gate closed otherwise.

A gate's enable must come from registers, or from a request known a cycle
ahead, wherever it has less than 0.8 ns of setup slack at the gate, because the
gate is clocked about 1.3 ns after the port registers. The RB gate therefore
opens in every cycle with a request on any RB port, granted or not, a copy word
waiting to be written or read, or a pending capture, which is a superset of the cycles in which a macro is
selected. The coder's gate opens while a bitstream or reference-output beat
with ``tlast`` is offered, in place of the end-of-packet handshakes. The video
input's gate keeps ``vid_tvalid`` and the reference input's gate ``rin_tvalid``
with the registered ``rin_tready``, which they need for the beat's own edge. The
clock report gives the setup slack of every root gate's enable at the slow corner
and fails below 0.8 ns.

Insertion delay of ``clk`` is at most 3.0 ns, root gates included, and skew at
most 0.6 ns over every register and macro clock pin. The neighbours balance
their trees to the same cap, so the mean arrival at the port registers lies
between 2.7 and 3.0 ns at the slow corner.

The three figures are measured one way. The clock is propagated from the
``clk`` port on the final layout, with the parasitics that the kit's extraction
rules give (those of the hand-off SPEF), at the slow corner (1.08 V, 125 C).
Each sink counts at the midpoint of its early and late arrival, so that the 5%
timing derates, which only widen the window for analysis, do not count as tree
delay. Insertion is the latest sink and skew the latest less the earliest, over
every register and macro clock pin of ``clk``. The port registers are the
registers that an input of ``vid_``, ``rin_``, ``rout_`` or ``bs_`` reaches, or
that drive an output of them, with no register between. The sign-off command's
own figure for the port registers reads later, about 0.2 ns at this depth,
because it takes the late arrival, with the 5% derate, on its maximum-RC
extraction.

The tree is built to design targets 0.05 ns inside each bound: insertion at
most 2.95 ns, skew at most 0.55 ns, and a port-register mean of 2.75 to 2.95 ns.
The root gates stand together beside the clock root, in the corridor between
the line and coefficient columns at the height of the registers' centre, with
the ``clk`` pin on the south edge below them, so that every gated branch starts
from one point. The tree above them is then a short trunk, and the idle and
partial loads no longer clock a tree across the die to gates beside their
units. The root is padded to the port-register target on the placement
estimate, whose clock reads about 0.19 ns later than the extraction at the end
of the flow. That estimate misses the detours of the clock wiring round the
macro columns, so the branches are balanced again on the global routes and once
more on the extracted route: each root gate's branch is brought to 2.78 ns by
taking its clock nearer the root or by a buffer in front of it, and leaf nets
whose registers stand over 2.86 ns move a level nearer the root, or the weak
buffer above them is made stronger. On the global routes the wires are timed
from the kit's extraction rules, which read the clock sinks within 0.05 ns of
the extraction (1st to 99th percentile) where the platform's layer RC scaled by
hand missed the means of some memory branches by up to 0.13 ns.

The ``ring_clk`` and ``tap_tck`` roots are padded until their registers' mean
arrival matches that of the ``clk`` registers. In shift mode the tester drives
the three clocks as one and the crossings' data paths are timed between them,
and with their own shallow trees the core registers that take the ring's and
the test register's sets were clocked 0.84 ns after their sources at the fast
corner. The cost is a hold requirement on the ring and test inputs in ``func``
mode, which are timed at the clock pins (integration notes).

Hold is repaired where the wires are known. The tree stage repairs setup only,
because the branches are balanced again afterwards. Hold is repaired on the
global routes after that balancing, to a margin of 0.06 ns: the ECO stage's
0.04 ns and 0.02 ns by which the extraction reads hold below the global-route
estimate at one endpoint in twenty. The ECO stage repairs what is left on the
extracted route to 0.04 ns, the 0.03 ns sign-off target and 0.01 ns for
sign-off's own extraction, and ends that already meet a margin get no cells.
An SRAM input holds 0.35 to 0.39 ns after its clock at the fast corner, against
0.14 to 0.18 ns from a register's clock to its output, so the macro inputs keep
delay cells. Sparing them would take the macros' clocks 0.08 to 0.4 ns further
ahead of their sources at the fast corner, about twice that at the slow corner,
which the skew bound over registers and macros does not leave.

=========  ============================  ===================================
mode       clocks                        held by case analysis
=========  ============================  ===================================
``func``   all three at their periods    ``scan_en = 0``, ``scan_mode = 0``
``shift``  all three at 50 ns            ``scan_en = 1``, ``scan_mode = 1``
``mbist``  as in ``func``                ``scan_en = 0``, ``scan_mode = 0``,
                                         BIST enables at 1
=========  ============================  ===================================

Full scan uses 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), balanced
within 10%. A chain that changes clock domain has a lockup latch
(``sg13g2_dllrq_1``) there, and no chain ends on a synchronizer's first
stage. The registers behind one local clock gate follow each other in a
chain, so that a shift path crosses between gated branches only where the
chain moves on to the next gate. The tree keeps a gate's registers within a
picosecond of each other, while two gates can stand 0.3 ns apart.

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, sized for 53% utilization of
the core by cells and macros at the end of the flow. The present sources end with
about 1.25 mm2 of standard cells after the tree, repair and hold buffers, beside
2.294 mm2 of macros, so 53.0% would need a core of 6.68 mm2, a little more than
the largest 3:2 die inside the die-area goal holds. The die is that largest one of
whole sites, 3191.04 x 2127.36 um (6.789 mm2), with the core inset by 10.08 um on
the west, south and east edges and ending on the row grid, and the sources end at
53.14%. The floorplan sets 557 rows of 3.78 um above the inset and moves the
core's south edge up to the row grid at 11.34 um, so 556 rows are placed and the
core measures 3170.9 x 2101.7 um. The width is a whole number of 0.48 um sites
(6648) whose sixth and forty-eighth lie on the 5 nm grid, for the taps and
straps below. Each rebuild's repair and hold cells move the figure by about
0.1%. When the die changes, the columns move so that the west
band, the corridor, the channel and the east strip keep their proportions.
Macros are never rotated, because their supply pins run vertically on Metal4 and
are reached by horizontal Metal5 straps. Their signal pins lie on one long edge,
so each is placed in orientation N or FS and faces a neighbour across a channel
of 100 um that both pin edges face. Only Metal5 runs over a macro, and it runs east to west, so every vertical
wire goes round a column through the corridors between them.

==========  ==========  ============================================================
column      x (um)      contents
==========  ==========  ============================================================
west band   10 to 253   video input, vertical transform, line buffer control
west        253         LB0 and LB1 facing, LB2 alone above them, the horizontal
                        transform and the quantizer in the free height
corridor    1038        198 um, vertical wiring between the line buffers, the
                        quantizer and the coefficient buffer, the clock trunk and
                        the root gates
middle      1236        CB0 to CB5 in three facing pairs, capture registers in the
                        channels, the rate controller above
channel     2021        294 um, coder and precinct control
east        2315        RB0 to RB3 in two facing pairs, RB4 facing HM0, HM1 alone,
                        the reference ports on the north edge above
east strip  3099        82 um, vertical wiring on the east side of the reference
                        column
==========  ==========  ============================================================

The gaps above the groups follow the congestion that global routing showed. In
the reference column the capture registers of all five macros send their data
west to the read multiplexers, and the first gap there is 120 um, twice the
others. The corridor and the east strip carry the vertical wiring round the
columns and were widened from the earlier 146 and 55 um. A floorplan with the
histogram macros on top of the coefficient column, nearer the quantizer and the
rate controller, was placed and globally routed beside this one, and ended with
444 edges short of tracks against 135, because it pushed the rate controller
west and spread the quantizer along the corridor.

Video input is on the west edge, the bitstream on the east edge above the east
column (where no macro blocks the lower layers), the reference streams on the
north, and the ring, TAP, scan, clock and reset ports on the south. Signals use Metal1 to Metal5. The grid has Metal1 rails, Metal5
horizontal straps over the whole core and the macros, and TopMetal1 vertical
straps. Three TopMetal2 straps per rail run north to south at one sixth, one
half and five sixths of the width, where the chip's straps cross the block,
and supply enters only at the six points per rail where they meet the north
and south edges. The taps are 24 um wide, with each pair straddling its sixth
(VSS at 515.59, 1579.27 and 2642.95 um, VDD at 548.09, 1611.77 and 2675.45 um),
and the TopMetal1 straps have a pitch of 66.48 um, a sixteenth of the 1063.68 um
between taps, so that a strap of each net lies under every tap. Static drop is limited to 2% per rail at 1.25 times
full-load power, which is 1.6% at full-load power because drop scales with
current.

Open points
-----------

The frame buffer must not send a frame's references before that frame's
``vid_tuser`` while the frame before may be cut, because the block takes an
early ``rin_tuser`` as a restart of the current frame.

The codestream follows the JPEG XS precinct and packet structure (a precinct header,
then packets of a header, a bit-plane count subpacket and a data subpacket with the
signs, each padded to a byte), but it is not bit-compatible with a standard JPEG XS
decoder. Its markers and headers are the project's own short forms, the bit-plane
counts are coded in unary without prediction or significance flags, every significant
group carries four sign bits, and the band gains are not signalled in the stream.
The precinct header carries the precinct's length, its setting, a mode bit that is 1
for difference coding and the precinct index, and a decoder reads the mode bit to add
the decoded difference to its reference (interface specification, section Bitstream). A
standard codestream needs the standard's header syntax and count coding, and the
search cost would then follow that coding.
