clock-root-1: the root pad search on the mended sources
=======================================================

The clock stage pads the core clock's root until the placement estimate of the port
registers' mean arrival stands at 2.975 ns, 0.195 ns above the 2.78 ns that the flow
aims for at the end. Each round tried one more pad at the port from sg13g2_buf_16 down to
sg13g2_buf_1 and kept the one that landed nearest. On release 2.0's sources the search
ended at 2.995 ns. On the mended sources, on release 2.0's die (t2), the unpadded tree
stood at 2.580 ns after the trunk's buffers were sized down. One sg13g2_buf_1 pad drives
the whole trunk and added about 0.5 ns, so the first round took it (3.076 ns, 0.10 ns
over, against 0.395 ns under), and no later pad could come back down::

    clock root: sg13g2_buf_1 sg13g2_buf_16, port-register estimate 3.076 ns for a target of 2.975

The whole tree then stood about 0.1 ns late, the route stage took 12 branches' clocks
nearer the root and moved 375 late leaves, and the final clock report read 3.127 ns
insertion and 0.643 ns skew. The new outline's build o2 (run record outline-3) stopped
at 3.067 ns the same way.

Each round now also tries every cell in front of each candidate, and keeps the first
cell of the pair or single pad that lands nearest. Three strong pads can then stand where
one weak one overshot. On the old die (t2b) the search reached 2.972 ns, but the final
report still read 3.184 ns insertion and 0.689 ns skew, at the reference buffer's capture
registers under their local clock gates, which the late-leaf step cannot move. On the
new outline (r3a) it reached 2.951 ns, and every clock target is met::

    clock root: sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8, port-register estimate 2.951 ns for a target of 2.975
    slow      2.907    2.517    0.390    3.079    2.529    2.664    2.766    2.767    419

===============================  ==================  ==================  ==================  ==================
figure                           t2                  t2b                 o2                  r3a, kept
===============================  ==================  ==================  ==================  ==================
die (um)                         3157.44 x 2104.96   3157.44 x 2104.96   3171.84 x 2114.56   3171.84 x 2114.56
root search                      one pad a round     with a second pad   one pad a round     with a second pad
port-register estimate (ns)      3.076               2.972               3.067               2.951
late leaves moved at route       375                 55                  860                 27
clk insertion / skew (ns)        3.127 / 0.643       3.184 / 0.689       3.004 / 0.438       2.907 / 0.390
port register mean (ns)          2.769               2.790               2.819               2.766
least root gate enable (ns)      1.027               0.873               0.835               0.872
utilization, final               53.52%              53.41%              53.06%              52.99%
===============================  ==================  ==================  ==================  ==================

r3a's layout is the one released as 3.0 (run record r14_release). Setup and hold were
read on it with the sign-off command's slack and electrical checks before the release
run: +0.257 ns and +0.049 ns. The old die's capture leaves were not mended, because
that die is no longer used, and no other change of the tree was tried.
