trial-03: outline for 50% utilization
=====================================

Commit 48a7eef, outline 2,560 x 1,292 um (aspect 1.98), NORMAL_BITS = 9, 4 threads. Stages: synthesis, floorplan,
scan replacement, power grid, global placement, scan stitching, repair, detailed placement, global route.

.. image:: trial-03/placement.png

The outline was derived from trial-02: 1.05 mm2 of cells at 50% needs 2.1 mm2 outside the macros' 1.085 mm2, so about
3.2 mm2 of core at an aspect near 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-02
     - trial-03
   * - placed cells
     - 72,517
     - 73,413
   * - standard-cell area (um2)
     - 1,048,527
     - 1,057,171
   * - utilization
     - 71.2%
     - 49.4%
   * - north / south band density
     - 74.4% / 76.0%
     - 53.5% / 51.9%
   * - nets crossing the spine
     - 769
     - 503
   * - global-route overflow
     - 11,066
     - 0
   * - WNS after placement, clk (ns)
     - -0.009
     - +0.017
   * - worst slack from SRAM outputs (ns)
     - 0.580
     - 0.540

From the floorplan report::

    nets crossing the spine: 503, 404 of them counted at the nearest opening
      west end     10.1 to   157.0 um:   73 nets,  698 Metal2 and Metal4 tracks (10%)
      gap 1       941.4 to   981.6 um:  143 nets,  190 Metal2 and Metal4 tracks (75%)
      gap 2      1766.1 to  1806.2 um:  209 nets,  190 Metal2 and Metal4 tracks (110%)
      east end   2402.7 to  2549.8 um:   87 nets,  700 Metal2 and Metal4 tracks (12%)
    nets through the pin corridor 1745.9 to 1825.9 um: 110, 380 Metal2 and Metal4 tracks (29%)

The global route converged with no overflow (Metal2 37%, Metal3 50%, Metal4 8%, Metal5 24%), although gap 2
is counted at 110% of its tracks: part of those nets take the spine ends instead. The plan's ceiling of half the
tracks in each opening is not met at gaps 1 and 2.

Timing with global-route parasitics is far worse than after placement: the stage reported WNS -3.84 ns and TNS
-195.5 ns, and the worst clk path (``u_shadow.wait_lane[16]`` to ``u_shadow.step[16]``, -1.26 ns) shows slews of 1.5
ns on long nets that repair had sized for placement wire estimates. The worst aclk paths run from the normal unit's
read-data hold register to ``s_axi_rdata`` across the spine, -1.51 ns with the 0.3 ns inter-clock uncertainty. Repair
after global route belongs to the routing stage, which is not built yet; the placement figures above are the trial's
result.

SRAM output paths (DR-3): every path from an SRAM output has at least 0.54 ns after placement, with nothing but the
register beside the macro in the cycle.

Flip-flops per unit, from the synthesized netlist (register names keep their unit; combinational cells do not, so
cell counts per unit come from each unit's own synthesis during design):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Cells, own synthesis
     - Plan (flip-flops, cells)
   * - two plane units
     - 1,748
     - 18,800
     - 1,400, 7,000
   * - normal unit
     - 952
     - 10,550
     - 1,300, 7,500
   * - lighting unit
     - 223
     - 5,293
     - 320, 2,500
   * - shader
     - 394
     - 3,543
     - 350, 3,000
   * - shadow unit and key store
     - 974
     - 6,400
     - 1,000, 3,000
   * - decimator
     - 212
     - 1,381
     - 170, 600
   * - video, key and marker delay lines
     - 1,282
     - 1,282
     - 1,300, 1,400
   * - bus slave, pending and active settings
     - 1,575
     - 5,732
     - 1,600, 4,000
   * - reset synchronizers and ports
     - 133
     - 
     - 
   * - total
     - 7,493
     - 
     - 7,400, 34,000

Flip-flops are on plan (DR-12: the multiplies register carry-save pairs). Cells are not (DR-11): synthesis leaves
58,796 logic cells after its buffers are removed, and placement adds about 7,500 tie cells, one for the reset pin of every
flip-flop that has no reset, since every IHP flip-flop has one, and about 7,000 repair buffers.

Not run: clock tree, routing, hold repair, anything after global route.
