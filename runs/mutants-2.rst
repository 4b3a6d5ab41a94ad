mutants-2: mutants of the release 2.0 RTL
=========================================

The default draw ran in the sign-off run that wrote the record of release run r11 (build
of ``d8c4417``, ``make signoff SIGNOFF_FLAGS=--record``); seeds 2 and 3 ran on the same
sources with ``signoff run signoff/xse_top.toml --only mutants --seed N`` and their own
output folders. The bar is 26 of 30 over all modules and 14 of 20 in control logic.
Release run r12 changed the layout only; its record and release runs drew the default
draw again on the same RTL, with the same result.

=======================  ===============  ===============  ========================
draw                     all              control          survivors
=======================  ===============  ===============  ========================
release 1.4 (r10)        28/30            19/20            14, 22 | 98
release 2.0 (r11)        28/30            19/20            14, 22 | 99
release 2.0, seed 2      29/30            17/20            30 | 100, 103, 108
release 2.0, seed 3      29/30            16/20            23 | 90, 92, 94, 106
release 3.0 (r14)        28/30            19/20            14, 22 | 98
=======================  ===============  ===============  ========================

The draw follows each expression's text, so the merged sources moved part of it.
In release 3.0's draw (the record run of release run r14) survivor 98 is release
2.0's 99, the same mutant of ``xse_cbuf.sv:46`` under another number, and keeps its
answer below.

Survivors of the default draw
-----------------------------

======  =================================================  ==================================
number  mutant                                             answer
======  =================================================  ==================================
14      ``xse_coder.sv:512``: bit 0 of the value after     Listed, as in release 1.4
        ``cod_rb_pos <= '0`` stuck at 0                    (run record mutants-eco1): the
                                                           position's only reader compares
                                                           it with 512, 1024 and 1083, and
                                                           it never equals 1083.
22      ``xse_clkgate.sv:8``: ``u_cb_gate.en`` stuck at    Caught by the idle root-gate check
        1 (the CB root gate held open)                     on a netlist (``make power-fails``
                                                           shows the check failing on such a
                                                           copy); the bench cannot see a
                                                           gate that only wastes power.
99      ``xse_cbuf.sv:46``: ``~halt`` stuck at 1 in        Listed: no output can change. The
        ``write_target[m] & ~halt``                        halt rises only at BIST entry
                                                           (control unit, RUN to QUIET; from
                                                           reset it stands while nothing is
                                                           written), and no read is made
                                                           while it is high. The write
                                                           request ``cw_en`` is
                                                           registered from ``store_valid &
                                                           ~halt``, so the mutant adds at
                                                           most one write, in the first
                                                           halt cycle. That word is never
                                                           read: the flush abandons the
                                                           precinct, and the march's first
                                                           element writes every word before
                                                           any read. Found by reading the
                                                           RTL; no proof or run shows it.
======  =================================================  ==================================

Survivors of seeds 2 and 3
--------------------------

Mutants 23, 30, 90, 92, 100 and 103 survived the same draws of release 1.4 and keep the
answers of run record mutants-eco1. Three are new:

- 94 (``xse_rin.sv:224``, ``prod_index != 10'd0`` stuck at 1 in ``ended_start``): the next
  frame's first start is then recorded as the ended frame's, so a second packet of the
  next frame's precinct 0 after its start would not be dropped as late. No run sends such
  a packet. Listed, no test in this release.
- 106 (``xse_dquant.sv:674``, ``incr_valid`` inverted under flush): listed, no output can
  change. The only flush is the one at BIST entry, with the halt held through the march
  and the histogram clear after it. The one cycle of ``incr_valid`` and then
  ``write_valid`` that the mutant leaves after the flush writes nothing, since
  ``hu_wr_en`` is gated by the halt, and no update is in flight to match it; it keeps the
  quantizer's clock gate open two cycles longer. Found by reading the RTL only.
- 108 (``xse_rin.sv:199``, ``head_word[9]`` stuck at 0 in ``!head_word[9]``): needs a
  reference packet of 512 words or more, which no run sends. Not analysed further.

Only the default draw is held to the bar, and it meets it.
