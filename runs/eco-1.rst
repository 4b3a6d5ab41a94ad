eco-1: ECO 1 on release 1.3
===========================

Release 1.3 is frozen with its final database (DEF md5 62aab65cabb3dcb88539651f983d8b3f).
ECO 1 makes two functional changes on it: a frame cut inside a line pair ends with
exactly one EOC (E1), and a reference packet of the wrong length costs its own
precinct only (E2). Both are stated in the interface specification (sections Video
input, Bitstream and Reference streams) and made as patches of a copy of the frozen
sources (``eco/rtl_e1.patch``, ``eco/rtl_e2.patch``, ``eco/tests.patch``). The figures
below come from the ECO database built by ``make eco1-layout`` from commit ``99855ac``,
which is what builds rc8 and rc9 of release run r10 rebuild to the same final DEF
(md5 d35dca528de84b5603697df898c3063d).

RTL change
----------

======================  ===============================================================
unit                    change
======================  ===============================================================
coder                   ``eoc_owed[1:0]``, one flag a buffer half, set when the vertical
                        transform's ``frame_over`` marks a frame ended after its last
                        precinct started as a middle one; the EOC goes with that
                        precinct while its last data group is still to be issued, else
                        through the new state ``S_ALONE`` as a one-word packet; a
                        decision waits while an EOC is due; ``flush`` and the core reset
                        clear the flags
coder root gate         enable takes ``frame_over``, and the coder counts itself busy
                        while an EOC is owed
reference input         ``waiting[1:0]`` holds a half after a wrong-length packet whose
                        last word came before its precinct's production start, until
                        that start or two cycles after the next frame start where the
                        ended frame has no start due there; ``carried`` marks a last word
                        still queued at the frame start
vertical transform,     ``frame_over`` and ``end_due`` exported, built from existing
control unit            registers; ``half_done`` exported from the control unit
======================  ===============================================================

Netlist comparison
------------------

``make eco1-diff`` compares release 1.3's synthesis netlist with the patched copy's,
both synthesized by the frozen script. Register names match in both and in the
database. Each register input and clock-gate enable of the new netlist is simulated
against the old one on shared leaves, and a pair that reads different inputs is proved
with a SAT solver, so 351 nets of the new netlist were proved equal to a net of the
database. A changed input takes the fan-in cone of the new netlist down to registers,
ports, macro outputs, constants and those proved nets. A changed input that is its old
net with one more term takes that one gate.

==========================================  ====================================
found                                       count
==========================================  ====================================
root-gate enable changed                    1 (``u_coder_gate``)
inferred gate enables changed               28 (the coder's decision registers,
                                            whose enable is now ``dec_valid`` and
                                            a ready that waits for a due EOC)
register next states changed                26 (coder ``state``, ``setup_step``,
                                            ``cod_rb_pos``, ``ends_seen_*``,
                                            ``tag_d0[1]``; ``u_rc.dec_valid``;
                                            ``u_rin.waiting``; ``u_ctrl.precincts``
                                            bits 12 to 15)
new registers                               3 (``u_coder.eoc_owed[0]``, ``[1]``,
                                            ``u_rin.carried``)
cones taken                                 58
cells taken from the patched netlist        228
==========================================  ====================================

The patched synthesis grouped the coder's decision registers under other inferred gates
than release 1.3. Each frozen gate takes the new enable that all of its registers share,
so no clock pin moves. The new registers are scan flip-flops on leaves of their own
root gate with room under the fanout limit, stitched into the chains at their gate's
place (``eoc_owed`` in chain 11 beside the coder's tag registers, ``carried`` in chain 8
beside ``u_rin.word``). No clock gate was added.

Layout
------

The stages save ``edit``, ``placed``, ``routed``, ``repair`` and ``final`` databases in
``build/eco1/pnr``. Fill is removed, the 228 cells are placed with every start cell
locked (9 moved over 12 rows, ``eco1_31230`` by 170 um, since nearer sites were full),
and 453 nets are routed again incrementally. Timing is then repaired on the extracted
wires, as release 1.3's ECO stage times them (the fast corner with the technology LEF's
cut resistances and 0.88 C), with every cell other than the new ones locked for the
buffering pass and free to be sized in the last setup pass:

