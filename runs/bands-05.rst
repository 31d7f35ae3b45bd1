bands-05: units held to their bands (failed)
============================================

Trial-03's flow (commit 934297a) with a placement script, not in main, that puts each unit's registers into a
placement region of the band that the plan gives it: the bus slave, settings, normal, lighting and shading units north,
the plane units, decimator, shadow unit and video delay south, and the per-parity read and row registers of the normal
and shadow units in the band of their banks. Combinational cells, which keep no unit name in the flat netlist, were
left free. Two runs were read; the run was stopped at the end of the session.

.. image:: bands-05/placement.png

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-03
     - bands-05, second run
   * - nets crossing the spine
     - 503
     - 1,255
   * - gap 2, nets and share of tracks
     - 209, 110%
     - 650, 342%
   * - north / south band density
     - 53.5% / 51.9%
     - 51.9% / 57.3%
   * - WNS after placement (ns)
     - +0.017
     - -0.059

Two causes, measured apart, raised the crossings. About half comes from scan stitching: ``flow/scan_stitch.tcl``
cuts the clk registers into stripes by height, so with registers held to their bands the stripe that straddles the
spine zigzags across it, and so does the aclk chain, since the pending settings now sit in both bands. That added 649
to 692 scan links across the spine, against 7 in trial-03. Stitching run 2's placement per band, by a scratch script
not in main, brought the crossings to 637 and the global-route overflow from 28,110 to 375. The rest is the settings
bus: about 290 nets at gap 2, under the pin corridor, carry the write and read-back paths between the bus slave and the
576 plane-coefficient registers that the plan puts south. The plan's count of about 250 crossings has no read-back
path, and placing pending or active settings on the other side costs 576 to 623 crossings instead.

OpenROAD cannot hold registers alone and let logic follow: both placers keep every ungrouped cell out of a region,
whatever its type, so the script placed each band's registers in a pass of their own and fixed them before the rest
was placed. Unconstrained placement found a partition with fewer functional crossings (486 against about 630).
Band assignment stays open, and needs per-band scan stitching and a decision on the settings path to the plane units.
