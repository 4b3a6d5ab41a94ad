r09: release 1.3
================

The RTL change of release 1.3 (commit ``d4c8ceb``, a production start clears its half's
reference) moved the layout, which is rebuilt from synthesis on every change. The first
rebuild, run l1 (commit ``d4c8ceb``), failed two design targets of the clock report and
the power of release 1.2::

  slow      2.954    2.528    0.425    3.131    2.528    2.659    2.767    2.780    413
  margin insertion                0.046 ns  FAIL target
  enable u_rin_gate.u_icg         0.767 ns  FAIL

Its ECO stage had padded five early branches with a buffer in front of their root gate,
one of them the quantizer's, whose latest registers then stood 0.054 ns past the tail
limit that the trim could not win back. The reference input's enable came through a
long wire from ``rin_tvalid`` to the gate at the clock root, and nothing in the flow
knew its 0.8 ns target. The ECO stage now repairs the root gates' enables to 0.85 ns
with a maximum delay of the period less 0.7 ns on their enable pins (``815e032``), and a
pad may take its branch's latest register at most 0.02 ns past the tail limit
(``b95164c``). Run l2 had a bound of 0 ns, which left the bitstream, front and reference
output branches early and the port registers' mean at 2.719 ns, under its 2.75 ns design
target; with 0.02 ns those three branches take their pad.

The views and pictures of that layout were committed in ``6aee5ae``. Build rc6 was made
from a clean checkout of that commit beside the lock with an empty build folder by
``make signoff SIGNOFF_FLAGS=--record``::

  SIGNOFF PASS xse_top: 30 passed; not applicable: frozen, levels, faults, record
  signoff: 12 passed, 0 failed: none

The record it wrote was committed in ``9f3d8db``. The release check ran from a clean
checkout of that commit beside the lock, with an empty build folder (build rc7,
25 minutes), which built every stage again to a final DEF identical to rc6's (and to
run l4's, the ECO trial)::

  SIGNOFF PASS xse_top: 31 passed; not applicable: frozen, levels, faults
  signoff: 12 passed, 0 failed: none

The lines of that sign-off run are in ``r09_signoff_report.txt``.

=====================================  ==================  ==================
figure                                 r08 (release 1.2)   r09 (release 1.3)
=====================================  ==================  ==================
power full / idle / partial, script    37.98/0.84/18.89    38.15/0.88/19.03
partial share of full, script          49.7%               49.9%
power full / idle / partial, sign-off  45.08/0.94/22.80    45.25/0.97/22.94
partial share of full, sign-off        50.6%               50.7%
clock network full / idle, script      13.47/0.69          13.66/0.73
front branch tree, full load           2.07                2.44
root gates open at idle                0 of 18             0 of 18
hold cells                             971, 13,236 um2     1,057, 14,145 um2
hold cells by stage                    15/15/777/164       8/21/910/118
standard-cell area (sign-off)          1.1678 mm2          1.1742 mm2
utilization placed / final             52.26% / 53.08%     52.26% / 53.17%
setup / hold slack, sign-off (ns)      +0.179 / +0.067     +0.263 / +0.070
clk insertion / skew / port mean (ns)  2.914/0.351/2.767   2.890/0.350/2.776
least root gate enable slack (ns)      0.958               0.894
static IR drop, full load              0.30% (3.59 mV)     0.31% (3.67 mV)
wire length (sign-off)                 5.881 m             6.067 m
bench cycles, workload                 50,632              50,632
mutants caught, default draw           27/30, 18/20        29/30, 18/20
coverage, lines / branches             98.6% / 97.6%       99.4% / 99.3%
=====================================  ==================  ==================

Release 1.2's bars against these figures: setup +0.263 ns (at least +0.10) and hold
+0.070 ns (at least +0.03); 1,057 hold cells of at most 1,500 and 14,145 of at most
16,000 um2, 118 of them in the ECO stage (at most 300); clock report 2.890 / 0.350 /
2.776 ns and the least enable slack 0.894 ns, within their design targets; utilization
53.17% at the end of the flow (53.0 +/- 0.5%, so the die stays). Power is missed at
every load by both readings, by 0.4% at full load and by 0.04 mW at idle: the front
branch's clock tree came out 0.38 mW larger at full load. That bar is open.

The hold-cell account is ``runs/hold_account_r09.txt`` and the power account
``runs/power_account_r09.txt``, both from build rc6. IHP's extra DRC rules were not run
on this GDS.

``.ci/run`` passed in a clean clone of ``a2ae3a7`` with an empty HOME in 341 s, against
the 360 s that this release allows; the sign-off command's bench, coverage and default
mutant draw take 208 s of it.
