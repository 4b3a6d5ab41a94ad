power-1: idle and partial-load power at their causes
=====================================================

Release 1.1 read 40.79 / 1.66 / 21.71 mW at full, idle and partial load (partial 53.2% of
full), and the sign-off command 48.20 / 2.08 / 26.15 mW (54.3%). The account of that
build (``runs/power_account_r07.txt``) splits each load by root-gate branch, unit and
memory group, and compares the share of cycles in which each gate is open with the share
in which a register behind it changes.

Commands
--------

The account of a build is ``make power-account GATE_NETLIST=build/pnr/final.v``. It runs
the power script with ``--account``, which keeps each load's activity dump and writes each
instance's power, then the sign-off command's power at each load in a run of its own::

    signoff run signoff/xse_top.toml --only power --out build/signoff/power_full
    signoff run signoff/xse_top.idle.toml --only power --out build/signoff/power_idle
    signoff run signoff/xse_top.partial.toml --only power --out build/signoff/power_partial

and ``flow/power_account.py`` on the results. A sign-off window can be given only as a
number or as the name of a FIGURE that the bench prints, and the bench prints one only
for the workload, so the idle and partial loads have a configuration file each that
includes the common one and gives the power script's window as numbers. A ``[vars]``
entry cannot carry the window, because its value is substituted as a string. The
account stops when a sign-off run measured another window than the power script's
(seen once, on the partial run given as the idle one: ``522275 ns measured, not the power
script's window [8454, 56933]``).

Account of release 1.1
----------------------

==============  ===========================  =================================================
load            script / sign-off (mW)       where the power goes
==============  ===========================  =================================================
idle            1.66 / 2.08                  clk trunk 0.96 (tree) + 0.32 (412 registers),
                                             ring_clk 0.31, tap_tck 0.04; no root gate open
partial         21.71 / 26.15                front branch 3.16 at 94% open, reference input
                                             0.86 at 87% open, trunk 1.31, quantizer 3.76,
                                             coder 2.59, horizontal transform 1.47
==============  ===========================  =================================================

Inherent to the loads. At partial load the quantizer, coder and horizontal transform are
open exactly in the cycles in which their registers change (38.6%, 40.3% and 38.3%), the
memory groups are open in the cycles in which a macro of theirs is selected or a capture
register loads (CB 58.1% against 58.0% selected, HM 44.7% against 44.3%, RB 64.0% against
51.5% with the captures of the cycle after a read), and the macros' own power (1.93 mW)
follows the accesses. At full load every unit but the reference input is open only when
it works.

Clocking without work:

- The 412 registers on the clk trunk: the control unit (143), the core side of the ring's
  configuration and status crossings (218) and of the TAP's (40), and the reset
  synchronizers. Only the status handshakes change at idle (404 and 161 edges in 5,817
  cycles), yet the trunk's tree reached every one of them from a buffer at
  (1190, 525) um up to the control registers at the north-west: of its 0.96 mW at idle
  0.40 mW drove the control unit, 0.18 and 0.17 mW the ring's status and configuration
  sides, 0.17 mW the TAP's side, and 0.09 mW the root gates.
- The front gate (video input, vertical transform, line buffer) was open 92.4% of partial
  load against 36.1% of cycles with a video beat: the vertical transform's busy term
  ``index != 0`` held it open between precincts for the whole frame (33.5% of cycles with
  nothing else).
- The reference input's gate was open 85.5% against 13.6% of cycles with a beat taken:
  the frame buffer holds ``rin_tvalid`` while ``rin_tready`` is low, and a head word that
  waited for its buffer half kept ``busy``.
- The ring's 112-bit shift register and its status destination were clocked by every
  ``ring_clk`` edge, 0.31 mW at every load.

Runs
----

=====  ===================================================  ================  =======  ================
run    change                                               script (mW)       partial  sign-off (mW)
=====  ===================================================  ================  =======  ================
r07    release 1.1                                          40.79/1.66/21.71  53.2%    48.20/2.08/26.15
pw-1   vertical transform wakes on its start request,       38.84/1.78/19.87  51.2%    not run
       reference input on a beat taken or a movable head,
       ring shift register with an enable
pw-2   control unit root gate, crossing side gates, ring    37.98/0.84/18.89  49.7%    45.08/0.94/22.80
       shift register gate
pw-3   pw-2 with late leaves kept within 200 um of the      not run           -        not run
       buffer that trim_tail moves them to
pw-4   pw-2 with a buffer beside any register farther       stopped           -        not run
       than 200 um from its buf_16
pw-5   pw-2 with a buffer beside any register whose clock   37.98/0.84/18.89  49.7%    45.08/0.94/22.80
       slew on the flow's extraction is over 0.12 ns
=====  ===================================================  ================  =======  ================

pw-1. Synthesis put no clock gate on the ring's shift register: its enable reads
``ring_sdi``, which is unknown during the ring's asynchronous reset, and such an enable
keeps its multiplexer. Idle rose to 1.78 mW, because the new placement's trunk tree took
1.12 mW against 0.96 mW. The control registers and crossings had to leave the trunk.

pw-2. The control unit gets a root gate, each side of a crossing a gate for the steps of
its handshake, and the ring's shift register an instantiated gate. The trunk keeps 269
registers (synchronizers, the TAP's core-side pulses, the reset synchronizers), and its
tree at idle falls to 0.61 mW. Idle is 0.84 mW with every root gate closed, partial
18.89 mW (49.7%). The power script, clock report (2.914 / 0.351 / 2.767 ns) and every
project check pass, and the sign-off command passes every check but two: ``rebuilt``
(views not yet renewed) and ``clocks``, where one register's clock pin reads 181 ps of
slew at the typical corner against 150 ps (``u_mbist.any_one[11]``, which ``trim_tail``
moved on the global routes to a ``sg13g2_buf_16`` 310 um away).

pw-3. A reach limit of 200 um on those moves at both stages cured the slew but changed
the route stage, and the port-register mean fell to 2.740 ns against the 2.75 ns target
(insertion 2.934 ns).

pw-4. A buffer beside every register more than 200 um from its ``sg13g2_buf_16``, in the
ECO stage only, took 17 registers, most of which had slew to spare: distance does not
predict slew, so the run was stopped.

pw-5. The ECO stage buffers the registers whose clock slew on its own extraction is over
0.12 ns, which sign-off's extraction reads about 20% higher (152 against 181 ps on the
register above). Its first run buffered the macros' clock pins too, because the register
query returns them; the script now leaves macros out, and the second run buffered
``u_mbist.any_one[11]`` alone. The clock report stays at 2.914 / 0.351 / 2.767 ns, every
root gate's enable has 0.958 ns or more of slack, the sign-off command's clocks, slack and
electrical checks pass (setup +0.179 ns, hold +0.067 ns), and the power is pw-2's to the
hundredth. Release run r08 is this layout: its clean build (rc4) gave the same final DEF.

Account of release 1.2
----------------------

``runs/power_account_r08.txt``. Idle is 0.84 mW: the trunk's tree 0.58 mW, its 269
registers 0.08 mW, the ring and TAP trees and registers 0.15 mW, no root gate open and
no macro selected. At partial load the clock network and registers of all branches take
14.19 mW against 16.75 mW: the front branch 2.13 against 3.16 mW (open 57.4% against
94.0%), the reference input 0.30 against 0.86 mW (13.8% against 86.9%), the trunk 0.69
against 1.31 mW. Full load fell from 40.79 to 37.98 mW, because the front and reference
input gates had been open in every cycle of it too, so the partial share fell by less
than partial load itself (53.2% to 49.7%).

===================================  =============  =============
partial load, sign-off reading       release 1.1    release 1.2
===================================  =============  =============
clock network                        10.10          8.20
sequential                           11.11          9.90
combinational                        3.01           2.77
macros                               1.94           1.94
all                                  26.15          22.80
share of full                        54.3%          50.6%
===================================  =============  =============

What is left at partial load is inherent to the load in the units that work on it, and
the clocking of registers without an enable inside open branches. The largest of these
(a one-off query of pw-2's activity dump, outside the account script: register bits
without a gate of their own, clocked against changing, summed over the bits and averaged
over the cycles of the window) are the quantizer's count-write data (64 bits, 24.7
clocked against 2.7 changing), its increment and written-back words (32 bits each, 12.4 against 1.8), the coder's tag
pipeline (3 x 16 bits, 6.4 against 0.6) and the rate controller's tags (102 bits, 7.1
against 0.8). Enables there are RTL work for a later release.

Not run or not checked: the ``[vars]`` form of the load windows (not possible, above); the
account's unit attribution of unnamed gates follows the nearest named register or macro
that a gate feeds, which is a convention, not a measurement.
