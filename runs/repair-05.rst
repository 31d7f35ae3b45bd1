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

Sign-off of that final database in the clone (``signoff run signoff/lsg_highlight.toml -j 5 -D build=build``, 42
minutes, DRC 2,478 s) passed 29 checks with repair-04's figures::

    figures: cell_area_um2=1.1421e+06 wire_length_um=3.9828e+06 power_mw=77.83 setup_slack_ns=0.03251
             hold_slack_ns=0.050621 timed_endpoints=34676
    ERROR frozen  frozen.start: there is no file build/lsg/6_final.odb
    N/A   lock    there is no ../shared/lock, so nothing was compared
    SIGNOFF FAIL lsg_highlight (not signed off): 29 passed; failed: frozen

The frozen check had no base database to read, since the clone built the base only to its pads stage and the base of
this run had not reached its final stage; it was not run against any other database. The lock was not compared,
since the clone stands outside the project's folder; it was compared at repair-04 on the same sign-off files. Every
own check and bad case of the sign-off target passed in the clone (``make highlight-<check>`` for each, and the GDS
check; own checks status 0)::

    utilization: 50.9% (73725 cells, 1142130 of 2242308 um2), at most 52%
    north_band density: 54.8%, at most 55%
    south_band density: 53.2%, at most 55%
    spine gap 1 52.6%, gap 2 53.6% of Metal2 and Metal4 tracks (bar 55%)
    aclk - clk -0.030, +0.013, +0.031 ns at slow, typical and fast at the 1,974 crossing registers (at most 0.100)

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

With commit 2199fdb make ran the base again from the tree stage (``make final NUM_CORES=8``, from 05:44 UTC). The
tree stage took 157 s (clk spread 0.548 ns at slow on placement estimates; its hold repair found 1,398 endpoints and
inserted 917 cells), the pads stage 292 s (clk spread 1.395 ns at slow on the global routes once balanced, aclk - clk
-0.136 ns at slow and +0.029 ns at fast at the crossing registers), and the global-route stage 19.4 minutes::

    before repair:  slow setup WNS -7.704 ns, TNS -536.760 ns, hold WNS -0.796 ns; fast hold WNS -0.430 ns
    after repair:   slow setup WNS -0.817 ns, TNS -19.934 ns, hold WNS 0.039 ns; fast hold WNS 0.048 ns
    clk slow insertion mean 3.925 ns, spread 1.303; aclk - clk +0.028 ns at slow, +0.090 ns at fast (crossing)

Its hold repair found 164 endpoints and inserted 158 cells; in repair-01, with sg13g2_buf_8 leaves and the
platform's layer capacitances, the same stage took 139 minutes, nearly all in hold repair at about 1,100 endpoints,
and left -0.870 ns. The north band held 555,352 um2 of standard cells after it (844 hold cells there), against
564,917 um2 with sg13g2_buf_2 leaves and 557,424 um2 in the highlight, whose final database came to 551,509 um2
(54.8%). The band's limit of 55% is about 553,500 um2.

.. image:: repair-05/base_groute_units.png

The base's global-route database, coloured by unit as in the README's picture: release 1.0's arrangement.

The detailed route took 35 minutes beside the highlight's sign-off, with 0 violations and one antenna round. The
ECO's first round then read::

    routed, before the ECO:  slow setup WNS -0.390 ns, TNS -6.134 ns, hold WNS -0.063 ns; fast hold WNS -0.098 ns
    hold recovery: 517 of 1075 hold cells taken out (8475 um2); 549 had 0.15 ns to spare
    port registers: 0 clock pins buffered
    gate delay: u_active.u_frame_gate takes two delay cells ahead of its clock pin, enable setup -0.242 to +0.187 ns
    gate delay: u_keystore.last_gate misses enable setup by 0.552 ns; its branch starts with no delay cell of its own
    late port registers: 0
    heavy nets: 49, 6 and 2 buffered
    after the first repair:  slow setup WNS -0.083 ns, TNS -0.093 ns, hold WNS 0.050 ns; fast hold WNS 0.050 ns
    ECO: 712 instances added, moved or resized, 324 nets changed

The routed design started 1.68 ns nearer setup than repair-01's (-2.070 ns). The first round's repair stopped at
-0.083 ns, short of its 0.15 ns margin, and the key store's last_gate enable, which no delay cell can help, is again
the path to watch. The first round's detailed route of every net took about 45 minutes.

The session that ran it ended while the ECO was in its second round, which ended the run, so the base with
sg13g2_buf_4 leaves was not built to its final stage in repair-05 and has no sign-off from it. Run clean-07 builds
both revisions again from a clean checkout (runs/clean-07.rst).
