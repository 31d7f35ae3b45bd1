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

Third try: routability-driven placement
---------------------------------------

Same RTL (8e92dd0) with commit 5d85294, started at 02:50 UTC. The tree stage padded aclk to ``slow +0.038 fast
-0.031`` ns at the crossing registers. 494 signal and 37 clock nets now cross the spine, and the pads stage's global
route ended with no overflow::

    Metal2          259813        135279           52.07%             0 /  0 /  0
    Metal4          637188        103780           16.29%             0 /  0 /  0
    Total          2100415        614784           29.27%             0 /  0 /  0

The global-route stage repaired to::

    slow setup WNS -0.463 ns, TNS -22.902 ns, hold WNS 0.007 ns, hold TNS 0.000 ns
    fast setup WNS 2.059 ns, TNS 0.000 ns, hold WNS -0.245 ns, hold TNS -0.485 ns
    aclk - clk at slow: +0.100 ns at the crossing registers, +0.044 ns over every register
    aclk - clk at fast: +0.076 ns at the crossing registers, -0.094 ns over every register

.. image:: r11-base/groute_units.png

The global-route database keeps release 1.0's pins and outline. ``signoff run`` of a copy of signoff/lsg.toml with
``[files]`` odb at this database and a ``[frozen]`` table started at release 1.0's base final database
(/var/cache/lsg-clean06/lsg/6_final.odb, keep ports, pins, pin_order and outline), ``--only frozen``::

    PASS  frozen       4 of 4 items passed, 144 s

``scripts/check_pins.tcl`` gave ``PINS PASS: 228 signal ports, 228 shapes as flow/pins.tsv`` on it. The frozen check
is to be run once more on the final database of release 1.1.

Detailed route ended after about 65 minutes with ``Number of violations = 0``, and the antenna check after it found one
net (``ANT-0002 Found 1 net violations``), whose repair round was running when the session ended.

Not run in this session: the end of the route stage, the ECO, the final database, the power of the base and every
sign-off check.
