outline-1: floorplan of the 3180 x 2120 um die
=============================================

The outline grew from 3120 x 2080 um to 3180 x 2120 um, so that the frozen design
fills 53% of the core at the end of the flow. The macro columns were laid out again
from the data flow and from the congestion of release run r05, whose global route
left 782 edges short of tracks after repair. Binned by 200 um, r05's overflow was
worst in three places:

=============================================  ========  =================================
place                                          overflow  nets
=============================================  ========  =================================
corridor between the line and coefficient      1780 V    line buffer read data, quantizer
columns (x 1000 to 1200 um, y 400 to 600 um)             writes into the coefficient buffer
back gap of the reference column at y = 550    1240 H    RB capture registers, read
um (x 2200 to 2400 um)                                   multiplexers
east strip, 55 um wide (x 3000 to 3200 um)     203 V     reference column, east side
=============================================  ========  =================================

Only Metal5 crosses a macro, and it runs east to west, so the vertical wiring of each
column goes round it. The corridor was widened from 146 to 196 um, the east strip from
55 to 81 um, and the reference column's back gaps from 50 to 80 um. Two placements of
the signed-off netlist (RTL dc53f68) were taken through the tree and global routing
and compared:

=====  ====================================================  ===========  ==========
run    floorplan                                             edges short  setup, GR
=====  ====================================================  ===========  ==========
fp-a   histogram macros in the reference column              135          +0.13 ns
fp-b   histogram macros on top of the coefficient column,    444          +0.06 ns
       five reference macros alone with 120 um gaps
=====  ====================================================  ===========  ==========

Moving the histogram macros next to the rate controller looked shorter for the
histogram updates, but it pushed the rate controller west and spread the quantizer
along the whole corridor (the picture coloured by unit shows it), and the corridor
overflowed again. fp-a was kept. Its worst band was still the reference column's first
back gap (1221 tracks over, between RB1 and RB2), so that gap became 120 um and the two
above it 60 um (fp-c).

fp-c, on the same netlist, went to the final layout in one pass: the router ended
without a violation, and the flow's own clock report read insertion 2.917 ns, skew
0.336 ns and a port-register mean of 2.743 ns, under the 2.75 ns design target.
fp-c was not taken to sign-off.
