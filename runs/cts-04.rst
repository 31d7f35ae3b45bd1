cts-04: clock trees and the first global route after them
==========================================================

Flow of commit abdac5f on the trial-03 placement (commit 48a7eef, 2,560 x 1,292 um), 4 threads. Stages: clock trees
with the aclk root padding, repair after the tree, global route. The route stage stopped on overflow, so detailed
routing, antenna repair on routed wires, fill and the GDS did not run.

.. image:: cts-04/layout.png

Clock trees (344 s). Leaves are clustered at 8, the SRAM clock pins hang on the register tree, and the aclk root has a
chain of 12 sg13g2_buf_16 and one sg13g2_buf_8, chosen from measured cell delays, because delay cells slow down 2.3 to
2.7 times from the fast to the slow corner where the clk tree slows down about 2 times::

    clk   slow  insertion mean 2.609 ns, min 2.348, max 2.814, spread 0.466
    clk   fast  insertion mean 1.288 ns, min 1.175, max 1.473, spread 0.298
    aclk  slow  insertion mean 2.681 ns, min 2.533, max 2.722, spread 0.188
    aclk  fast  insertion mean 1.218 ns, min 1.155, max 1.250, spread 0.095
    aclk - clk at slow: +0.072 ns
    aclk - clk at fast: -0.070 ns
    SRAM clock pins at slow: 14, from -0.100 to +0.137 ns of the clk mean

The mean insertion delays match within the plan's 100 ps at both corners (DR-4). The typical corner was not measured.

.. list-table::
   :header-rows: 1

   * - Timing
     - slow setup WNS / TNS (ns)
     - slow hold (ns)
     - fast setup (ns)
     - fast hold (ns)
   * - after the tree, before repair
     - -0.395 / -2.839
     - -2.478
     - +1.736
     - -1.285
   * - after repair, hold margin 0.05 ns
     - -0.008 / -0.008
     - +0.179
     - +1.818
     - +0.049

The tree and repair took the design from 73,427 to 76,440 cells (1,635 tree buffers, 988 hold buffers, 339 dummy
loads, 13 aclk pads and the rest). One fault of the placement repair was found and mended in the tree stage: the
``scan_mode`` buffer drove 15 clock-gate pins, over the fanout limit of 8, with 3.7 ns slews, because repair skips a net
under case analysis.

Global route (562 s) ended with 14 overflowing edges (Metal2 2, Metal3 8, Metal4 2, Metal5 2)::

    [WARNING GRT-0704] Try reduce the layer adjustment from 30.000002% to 25%
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lies in one corner at the east end of the north band, a 237 by 138 um area between the falloff table
and normal bank 1, which holds 1,240 cells at 55% (mostly ``u_light``, ``u_shade`` and the buffers of the 33 lit video
pins on that edge). 179 nets cross x = 2,334 um there, one track over capacity in each overflowing edge, and the
vertical overflows are pin access into the two macros' pin rows. Trial-03 routed the same placement without the tree
with no overflow, so the tree's buffers and non-default rules on 76 clock nets tip it over. The fix is to be found in
that corner's floorplan (table position, keep-out, density) rather than in router settings; it was not tried in this
run.

Not run: detailed route, antenna repair on routed wires, fill, GDS, any sign-off check on a routed database.
