mutants-3: mutants of the release 3.1 RTL
=========================================

The default draw ran in the sign-off run that wrote the record of release run r15 (the
build of the sources with the cut-frame redo). The bar is 26 of 30 over all modules and
14 of 20 in control logic. Seeds 2 and 3 were not drawn again on these sources.

=======================  ===============  ===============  ========================
draw                     all              control          survivors
=======================  ===============  ===============  ========================
release 3.0 (r14)        28/30            19/20            14, 22 | 98
release 3.1 (r15)        28/30            18/20            12, 22 | 90, 102
=======================  ===============  ===============  ========================

Three mutants of the draw were judged equivalent by the sign-off command and are not
counted (10 in ``xse_rc.sv``, 27 in ``xse_ring.sv`` and 28 in ``xse_tap.sv``).

======  =================================================  ==================================
number  mutant                                             answer
======  =================================================  ==================================
12      ``xse_rbuf.sv:144``: ``pack_move`` stuck at 0 as   Caught by the backend unit bench
        the condition of the packer's count clear          (``make unit``, run in CI): with
                                                           the count left at seven after a
                                                           word moves, the next value is
                                                           written to no lane when it comes
                                                           a cycle or more after the move,
                                                           and the bench's copy rows at
                                                           random rates see the word
                                                           written to RB4 and read back
                                                           wrong (first at cycle 16,570).
                                                           In the testbench the copy values
                                                           of a precinct that is later
                                                           produced again come without such
                                                           a gap at a word's end, so the
                                                           sign-off's mutants check, which
                                                           runs the testbench only, misses
                                                           it.
22      ``xse_clkgate.sv:8``: ``u_cb_gate.en`` stuck at    As in release 3.0 (run record
        1 (the CB root gate held open)                     mutants-2): the idle root-gate
                                                           check on a netlist catches it
                                                           (``make power-fails``).
90      ``xse_rc.sv:490``: ``state == HOLD`` stuck at 1    Equivalent: ``dec_valid`` is set
        in ``held``                                        only on the step into HOLD and
                                                           cleared there before the state
                                                           leaves it, and a flush clears
                                                           both, so ``held`` is the same
                                                           with or without the term. Found
                                                           by reading the RTL.
102     ``xse_cbuf.sv:46``: ``~halt`` stuck at 1 in        Release 3.0's 98 (release 2.0's
        ``write_target[m] & ~halt``                        99) under another number, with
                                                           the answer of run record
                                                           mutants-2: no output can change.
======  =================================================  ==================================