==============  ===============  ===============  ===============
scene           before repair    round 1          round 2 (final)
==============  ===============  ===============  ===============
slow, setup     -5.590           -0.069           +0.191
slow, hold      +0.137           +0.137           +0.137
fast, setup     +1.786           +1.943           +1.946
fast, hold      +0.040           +0.040           +0.040
shift, setup    +0.794           +0.794           +0.794
shift, hold     +0.040           +0.040           +0.040
==============  ===============  ===============  ===============

The first sign-off run read the coder's state from ``bs_tready`` at +0.109 ns where the
flow read +0.228 ns, so the ends behind new cells are repaired 0.1 ns beyond the frozen
margin. New loads on old nets had taken the bitstream output's root-gate enable to
0.53 ns, so every root-gate enable, not only the changed one, is held to 0.8 ns with
the same maximum delay as the frozen ECO stage. Repair added 77 buffers and one hold
buffer and sized 43 cells, 17 of them start cells. The global router put in 11 antenna
jumpers (9 at the first route, one in each repair round), detailed routing ended with 0
violations, and ``check_antennas`` found none, so no diode round was needed.

==========================================  =============  =============
figure (sign-off)                           release 1.3    ECO 1
==========================================  =============  =============
cells added / removed / resized / moved     \-             306 / 76 / 17 / 5
nets rerouted                               \-             745
setup slack, slow corner                    +0.263 ns      +0.240 ns
hold slack, fast corner                     +0.070 ns      +0.069 ns
clk insertion / skew / port mean            2.890 / 0.350  2.890 / 0.346
                                            / 2.776 ns     / 2.777 ns
least root-gate enable slack                0.894 (rin)    0.881 (rin)
coder root-gate enable slack                1.924 ns       2.291 ns
standard-cell area                          1.17419 mm2    1.17667 mm2
utilization, final                          53.17%         53.21%
wire length                                 6.067 m        6.113 m
power, full / idle / partial (script)       38.15 / 0.88   38.18 / 0.88
                                            / 19.03 mW     / 19.04 mW
power, full load (sign-off)                 45.25 mW       45.29 mW
static IR drop                              0.31%          0.31%
==========================================  =============  =============

The frozen comparison of the sign-off command keeps ports, pins, pin order, outline,
placement, clock tree and the TopMetal1 and TopMetal2 layers of the release 1.3 final
DEF. Its exceptions are the 76 swept cells, the 5 cells legalized again after sizing,
and the 3 new clock sinks, each named in ``signoff/xse_top_eco1.common.toml``. The
goals bound cells added at 620, removed at 160, resized at 35 and moved at 10.

The new logic sits on port paths, so the timing models' port arcs moved (integration
notes, section Port budgets, renewed from this database): the reference interface's
worst setup at the slow corner from 0.080 to 0.553 ns (margin +0.553 ns against its
4.2 ns budget) and its clock to out from 5.288 to 5.792 ns (``rin_tready``, margin
+0.868 ns), and the bitstream interface's setup from 0.043 to 1.025 ns (``bs_tready``
into the coder's new state logic, margin +0.531 ns). Every arc stays inside its budget.

What failed on the way
----------------------

- Copying whole cones down to registers gave 392 cells and setup misses of -3.3 to
  -5 ns that repair could not close. Cones now stop at nets proved equal.
- The first comparison moved 192 clock pins of the coder's decision registers onto hold
  multiplexers, because synthesis had regrouped their gates; the frozen gates now take
  the shared new enable instead.
- ``u_coder.tag_d0[1]`` changes only in a rare state, which simulation did not show;
  equivalence ended undecided and named it. Pairs that read different inputs are now
  proved, and equivalence of the final netlist with the patched synthesis is a step of
  the sign-off.
- The first sign-off run of the ECO configuration could not open the new cases, since
  the bench opened ``tests/cases`` from the project's root. The test patch now opens
  the cases beside the bench's own folder.

Not done: the hold and power accounts below are of this database; no other layout of
the ECO was tried, since every bar was met by the first one that signed off.
