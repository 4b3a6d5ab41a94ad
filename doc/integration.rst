Integration notes
=================

``xse_top`` is delivered as a hardened block with its GDS, an abstract LEF, Liberty
views at the slow, typical and fast corners, the routed netlist, SPEF for each corner
and an SDC for each mode. This document gives what chip integration needs beyond the
interface specification.

Outline and pins
----------------

The block is a 3:2 rectangle, wider than tall, with its core inset by 10 um. Pins sit
on Metal2 (north and south edges) and Metal3 (east and west edges).

=======  =====================================================================
edge     pins
=======  =====================================================================
west     ``vid_*``
east     ``bs_*``
north    ``rin_*`` and ``rout_*``, above the reference buffer column
south    ``clk`` and ``rst_n`` in the middle, ``ring_*`` and ``tap_*`` west of
         them, ``scan_*`` east of them
=======  =====================================================================

Signals use Metal1 to Metal5 only. TopMetal1 and TopMetal2 belong to the power grid,
and the chip may route over the block on TopMetal2 only between the block's own
straps.

Power
-----

The block has one supply, ``VDD`` at 1.2 V, and ground ``VSS``. Its only supply pins
are three TopMetal2 straps per net, running north to south at one sixth, one half and
five sixths of the block's width, where the chip's TopMetal2 straps are expected to
cross the block. The chip's straps must overlap them over the block's full height;
the static drop budget of the block assumes supply entering only where those straps
meet the north and south edges (six points a net). The macros are supplied through
Metal5 straps over them, joined to TopMetal1.

Clocks
------

``clk`` (120 MHz), ``ring_clk`` (25 MHz) and ``tap_tck`` (10 MHz) are asynchronous to
each other. The block's clock tree is built to the insertion cap that the chip sets
for its neighbours: the mean arrival of ``clk`` at the registers on port paths is
2.7 to 3.0 ns at the slow corner, so the neighbours balance their trees to the same
figure and the port budgets hold as stated. The ring and test data register ports
are timed at their own clock pins.

During scan shift every clock runs at 20 MHz with ``scan_en`` and ``scan_mode`` high.

Configuration ring
------------------

``ring_sdi`` and ``ring_sdo`` join the chip's configuration daisy chain. The ring's
host shifts the 112-bit configuration with bit 0 first, pulses ``ring_upd`` for one
``ring_clk`` cycle right after the 112th shift, and reads the status that the update
loaded by shifting 112 more bits. A second update may follow once the first transfer
has ended, about 8 ring cycles later.

BIST test data register
-----------------------

The chip's IEEE 1149.1 TAP owns the instruction register and the controller. It
decodes a BIST instruction of its own choosing and, while that instruction is
current, drives ``tap_sel`` together with its Capture-DR, Shift-DR and Update-DR
states on ``tap_capture``, ``tap_shift`` and ``tap_update``, with ``tap_tdi`` from
its TDI. ``tap_tdo`` goes into the TAP's TDO multiplexer, which retimes it on the
falling edge of TCK. The register is 24 bits long, so the chip's BSDL gives it a
length of 24.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, balanced within 10%.
Chain 0 crosses from the test data register's and the ring's registers into the core
through lockup latches. ``scan_mode`` bypasses the reset synchronizers and holds
every macro select low; ``scan_en`` selects shift and opens every clock gate.

Reference streams
-----------------

The frame-buffer DMA must keep one stream packet per precinct on both reference
streams and mark precinct 0 with ``tuser``. After a core reset, a BIST run or a
change of width or height the block discards reference words until ``rin_tuser``,
so the DMA may restart its read pointer at any frame start.
