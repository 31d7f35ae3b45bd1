trial-01: first synthesis and placement
=======================================

Commit 20c646c, NORMAL_BITS = 10, trial outline 2,330 x 1,130 um, 4 threads. The flow ran synthesis (ORFS, ABC area
script), floorplan, scan replacement, power grid, global placement, scan stitching, repair and detailed placement.

Synthesis mapped 117,828 cells, of which 58,400 were ABC's buffers that the floorplan stage removes, and 7,545
flip-flops. Placement held 74,301 cells, 1,068,041 um2, 72.5% of the core outside the macros.

Setup missed by 0.589 ns on four endpoints, all in the decimator::

    Startpoint: u_decimate.y[0]$_SDFFE_PN0P_
    Endpoint: u_decimate.total[15]$_DFFE_PP_
    ...
      -0.59   slack (VIOLATED)

The line counter's bit 0 fanned out through a 4-bit compare ("first line of the block row") into the select of the
17-bit total, in front of its adder. The flag is now a register updated with the line count (commit 3f59d09). The next
worst path had +0.05 ns.

The cell count was 2.5 times the plan's 30,000, so NORMAL_BITS was set to 9, the smallest value the requirements
accept (commit 80faf6d). Per unit, the synthesis of each unit alone gave 1,600 cells for each normal bit across the
normal and lighting units.

Not run: global route, clock tree, anything after placement.
