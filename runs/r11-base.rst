r11-base: the base of release 1.1 from synthesis
================================================

The RTL of commit 8e92dd0 (read skipping in the normal banks, the falloff table and the key store, and clock gates on
the pending set, the decimator and the plane units' line accumulators), with the pins from flow/pins.tsv and the aclk
pads chosen over the crossing registers. ``make final NUM_CORES=8`` in the working build folder.

First try: the pads at the tree stage
-------------------------------------

The tree stage stopped after padding (``aclk and clk mean insertion delays differ by over 0.1 ns``). Before padding
aclk led clk by 0.947 ns at slow and 0.482 ns at fast at the crossing registers. The pad search measured each cell
alone at the aclk root, where a strong buffer only sharpens the slew (``sg13g2_buf_16 adds slow -0.011``), so it
chained 20 more of them and left aclk 1.277 ns late. Each cell is now measured a second time ahead of another pad,
where it adds its own delay (``sg13g2_buf_16 adds slow 0.126 fast 0.057 ahead of another pad``), and a round of pads
that makes the match worse is taken out again (commit b0d9414). The tree stage then matched both revisions::

    after padding: aclk - clk slow +0.050 fast -0.057          (base)
    after padding: aclk - clk slow +0.048 fast -0.063          (highlight)

Second try: the pads stage's global route overflowed
----------------------------------------------------

The tree stage's report, before and after repair::

    aclk - clk at slow: +0.050 ns at the crossing registers, -0.075 ns over every register
    slow setup WNS -0.017 ns, TNS -0.021 ns, hold WNS 0.114 ns, hold TNS 0.000 ns
    fast setup WNS 1.837 ns, TNS 0.000 ns, hold WNS 0.050 ns, hold TNS 0.000 ns

The pads stage's global route of the trees then ended with congestion (GRT-0116) after 36 minutes::

    Metal2          259813        128535           49.47%             0 /  1 / 366
    Metal4          637188        112194           17.61%             0 /  1 / 3382
    Total          1934726        608381           31.45%             1 /  4 / 3751

Every overflowing gcell has a capacity of 0 and lies over the spine macros (y from 500 to 750 um): about 100 nets
were routed straight over the two spine rows, 38 gcells each, because the openings were full. Counted on the tree
stage's database by the rows' y range (pins on the macros left out), 569 signal and 39 clock nets cross the spine,
against 477 and 23 in release 1.0's base. The most added are the normal banks' new read data groups (81 nets of
``u_normal.capture``, placed beside their macros while their readers stand in the other band), the light plane's
numerators (52 against 39), the delay lines (29 against 2) and the key store's read data (24 against 2). The gated
clock nets of the decimator and the active set's frame gate account for most of the added clock crossings. The
highlight's placement of the same RTL, routability-driven and with Metal3 held back 35% and Metal5 not at all, took
485 signal and 40 clock crossings and routed the same stage with no overflow.

.. image:: r11-base/try1_cts_units.png

Fix: both revisions take the highlight's placement and layer adjustments (commit 5d85294). The base's third try
starts at global placement.

Not run: everything after the pads stage for this try.
