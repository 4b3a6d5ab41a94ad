Global-route congestion of the first floorplan
==============================================

The first routed passes overflowed in global routing (26,114 gcell overflows in
layout-1, 1,913 after repair in layout-2) and left 3,900 router violations. The
congestion report placed the overflow in three places: the 55 um corridor between the
line buffer and coefficient buffer columns at the height of CB2 (up to 179% of the
tracks near x = 1166 um, y = 691 um), the channel between the coefficient and
reference columns, and a horizontal band at y = 500 um across the reference column.
The nets there were the coefficient buffer's capture registers, the line buffer's
read data and the reference buffer's capture registers and read multiplexers. Metal2
and Metal3 had lost 67% and 52% of their tracks to the router's layer adjustments,
and Metal5, the only signal layer over a macro column, a third to the macro straps.

Each change below was judged by a global route of the placed database alone (no tree),
with the congestion report binned by 150 um.

=====  ==============================================  ==================  =========
step   change                                          adjustments         overflow
=====  ==============================================  ==================  =========
a      first floorplan, density 0.60                   0.65 / 0.5 / 0.15   26,114
b      corridor 145 um, Metal5 macro straps 10%         0.65 / 0.5 / 0.15   5,937 regions
c      placement density 0.45                          0.65 / 0.5 / 0.15   2,169 regions
d      as c                                            0.4 / 0.3 / 0.15    1,220
e      as c                                            0.25 / 0.2 / 0.1    492
f      gaps between macro pairs 50 um                  0.25 / 0.2 / 0.1    961
g      bitstream pins above the reference column       0.25 / 0.2 / 0.1    635
=====  ==============================================  ==================  =========

(Steps b and c count congestion regions of the report; the others count the total
overflow of the router's table.) Step f placed differently and moved the worst band
onto the reference column; step g took the bitstream's wires off that band. A trial
with 80 um between pairs (not kept) routed to 440 but stretched the coder's band
truncation path to -2.80 ns at placement, because the coder was spread over the
taller channel.

Still open: 635 overflows, 359 of them on Metal3 across the reference column at
y = 500 um, where the reference buffer's read multiplexer sits between its macro
pairs. Placed setup after step g is +0.31 ns.
