mutants-4: mutants of the release 3.2 RTL
=========================================

The default draw ran in the sign-off run that wrote the record of release run r16 (the
sources with the mended reference input). The bar is 26 of 30 over all modules and 14
of 20 in control logic. Seeds 2 and 3 were not drawn again on these sources.

=======================  ===============  ===============  ========================
draw                     all              control          survivors
=======================  ===============  ===============  ========================
release 3.1 (r15)        28/30            18/20            12, 22 | 90, 102
release 3.2 (r16)        28/30            18/20            10, 22 | 90, 102
=======================  ===============  ===============  ========================

Release 3.1's survivor 12 (``xse_rbuf.sv:144``) is not a survivor of this draw. Mutants
22, 90 and 102 keep the answers of run record mutants-3.

======  =================================================  ==================================
number  mutant                                             answer
======  =================================================  ==================================
10      ``xse_rc.sv:228``: the value of ``read_length``    Equivalent. The mutant changes
        after the ``stream_known`` branch of the search    ``read_length`` only in search
        stuck at 0                                         cycles with ``read_active`` low.
                                                           ``read_active`` rises only on the
                                                           two steps that also load
                                                           ``read_length`` (the search's
                                                           read, 0, and the decision, 1), and
                                                           every reader of it is gated by a
                                                           read in flight: the read's own
                                                           last word (``read_issue``) and the
                                                           pipeline tags, used only with
                                                           their ``valid``, which
                                                           ``read_issue`` sets. Found by
                                                           reading the RTL.
======  =================================================  ==================================
