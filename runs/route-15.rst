route-15: the ECO again with a setup margin and the aclk pads tried in pairs
===========================================================================

Commit e5b3788 on clean-05's build (/var/cache/lsg-clean05, clone at that commit), ``make highlight-final
NUM_CORES=8`` and ``make final NUM_CORES=8`` side by side. The commit changes only the ECO stage: its repairs on the
routed design keep ECO_SETUP_MARGIN of setup slack (0.15 ns in the highlight, none in the base), and its later rounds
try the aclk pads two at a time (flow/pad_pairs.tcl). Both revisions therefore ran again from their routed databases.

.. image:: route-15/highlight_units.png

The picture is the highlight's final database of this run, coloured by unit (``scripts/unit_picture.py``); the
placement is clean-05's.

Base revision
-------------

The base's ECO stage ran again (its stamp changed with the scripts) and gave clean-05's database byte for byte:
``5_3_eco.odb`` 29925eafe35a2692cad55e55f4895cb1 and ``6_final.gds`` 90a575849ff78cccca56689f2a4931ee. With two
rounds and no margin it takes none of the new paths. ``make -j4 views`` then built its views from that database.

Highlight revision
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (flow's own timer and extraction)
   * - ECO, round 1 (repair on the extracted routes)
     - -0.743 ns extracted, as in clean-05; aclk pads 0.600 to 0.115 ns; +0.082 ns after repair with the 0.15 ns
       margin, 989 instances changed, 653 nets
   * - ECO, round 2 (on the routes of round 1)
     - -0.583 ns extracted; +0.108 ns after repair, 33 instances changed
   * - ECO, round 3 (on the routes of round 2)
     - -0.188 ns extracted on ``u_shadow.step[7]``; aclk - clk at most 0.109 ns, one pad at a time found no change,
       the pair search took ``aclk_pad_1`` from ``sg13g2_buf_8`` and ``aclk_pad_27825`` from ``sg13g2_dlygate4sd3_1``
       both to ``sg13g2_dlygate4sd2_1``, timed at +0.026 ns at slow and -0.025 ns at fast (predicted 0.026); +0.113 ns
       after repair (17 pin swaps and 4 cells sized up), 100 instances changed
   * - ECO stage
     - 0 route violations, 0 antenna nets; 8,271 s beside the base's ECO
   * - final
     - slow setup -0.124 ns (TNS -0.157 ns), fast hold +0.051 ns; aclk - clk +0.029 ns at slow and -0.023 ns at
       fast; 175,403 instances, of which 102,765 fill

Each round's route took back what its repair gained on ``u_shadow.step[7]``: 0.665, 0.296 and 0.237 ns. The repair's
log shows why: ``[WARNING EST-0027] no estimated parasitics. Using wire load models.`` The nets that a repair changes
lose their extracted parasitics, and the resizer has no estimate for them, so a cell sized up or a pin swapped on
such a net is timed with no wire at all. The setup margin therefore holds nothing for the paths that the repair
touches. Estimates from placement for those nets in the same session stopped the repair with ``EST-0104`` (a trial on
this database), the error that the pad stage's comment records after ``replace_cell``.

Sign-off
--------

``make highlight-signoff-revision NUM_CORES=8`` on this build at commit e5b3788 ran ``signoff run`` in full (8 cores,
about 70 minutes), from the tool's own lines::

    FAIL  slack        29 of 30 items passed, 218 s
            fail setup/func/slow_1p08V_125C: -0.12405 ns (at least 0), u_shadow.wait_lane[16]$_DFF_P_/Q to
            u_shadow.step[7]$_DFF_P_/D; 2 of 16969 endpoints miss, by 0.1569 ns in all
    FAIL  clocks       14 of 16 items passed, 372 s
            fail slew/func/typ_1p20V_25C: 158.3 ps (at most 150), u_decimate.key_slot[6]$_DFFE_PP_/CLK; 1 of 7675 pins over
            fail slew/shift/typ_1p20V_25C: 158.3 ps (at most 150), u_decimate.key_slot[6]$_DFFE_PP_/CLK; 1 of 7675 pins over
    PASS  electrical   19 of 19 items passed, 212 s
    PASS  frozen       4 of 4 items passed, 495 s
    PASS  power        4 of 4 items passed, 652 s
    PASS  gatesim      24 of 24 items passed, 678 s
    PASS  routing      6 of 6 items passed, 840 s
    PASS  ir           2 of 2 items passed, 907 s
    PASS  lvs          12 of 12 items passed, 1152 s
    PASS  drc          3 of 3 items passed, 4127 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL lsg_highlight (not signed off): 29 passed; failed: slack, clocks; not applicable: rebuilt, levels, faults

Every other check (lock, design, bench, size, placement, structure, antenna, crossings, grid, parasitics, corners,
equiv, macros, exceptions, constrained, sdc, coverage, mutants, rtl, goals) passed. DRC ran the kit's 862 rules with
none broken (density is not checked); LVS compared 175,403 instances, 73,248 nets and 230 ports. Hold is +0.051 ns at
fast, the worst slew 0.525 ns against 0.595 at an SRAM address pin, the worst fanout 8 of 8. Port skew is 0.200 ns
(clk) and 0.056 ns (aclk) at slow in func, against 0.5. Power on ``test=highlight_workload`` is 90.33 mW at typical,
of which 27.57 mW in the clock and 15.13 mW in the macros; the static IR drop is 0.11% on VSS and 0.09% on VDD.

The two checks that fail:

- slack: -0.124 ns at slow in func, ``u_shadow.wait_lane[16]`` to ``u_shadow.step[7]``, 2 of 16,969 endpoints;
- clocks: the clock-pin slew of ``u_decimate.key_slot[6]`` is 158.3 ps at typical against 150 ps. The register hangs
  on ``clknet_7_50_0_clk_regs``, a tree net with four balance cells, ``clkload20`` and the leaf buffer
  ``clkbuf_leaf_104_clk_regs`` on it, whose driver the ECO's first round had already given ``sg13g2_buf_16``. Its
  slew was 159.0 ps on the extraction after the first round's route of every net and 157.3 ps ahead of round 3, one
  corner a session: the first round's route moved the clock wires after their mending, and no later round looked at
  them again. In clean-05 the clock-pin slew was 127.1 ps.

``runs/signoff.csv`` takes the highlight's figures from this database (``signoff run signoff/lsg_highlight.toml
--only bench,size,placement,routing,power,slack,constrained,exceptions --record``): 1,118,300 um2 of cells, 3.815 m of
wire, 90.33 mW, setup -0.124 ns and hold +0.051 ns.

