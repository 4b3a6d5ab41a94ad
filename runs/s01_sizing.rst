Cell count and the search width
===============================

The first synthesis of the full design at NUM_SETTINGS = 8 gave 38,900 cells. The
integrated RTL of commit 16591ab gives the figures below (slow corner, the project's
synthesis script, registers kept by name).

=============  =======  =========  ===============  ====================
NUM_SETTINGS   cells    registers  area with        search passes,
                                   macros (mm2)     decision (cycles)
=============  =======  =========  ===============  ====================
6              40,190   11,513     3.154            3, about 540
8              40,615   11,567     3.160            2, 298 measured
16             42,379   11,783     3.187            1, about 270
=============  =======  =========  ===============  ====================

A setting unit costs about 220 cells, so the search width moves the count by 1% per
two settings, far less than the plan's 600 cells a setting assumed. The count is set
by the datapath and its registers: the quantizer with its 16-deep group queue, the
coder's two passes with their queues and descriptor copies, the transform's ten
lifting levels, and a descriptor with the frame's configuration at every stage. No
search width in the accepted range comes near 32,000 cells, and the placed design
holds 51,700 instances with the port buffers and repair buffers (placement of 16591ab).

NUM_SETTINGS stays at 8: it is the smallest width that decides in two passes, and
three passes (6 or 7) would leave 60 cycles of the 600-cycle decision budget and
about 15 cycles of the write-back budget for pipeline latency, to save 1% of the
cells. The count remains within the locked limit of 64,000 and the synthesized
netlist within 1.5 times the planned 32,000 that sign-off's size check allows.
