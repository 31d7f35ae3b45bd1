trial-02: NORMAL_BITS 9 in the trial outline
============================================

RTL of commit 80faf6d (NORMAL_BITS = 9, the decimator's first-line flag registered), flow scripts as committed in
48a7eef but with the trial outline of 2,330 x 1,130 um, 4 threads.

.. image:: trial-02/placement.png

Setup after detailed placement closed to -0.009 ns on one endpoint (``u_shadow.wait_lane[16]`` to
``u_shadow.step[7]``); every other path met. Placement held 72,517 cells, 1,048,527 um2, which is 71.2% of the core
outside the macros, with the north band at 74.4% and the south band at 76.0%.

A global route at a layer adjustment of 0.3 did not converge::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          345746        179054           51.79%             1 /  3 / 1804
    Metal3          337999        216625           64.09%             2 /  1 / 396
    Metal4          354675         59008           16.64%             1 /  4 / 8842
    Metal5          334735        103478           30.91%             1 /  1 / 24
    Total          1373155        558165           40.65%             5 /  9 / 11066
    [ERROR GRT-0116] Global routing finished with congestion.

Metal4 shows 8,842 overflowing edges at 16.6% usage, so the overflow is local. The congestion report puts it over the
spine macros (y from 450 to 650 um), where Metal1 to Metal4 have no capacity: nets that cross the spine found no room
in the openings. The floorplan report counted 769 crossing nets against the plan's 250, with the 40 um gaps at 125%
and 143% of their Metal2 and Metal4 tracks and the 32 um spine ends at 64% and 113%.

Two causes act together. The cell area is 1.05 mm2 against the plan's 0.7 to 0.8 mm2, so the trial outline leaves the
spine ends narrow, and the units are not held to the bands that the plan gives them, so the placer splits units such
as the shadow plane across the spine. The next run takes the outline that holds this placement at the plan's 50%,
which also widens both spine ends; holding units to bands is left open.