The recipe's own checks did not run in it: by then the clone stood at commit 898a984, whose ECO scripts changed the
stage's stamp, so the recipe's first check began the ECO again, beside route-16's, and the recipe was stopped. The
own checks were then run on this final database with make told to take the stages as built (``-o`` on the final GDS,
the global route and the detailed placement)::

    utilization: 49.9% (72624 cells, 1118305 of 2242308 um2), at most 52%
    north_band density: 54.6%, at most 55%
    south_band density: 51.1%, at most 55%
    SCAN PASS: 8 chains of 973 974 973 974 973 974 974 860 registers
    CLOCK func slow aclk - clk: +0.029 ns, at most 0.100
    CLOCK func typ aclk - clk: -0.015 ns, at most 0.100
    CLOCK func fast aclk - clk: -0.023 ns, at most 0.100
    CLOCK CHECK PASS
    FIGURE spine gap 1      981.8 to  1021.9 um:  102 tracks used of  192 on Metal2 and Metal4,  53.1% (rows: 102 102; bar 55%)
    FIGURE spine gap 2     1806.4 to  1846.6 um:   97 tracks used of  192 on Metal2 and Metal4,  50.5% (rows: 97 97; bar 55%)
    SPINE CHECK PASS

and ``check-clocks-bad`` failed as it must; the shift mode gives the same clock figures. A second make of the same
kind ran the rest of the recipe's list and exited 0: ``xcheck`` (``XCHECK PASS: every control output is known after
reset``), ``check-floorplan`` (passed), and the bad cases ``check-floorplan-bad``, ``check-spine-bad`` (105.2%),
``check-gds-bad``, ``check-stream-bad``, ``xcheck-bad`` and ``scan-flush-bad``, each failing its bad input. The aclk/clk match that
clean-05 missed by 0.027 ns is met at every corner with the pads chosen in pairs. The final stage's GDS check passed.

Views
-----

``make -j3 highlight-views`` built the highlight's views from this database and ``make compare-views`` compared the
two revisions' abstracts: ``LEF PINS MATCH: 230 pins with 297 shapes, outline 2640 BY 1292``; ``make
compare-views-bad`` failed on its copy with ``vin_valid`` moved, as it must. The insertion figures that the views'
sessions read, one corner a session, in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - base clk mean (min, max)
     - base aclk mean (min, max)
     - highlight clk mean (min, max)
     - highlight aclk mean (min, max)
   * - slow
     - 2.875 (2.261, 3.205)
     - 2.976 (2.954, 3.025)
     - 3.219 (2.678, 3.462)
     - 3.354 (3.204, 3.410)
   * - typical
     - 1.826 (1.428, 2.056)
     - 1.871 (1.856, 1.901)
     - 2.082 (1.743, 2.230)
     - 2.115 (2.022, 2.150)
   * - fast
     - 1.243 (0.971, 1.419)
     - 1.279 (1.269, 1.298)
     - 1.442 (1.216, 1.605)
     - 1.443 (1.381, 1.467)

Trials on this database
-----------------------

Timed in sessions of their own on the final database with its extracted parasitics, no placement or route:

- useful skew at the step counter's leaf, ``clknet_leaf_106_clk_regs`` (eight registers, all of them flip-flops):
  a cell ahead of its buffer ``clkbuf_leaf_106_clk_regs`` gives the worse of the leaf's setup in and out at slow, and
  the worse of its hold in and out at fast:

  .. list-table::
     :header-rows: 1

     * - ahead of the leaf buffer
       - setup (ns)
       - hold (ns)
     * - nothing
       - -0.124
       - 0.104
     * - ``sg13g2_buf_2``
       - -0.160
       - 0.019
     * - ``sg13g2_dlygate4sd1_1``
       - -0.047
       - 0.066
     * - ``sg13g2_dlygate4sd2_1``
       - +0.033
       - 0.103
     * - ``sg13g2_dlygate4sd3_1``
       - +0.323
       - 0.026

  The buffer alone clocks the leaf earlier, since it loads the upstream net less than the leaf buffer did. Every
  path out of the leaf keeps 0.8 ns with ``sg13g2_dlygate4sd2_1``, and the design's worst setup at slow then is
  +0.029 ns (``u_shadow.step[6]``, on another leaf).
- estimates from placement for the nets that a repair changes: ``estimate_parasitics -placement`` ahead of the
  extracted parasitics, then ``repair_timing``, stopped with ``EST-0104`` (inconsistent parasitics state).

Commit 898a984 puts both fixes into the ECO's later rounds: the clock sinks over the slew limit are mended again on
the routes of round 2, and failing capture leaves get the delay cell that the timer chooses among
``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1`` (:doc:`route-16`).
