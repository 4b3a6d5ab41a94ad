bars-1: the setup slack and idle power bars of release 2.0
==========================================================

Release run r11 missed two bars of release 2.0: setup slack +0.063 ns against +0.10 ns,
and idle power 1.00 mW by the power script against 0.96 mW. This record gives the cause
of each, the change made at its stage, and the two layouts that decided them. Both
layouts are full rebuilds from the same synthesized netlist as r11, with eight threads.

Setup: the scan input crossed into the test clock
-------------------------------------------------

The worst path of r11 in the functional and BIST modes at the slow corner ran from
``scan_in[0]`` to ``u_tap_rst_sync.meta/SCD``, the head of scan chain 0::

  Startpoint: scan_in[0] (input port clocked by clk)
  Endpoint: u_tap_rst_sync.meta$_DFF_PN0_ (rising edge-triggered flip-flop clocked by tap_tck)
  Path Group: path delay
                              3.0427 ^ u_dquant.hu_wr_data[8]$_DFF_P_/CLK   (reference pin)
                    3.3000    6.3427 v input external delay
     1    0.0542    0.6087    6.9556 v input13251/X (sg13g2_dlygate4sd3_1)
     1    0.0597    0.6312    7.5869 v hold19160/X (sg13g2_dlygate4sd3_1)
                              8.0000   max_delay
                   -0.3499    7.6501   library setup time
                              0.0631   slack (MET)

The stitch led chain 0 with the test register's domain, so the chain's scan input fed a
``tap_tck`` register. In the functional modes that path falls under the crossings' 8 ns
bound, which counts from the input's budget at the core clock's mean arrival (3.04 ns)
and leaves 1.31 ns for the path. In shift mode the same path is timed for hold between
``clk`` and ``tap_tck``; the test clock's tree reaches that register 0.23 ns after the
core clock's mean at the fast corner, so the global-route stage put one delay cell on it
and the ECO stage sized the input buffer up to a second one: 1.24 ns at the slow corner.
The flow read the path +0.215 ns on its own extraction, against +0.063 ns at sign-off,
because its multi-corner reading of the reference pin's arrival is 0.15 ns earlier.

Fix (``flow/scan_stitch.tcl``): chain 0 opens with the core clock register nearest
``scan_in[0]`` (that is no synchronizer first stage), and a lockup latch hands over to the
test domain. The scan input then has a whole period into a register of its own clock, and
the crossing starts at a latch on the far clock edge. In s8-a the path group of the
crossings has +5.5 ns, and the least setup slack is a macro read path into the BIST
compare registers.

Idle power: the trunk's buffer sizes
------------------------------------

With every root gate closed, the idle load is the core clock's trunk (port to root gates
and to the 269 registers that no root gate holds), the ring and test clock trees and their
registers. The r11 trunk drew 0.730 mW against 0.631 mW in release 1.4. Census of the
trunk, from the clock port through buffers to the gates and registers:

==========  =======  ======  =====  =====  =====  =====  ============
layout      wire mm  buf_16  buf_8  buf_4  buf_2  buf_1  idle, script
==========  =======  ======  =====  =====  =====  =====  ============
1.4 (r10)   7.9      2       20     7      35     1      0.88 mW
r11         11.3     7       12     5      39     2      1.00 mW
s8-a        10.1     5       15     9      66     2      1.06 mW
s8-b        10.0     2       5      3      79     2      0.89 mW
==========  =======  ======  =====  =====  =====  =====  ============

(The count includes the root pads and the pads in front of root gates.) The tree builder
sizes the trunk for the spread of its sinks, and put 16- and 8-fold buffers on short nets
of a few gates, such as ``clkbuf_leaf_1_clk`` (buf_16, 62 um, three loads). At idle on
r11 the trunk's 7 buf_16 drew 0.125 mW of internal power alone (0.018 mW each, against
0.0046 for a buf_4 and 0.0025 for a buf_2), and the 12 buf_8 0.108 mW. The longer wire
(placement of the test register's core clock side 700 um further east) adds, by its
capacitance, about 0.07 mW of switching power, but s8-a, with the chain 0 change only and
the tree builder's sizes, shows that the sizing decides: less wire than r11 and 1.06 mW.

Fix (``flow/clock_trunk.tcl``, run in the tree stage before the root depth is set): each
trunk buffer, from the trunk's ends up to the port, takes the smallest size whose output
slew stays within 0.12 ns at the slow corner and under which no arrival one stage further
down moves later by more than 0.05 ns. The step was chosen on r11's tree database before
the run: 0.03 ns sized 11 buffers down and moved the trunk's sinks by 0.00 to 0.06 ns,
0.05 ns sized 15 and moved them by 0.00 to 0.13 ns, and 0.08 ns sized no more buffers
(15) but moved them by 0.06 to 0.25 ns. The root depth is set after the sizing, and the
global-route stage balances the gated branches again to within 0.04 ns, so only the
spread matters; 0.13 ns lies well inside the 0.22 ns of skew margin that r11 had.

Runs
----

s8-a: chain 0 head only. s8-b: chain 0 head and the trunk sizing (22 trunk buffers sized
down on this placement). Sign-off figures are from ``signoff run --only timing``; power
from the power script at idle and partial load.

======================================  ============  ============  ============
figure                                  r11           s8-a          s8-b
======================================  ============  ============  ============
setup slack, sign-off                   +0.063 ns     +0.168 ns     +0.315 ns
hold slack, sign-off                    +0.058 ns     +0.056 ns     +0.056 ns
clk insertion / skew / port mean        2.903/0.379/  2.880/0.423/  2.886/0.397/
                                        2.770         2.753         2.780
least root gate enable slack            1.093 ns      0.940 ns      0.890 ns
hold cells                              804           941           910
power idle, script                      1.00 mW       1.06 mW       0.89 mW
power partial, script                   19.27 mW      18.99 mW      18.85 mW
======================================  ============  ============  ============

s8-b is the release layout. Its hold account (``runs/hold_account_r12.txt``) finds 45 of
910 hold cells (4.9%) not needed by the 0.04 ns measure; its trunk draws 0.635 mW at idle
(release 1.4: 0.631 mW) and 0.671 mW at full load (0.670). The record and release runs of
this layout are in ``runs/r12_release.rst``.
