repair-05: both revisions built again from synthesis; the base's clk leaves and global-route estimates
=======================================================================================================

The RTL of commit 47d422e, as in repair-01 to repair-04, in empty build folders: the machine had been replaced and no
earlier result was left. Two checkouts ran side by side, each ``make`` at eight threads:

- a clean clone of commit 282fa76 (the flow of repair-04) built the highlight to its final database
  (``make highlight-final NUM_CORES=8``, from 02:59 UTC) and the base to its pads stage;
- the main checkout built the base from synthesis to the ECO stage with sg13g2_buf_2 leaves (the flow of commit
  3c0304b; the stages to global route ran on commit 570e643, whose scripts for them are the same), then from the tree
  stage again with sg13g2_buf_4 leaves (commit 2199fdb, ``make final NUM_CORES=8``).

Highlight: repair-04's layout again
-----------------------------------

Every stage repeated repair-02's and repair-04's figures: the global-route stage ended at -0.544 ns of setup at slow,
the ECO's first round took out 1,052 of 1,829 hold cells and changed 1,159 instances and 982 nets, its four rounds
ended at +0.032 ns, and the final stage gave::

    slow setup WNS 0.032 ns, TNS 0.000 ns, hold WNS 0.073 ns, hold TNS 0.000 ns
    fast setup WNS 2.272 ns, TNS 0.000 ns, hold WNS 0.051 ns, hold TNS 0.000 ns
    slew, capacitance and fanout violations: none
    instances: 175581, of which fill 101842
    clk slow insertion mean 3.985 ns, spread 0.907; aclk - clk at slow: -0.030 ns at the crossing registers

and the GDS check passed. The flow of the main checkout gives the highlight the same settings at every stage
(mk/highlight.mk: no leaf cell of its own, heavy drivers in the first ECO round only, no late port register moved,
and the fitted layer capacitances it already had), so its stages run the same commands on the same inputs; that
claim rests on reading the scripts, and the highlight was not built again with the new flow in this run.

HIGHLIGHT_SIGNOFF

Base with sg13g2_buf_2 leaves
-----------------------------

The base of repair-04 ended with its north band at 56.1% (at most 55%), 1,026 of the clk tree's sg13g2_buf_8 standing
in it. Commit 570e643 gave the tree builder a leaf cell of its own (CTS_SINK_BUFFER, ``-sink_clustering_buffer``),
the base the fitted layer capacitances that the highlight already had, and the ECO's rounds on its own routes the
heavy-driver buffering of the first round (HEAVY_NET_EVERY_ROUND); commit 3c0304b added the late port registers'
move (CLOCK_PORT_LATE_MOVE). Tree stages on the base's placement (the first row the clone's own stage, the others
trials in a scratch folder; the north band's standard-cell area and the clock pins' slew on placement estimates):

.. list-table::
   :header-rows: 1

   * - Leaves
     - clk spread at slow
     - hold cells after the stage
     - north band, um2
     - clock pins over 0.15 / 0.19 ns at slow
   * - sg13g2_buf_8 (as before)
     - 0.585
     - 871
     - 550,806
     - 38 / 26
   * - sg13g2_buf_4
     - 0.548
     - 907
     - 546,528
     - 35 / 26
   * - sg13g2_buf_2
     - 0.580
     - 768
     - 541,602
     - 309 / 26
   * - sg13g2_buf_4, and above the leaves (``-tree_buf``)
     - 0.799
     - 1,125
     - 546,804
     - 89 / 46

The base first went on with sg13g2_buf_2. Its global-route stage took 41 minutes (139 in repair-01) and left -2.015
ns of setup at slow with the clk spread at 2.375 ns on the global routes, and the north band at 564,917 um2 (1,191
hold cells there). The detailed route took 22 minutes with 0 violations. The ECO's first round read::

    routed, before the ECO:  slow setup WNS -2.117 ns, TNS -47.894 ns, hold WNS -0.394 ns; fast hold WNS -0.072 ns
    hold recovery: 875 of 1705 hold cells taken out (14337 um2); 1018 had 0.15 ns to spare

and then stopped, as it should, on its bound of 32 early port registers: 117 port registers stood 0.58 to 0.709 ns
ahead of the clk mean at slow (the output registers vout_*, u_markers_24 and u_markers_35, the lighting unit's table
reads). Timed on that database's extracted routes, the 5,364 clock pins under sg13g2_buf_2 leaves arrived between
3.153 and 4.436 ns at slow (median 4.217), the 1,439 under sg13g2_buf_8 (the gated branches' own trees, the SRAM
copies and the output side) between 3.019 and 5.296 ns (median 4.340): the slower leaves moved the mean later and
left the strong-leaf registers early. Commit 2199fdb gave the base sg13g2_buf_4 leaves.

Probes on the same routed database (scratch, not in the flow): hold cells kept after the recovery changed to a
smaller cell where their path kept HOLD_ECO_MARGIN + HOLD_RECOVER_GUARD at both corners saved 1,290 um2 (232 cells);
``repair_timing -recover_power 100`` on the global-route database saved 3,300 um2 of the north band and took setup
TNS from -8.6 to -348 ns on placement estimates. Neither went into the flow.

Base with sg13g2_buf_4 leaves
-----------------------------

BASE_BUF4
