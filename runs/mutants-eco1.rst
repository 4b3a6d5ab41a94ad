mutants-eco1: mutants of the patched RTL
========================================

The default draw of the mutants check ran on the patched copy of the sources (release
1.3 with ``eco/rtl_e1.patch``, ``eco/rtl_e2.patch`` and ``eco/tests.patch``) in the ECO's
sign-off run of build rc8 (release run r10, commit ``99855ac``)::

    signoff run signoff/xse_top_eco1.toml --out build/signoff/xse_top_eco1 --record

CI runs the same draw with ``--only lock,design,bench,coverage,mutants``. The bar is 26
of 30 over all modules and 14 of 20 in control logic.

=======================  ===============  ===============  ========================
draw                     all              control          survivors
=======================  ===============  ===============  ========================
release 1.3 (r09)        29/30            18/20            22 | 98, 99
ECO 1, patched (r10)     28/30            19/20            14, 22 | 98
ECO 1, ``--seed 2``      28/30            17/20            1, 30 | 100, 101, 103
ECO 1, ``--seed 3``      29/30            17/20            23 | 90, 92, 104
=======================  ===============  ===============  ========================

The draw follows each expression's text, so the patches moved part of it: one mutant
(14) falls in a line that the patches add, and none in the reference input's new hold. Four
mutants (11, 27, 28, 107) were proved to change no output and were replaced. Mutant 99 of
release 1.3 (``xse_vin.sv:142``, ``asm_old_d``), which survived there because the cut
frames ran only behind ``+misses``, is caught now by the cut runs in throughput and
xfer_resets.

Survivors
---------

======  =================================================  ==================================
number  mutant                                             answer
======  =================================================  ==================================
14      ``xse_coder.sv:512``: bit 0 of the value after     Listed, no test: no output can
        ``cod_rb_pos <= '0`` stuck at 0, in                show it, and the twelve runs'
        ``u_coder.cod_rb_pos``                             outputs traced in every cycle
                                                           with the mutant on equal those
                                                           without. The only reader, the
                                                           reference input, compares the
                                                           position with 512, 1024 or 1083
                                                           words. Bit 0 cannot change the
                                                           result against the even bounds,
                                                           and the position never equals
                                                           1083, because it jumps to all
                                                           ones after the last of at most
                                                           1,083 reference words.
22      ``xse_clkgate.sv:8``: ``u_cb_gate.en`` stuck at 1  As in release 1.3
                                                           (``runs/mutants-1.rst``): the gate
                                                           only adds clock edges; the idle
                                                           check of the root gates finds it
                                                           (``make eco1-power-fails`` on the
                                                           ECO netlist).
98      ``xse_cbuf.sv:46``: ``~halt`` stuck at 1 in        As in release 1.3: one extra write
        ``write_target[m] & ~halt``                        at BIST entry that the first March
                                                           element overwrites; no output and
                                                           no project check shows it.
======  =================================================  ==================================

The seed 2 and seed 3 draws ran with ``--only mutants --seed N`` on the same patched
RTL and tests (commit ``4495543`` with the bench's case-folder change, outputs in
``build/signoff/eco1_mutants_2`` and ``_3``). Their survivors are those of release 1.3,
in logic that the ECO does not touch, and keep the answers of ``runs/mutants-1.rst``:
30, 100, 103, 23, 90 and 92 change no traced output, and 1, 101 and 104 hold a root gate
open, which the idle check of the root gates finds.
