layout-5: new placement, clean route
====================================

The placed database was rebuilt from the current RTL and floorplan scripts, in
a build folder of its own: the BIST compare reduces quarter words first, every
switching port has a buffer, the scan outputs have one driver, and the macros
and channels were moved. The layout stages were those of layout-4, without the
scan output workaround.

Results
-------

Slack is from the finish stage (the kit's extraction rules, both corners).

===========================  ============  ===========
figure                       layout-4      layout-5
===========================  ============  ===========
setup WNS / TNS, slow        -0.23 / -1.9  +0.19 / 0
hold WNS                     +0.05 ns      +0.07 ns
gcell edges over capacity    1560          3
router violations            3706          0
antenna violations (nets)    326           0
clk port register mean       2.79 ns       2.71 ns
clk latest                   3.31 ns       3.02 ns
clk skew                     0.70 ns       0.64 ns
===========================  ============  ===========

The detailed router closed in its first start. With the route clean, the
outliers on the congested leaves are gone, and the clock report shows the tree
itself::

  corner   latest earliest     skew late_max macro_lo macro_hi port_mean reg_mean  ports
  slow      3.022    2.382    0.640    3.195    2.382    2.685    2.709    2.753    413

Causes
------

The latest registers are those of the BIST controller (``u_mbist.fail_map``,
``any_one``, ``check_sp_one``), 0.27 ns after the mean, behind their root gate.
The earliest sinks are the three LB macros at 2.38 ns, 0.37 ns ahead of the
registers' mean, because the move of their clock pins one level up landed on a
net that is itself early.

Fix for the next run
--------------------

A macro's clock pins move up a level only where the arrival there stays within
0.25 ns of the registers' mean at the estimate.
