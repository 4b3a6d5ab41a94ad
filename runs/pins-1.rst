pins-1: pins held at release 3.1's positions
============================================

The mended reference input changes about 80 synthesized cells (42,715 against 42,616),
but the pin step places the pins anew within their edge regions on every run, following
the new placement. The first layout of release 3.2's sources (commit ``3366151``) kept
every pin on its edge and in its region, but 211 of the 280 signal pins took other
positions than in release 3.1's abstract: the positions are the same set, dealt out to
other bits. A chip top routed to release 3.1 would have to route to the block again.

Three layouts held the pins instead, each pin placed where release 3.1's abstract has
it (a ``place_pin`` for each, written from that abstract), with the rest of the flow
unchanged. The clock report is at the slow corner on the extracted views:

====  ==========================================  =========  =====  =========  =========
run   change                                      insertion  skew   port mean  setup/hold
====  ==========================================  =========  =====  =========  =========
d1    pins by region (release 3.1's pin step)     2.925      0.394  2.806      +0.285 / +0.060
d2    pins held                                   3.016      0.441  2.811      +0.277 / +0.060
d3    d2, tail step makes a buf_8 a buf_16        2.973      0.413  2.770      not run
d4    d3 only where the net spans over 500 um     2.959      0.386  2.781      not run
====  ==========================================  =========  =====  =========  =========

In d2 the latest registers, ``u_dquant.term_values``, sit behind the synthesized clock
gate ``clockgate$_426``, which stood 1,149 um from the buf_8 leaf that drives it (0.164
pF, 0.349 ns). The tail step found no weak buffer in that chain, and no single-load
buffer to take out, so it left it. Making the widest buf_8 of such a chain a buf_16
helped that chain, but in d3 it fired on 73 chains, in the route step too, and moved the
whole tree. Limited to nets over 500 um (d4, 17 buffers) it left the insertion 9 ps over
its 2.95 ns target: the latest registers were then ``u_vdwt.dq``, behind a clock gate
under a buf_16 leaf, which a buf_2 and a buf_4 with one load each feed. The tail step's
chain stops at the first buf_16, so it never sees those two.

Release 3.2 keeps release 3.1's pin step (d1), which meets every clock target, and
lists the moved pins as open. Holding the pins needs a tail step that also reaches a
weak taper above a buf_16 leaf, with the early floor kept. The scripts of d2 to d4 were
not kept in the tree.
