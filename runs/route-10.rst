route-10: ECO rules for the SRAM clocks, weak buffers and split nets, on route-09's routed database
===================================================================================================

Two runs of the ECO stage on the routed database of route-09 (run g10: the clock trees of route-07, routed by the
flow of commit b531be1), each followed by the final stage, at 8 threads beside other runs. No sign-off was run on
either: their figures are the flow's own timer on the final stage's extraction, which gave sign-off's slack to the
picosecond on route-08's layout. Neither database is the block's result; route-11 is. The picture is the first run's
final layout.

.. image:: route-10/layout.png

First run: commit 110becd
-------------------------

Three rules were added to the ECO stage of route-09:

- an SRAM whose read path misses by more than 0.1 ns takes its clock buffer's input from the clk net that brings its
  clock pin nearest to the time that shares the read's slack and the inputs' slack evenly (route-09: 344 of 367
  missing endpoints were key store reads whose SRAM clock came up to 1.1 ns after the gated capture registers);
- on a failing path, a weak buffer (sg13g2_buf_1, _2 or _4) driving 0.08 pF or more is replaced by sg13g2_buf_8,
  since repair had stopped on the SRAM reads and left the core reset's chains of sg13g2_buf_1;
- a split long net gets a strong buffer beside its small logic driver as well.

The stage's own lines::

    heavy nets, round 0: 63 buffered, slow setup WNS -0.708 ns
    u_keystore.frame0_bank0.macro: clock from clknet_3_2_0_clk_regs, 0.673 ns earlier wanted (error 0.107); now read slack 0.728 ns, inputs 0.435 ns
    u_keystore.frame0_bank3.macro: clock from clknet_7_22_0_clk_regs, 0.508 ns earlier wanted (error 0.067); now read slack -0.065 ns, inputs 0.127 ns
    u_keystore.frame1_bank3.macro: clock from clknet_6_14_0_clk_regs, 0.638 ns earlier wanted (error 0.020); now read slack -0.022 ns, inputs 0.046 ns
    SRAM clocks: 7 taken from earlier nets
    after repair, on the routed parasitics of unchanged nets
    slow setup WNS -0.170 ns, TNS -14.561 ns, hold WNS 0.186 ns, hold TNS 0.000 ns
    fast setup WNS 2.298 ns, TNS 0.000 ns, hold WNS 0.050 ns, hold TNS 0.000 ns

against -0.708 ns and TNS -105.4 ns at the same point in route-09. The detailed route from the new guides converged
(22,688, 10,293 and 9,466 violations in its first passes, 0 at the end, two antenna rounds; 82 minutes). The final
stage's extraction::

    slow setup WNS -0.598 ns, TNS -26.907 ns, hold WNS -0.213 ns, hold TNS -3.353 ns
    fast setup WNS  2.275 ns, hold WNS -0.225 ns, hold TNS -6.109 ns
    clk   slow  insertion mean 3.066 ns, min 2.519, max 3.525, spread 1.006
    aclk - clk at slow: +0.323 ns, at fast: +0.128 ns
    max fanout: split_drive30140/X 10 (limit 8), place20141/X 9

Setup TNS fell from -115.9 to -26.9 ns; 128 of the 218 setup misses are still key store reads, 9 the core reset and
81 others (worst ``u_normal.normal[10]`` at -0.598 ns). Two faults showed:

- the clock tree moved after every choice had been made. All nets, clock nets too, are routed again in the ECO, and
  a clk trunk across the spine (input of ``clkbuf_2_2_1_clk_regs``: 2.418 ns before, 1.747 ns after) took a way
  0.67 ns shorter: the east half of the tree came 0.67 ns earlier, clk's mean fell from 3.330 to 3.066 ns, aclk - clk
  went from +0.04 to +0.32 ns (the plan allows 0.1 ns) and hold failed on 46 endpoints at slow and 90 at fast,
  102 of them scan inputs and 17 output ports at fast;
- the strong driver of a split net went in after the split, and since insert_buffer leaves the loads on the named
  net it drove all the loads from beside the driver, with the split buffer driving it from midway (fanout 10).

Second run: commit 3b7193d
--------------------------

The split net's strong driver now goes in first, and clock nets that the ECO leaves alone (and that reach no SRAM pin,
whose off-grid stubs the router cannot read back: DRT-1010 at ``sram_clock26736`` in an attempt of commit e60d7c5)
kept their wires, 1,673 of them. The detailed router's first three passes then left 46,402, 36,333 and 34,880
violations (Metal2 spacing 11,846 and minimum area 7,643, shorts on Metal2 to Metal5), against 22,688, 10,293 and
9,466 with every wire gone. The run did not converge and was stopped; commit b420d86 routes the clock nets again with
the rest, and the final stage measures the clocks afresh. Keeping the tree's routes through an ECO remains open.
