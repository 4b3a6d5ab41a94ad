bist-fault: memory BIST finds a stuck cell on the final netlist
===============================================================

The memory BIST is started from the test data register as the integration notes
(section BIST test data register) tell a chip's TAP to: a scan of ``run`` = 0 with
Update-DR, a scan of ``run`` = 1 with Update-DR, then polls of Capture-DR and a
24-bit scan that shifts ``run`` = 1 back in, until ``busy`` is 0 and ``done`` is 1.
The status is read only through ``tap_tdo``. The harness
(``tests/bist/xse_bist_fault_tb.sv``) drives the clocks, the three resets and the
``tap_*`` ports alone, and ties video, reference and ring inputs low.

One cell of one macro is made stuck in the kit's behavioural model. A small
module is bound into every instance of the 512x64 and 256x32 macro models, and
the instance that the run names writes the stuck value back into the model's
array on every falling edge of the core clock. Writes land on the rising edge, so
every read of that cell returns the stuck value. The harness fails when the
named instance does not exist, when the address or bit is out of range, or when
fewer than 16 models were bound. March C- reads each cell as 0 and as 1, so
either stuck value must be found. A run passes only when the fail map names
exactly the expected macro, ``fail`` agrees with it, ``busy`` was seen in some
poll, ``run`` reads 1 and the status has no unknown bit. It fails on a time-out
(60 polls, or 600 s of wall time) and on a crash.

The same runs are made on the RTL and on the netlist, with the kit's SRAM models
in both. The netlist was the final netlist of the release layout (build rc5,
whose RTL stamp equals the RTL of this commit), copied into ``build/pnr``.

Commands
--------

==========================================================  ====  ==============
command                                                     runs  time (4 cores)
==========================================================  ====  ==============
``make bist-fault-rtl``                                     5     1.8 s
``make bist-fault-netlist GATE_NETLIST=build/pnr/final.v``  5     8.4 s
``make bist-fault-fails GATE_NETLIST=build/pnr/final.v``    1     1.9 s
==========================================================  ====  ==============

``make bist-fault`` makes the first two, and ``make signoff`` makes
``bist-fault`` and ``bist-fault-fails`` on ``build/pnr/final.v`` as its last two
steps. Logs are in ``build/gatesim/bist``.

Results
-------

Every run ended with ``done`` = 1 and ``busy`` = 0 after 19 polls, 17 of them
busy, 6,155 core cycles after the Update-DR of ``run`` = 1. RTL and netlist read
the same status in every run.

=====  =====================================  =======  ===  =====  ========  ========  ======
run    macro instance                         address  bit  stuck  expected  read      status
=====  =====================================  =======  ===  =====  ========  ========  ======
none   none                                                        0000      0000      080002
cb2    ``u_cbuf.g_macro[2].u_sram.u_macro``   301      41   1      0020 CB2  0020 CB2  080106
hm1    ``u_hbuf.g_macro[1].u_sram.u_macro``   77       19   0      8000 HM1  8000 HM1  0c0006
lb0    ``u_lbuf.g_macro[0].u_sram.u_macro``   511      63   0      0001 LB0  0001 LB0  08000e
hm0    ``u_hbuf.g_macro[0].u_sram.u_macro``   0        0    1      4000 HM0  4000 HM0  0a0006
=====  =====================================  =======  ===  =====  ========  ========  ======

The fail map is bits 18:3 of the status, so CB2 (map bit 5) reads as status bit 8.
Lines of the netlist run cb2::

  BIST FAULT 16 macros bound
  BIST FAULT macro u_cbuf.g_macro[2].u_sram.u_macro address 301 bit 41 stuck at 1
  BIST FAULT status 080106 after 19 polls (17 busy), 6155 core cycles: busy 0 done 1 fail 1 run 1
  BIST FAULT fail map 0020 (CB2), expected 0020 (CB2)
  BIST FAULT PASS

Deliberate failure
------------------

``bist-fault-fails`` repeats run cb2 on the netlist and expects CB3. The
simulation must exit with an error, and its log must give the fail map as the
reason::

  BIST FAULT macro u_cbuf.g_macro[2].u_sram.u_macro address 301 bit 41 stuck at 1
  BIST FAULT fail map 0020 (CB2), expected 0040 (CB3)
  BIST FAULT FAIL: fail map 0020 names CB2, expected CB3

With ``BIST_WRONG=CB2`` (the right bit) the simulation passes and the target
fails, as it should. A fault placed in a macro that does not exist
(``u_cbuf.g_macro[7]``) and an address past the end of a 256-word macro each
ended the harness with an error before BIST was started.

Not covered
-----------

The testbench does not carry these runs, because it may not reach into the
design, so they add nothing to the sign-off command's coverage and mutant
checks. The harness also builds and runs in Verilator on the RTL with the same
results, so it could be listed there as a further bench if a bench that binds
into the macro models is accepted. Only single stuck-at cells were tried, with
solid backgrounds as the March uses them; coupling and transition faults, and a
fault in the macro's BIST multiplexer, were not modelled. The netlist runs have
no delays.
