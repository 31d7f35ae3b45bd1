Integration notes
=================

The block is placed twice on the switcher chip, once for each DVE channel. Each copy needs the two clocks, the two
resets, one supply pair and the three interfaces of :doc:`interface`. Nothing else is shared between copies.

Clocks
------

``aclk`` must be ``clk`` divided by two, with its rising edges within 100 ps of every other rising edge of ``clk``
measured at the block's two pins, at every corner. The block times every path between the two clocks as synchronous
with those 100 ps added to the setup and hold uncertainty, and has no synchronizer between them, so a larger skew at
the pins can break hold on the paths between the domains in silicon even though block sign-off passes. Inside the
block the ``aclk`` tree is padded to the ``clk`` tree's mean insertion delay, so the chip needs no compensation of its
own beyond matching the two pins.

Both clocks must run whenever a reset is applied, because the resets are synchronous to their clocks.

Resets
------

``rst_n`` and ``aresetn`` may be driven from any source; each passes a two-stage synchronizer inside the block. Their
minimum lengths are in :doc:`interface` (Resets). Either reset may be applied alone at any time.

Video
-----

The warp engine must leave at least 36 ``clk`` cycles with ``vin_valid`` low between a frame's last pixel and the next
frame's first pixel. Every 1080p raster does. The block does not check this rule. A frame that breaks it can start with
the previous frame's settings in the units that the old pixels still occupy.

The mesh and the falloff table are read for every valid pixel. A bus access to them waits for an idle cycle in the
stream, and waits indefinitely on a stream with no idle cycle, so software must load them in vertical blanking, or
at least keep the stream gapped while it loads them.

Register bus
------------

The slave serves one access at a time and never returns a response without an accepted access. It raises no
interrupt. Software commits a new settings set by writing CONTROL.COMMIT after the pending registers and before the
frame that is to use them; the bit reads 1 until the copy has happened.

Power and layout
----------------

The supply pins are on TopMetal1. TopMetal2 is left to the chip and carries no shape of the block. Signals use Metal1
to Metal5. The pins lie on four edges: video in on the west edge, video out and the scan outputs on the east edge,
and the register bus, clocks and resets in a corridor on the north edge. The static IR-drop limit is 3% per rail
for the block and the chip's grid together, and the block's share is given with its sign-off record.
