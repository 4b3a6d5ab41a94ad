Release run r05: signed off
===========================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of the sources of commit
360335e (the netlist of dc53f68 with the 10% load and slew margin in the repair on
global routes) gave ``SIGNOFF PASS xse_top: 29 passed``, and every one of the project's
own checks passed (``signoff: 8 passed, 0 failed``). The report's lines are in
``r05_signoff_report.txt``; the recorded figures in ``signoff.csv``.

=====================================  ============  ============  ============
figure                                 r02           r03           r05
=====================================  ============  ============  ============
sign-off command                       PASS          FAIL          PASS
setup slack, slow corner (ns)          +0.269        pass          +0.176
hold slack, fast corner (ns)           +0.059        pass          +0.019
pins over capacitance or slew          0             1             0
clk insertion, slow (ns)               3.088         2.978         2.973
clk skew, slow (ns)                    0.434         0.386         0.386
port-register mean, slow (ns)          2.816         2.765         2.764
static IR drop at full load            0.33%         not read      0.32%
partial-load power                     55.5%         55.0%         54.7%
idle standard-cell power               10.2%         6.0%          6.0%
placed cells                           60,014        not read      60,175
=====================================  ============  ============  ============

The margins are small: 0.027 ns of insertion under the cap, 0.064 ns of port mean
over its lower bound, and 0.3 points of partial-load power. The tree's depth moved by
0.2 to 0.3 ns between placements in the closure runs, so a new placement can lose the
clock report again (runs closure-1 to closure-5 and r02).
