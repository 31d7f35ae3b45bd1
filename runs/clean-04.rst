clean-04: make signoff from a clean checkout, both revisions
============================================================

``make signoff NUM_CORES=8`` on a clean clone of commit 852c12d with an empty build folder, the first run in which
make builds both revisions side by side. Every stage of both ran from synthesis to GDS. The signing step was then
stopped before it began, because the highlight revision had no figures in ``runs/signoff.csv``, which its record
check requires. The base was signed on the same build at commit 1bd8bc0 (``make signoff-revision``), whose commits
after 852c12d change no flow file, so no stage was out of date. The highlight's final database was judged by
``signoff run`` in two parts with ``-D build`` naming this build.

.. image:: clean-04/highlight_units.png

The picture is the highlight's final database, coloured by unit as in clean-03 (``scripts/unit_picture.py``).
``clean-04/highlight_layout.png`` is its routed layout. The base's pictures are those of clean-03, whose database this
run built again.

Base revision
-------------

The base was built byte for byte as in clean-03: ``5_1_groute.odb``, ``5_2_route.odb``, ``6_final.odb`` and
``6_final.gds`` have the same MD5 sums as clean-03's. The flow changes since clean-03 (``PLACE_ROUTABILITY``,
``LAYER_CAPACITANCE``, the rule that builds both revisions) therefore leave the signed-off base as it was.

``make signoff-revision NUM_CORES=8`` then ran at commit 1bd8bc0 on that build, where no stage was out of date. From
the tool's own lines::

    PASS  bench        16 of 16 items passed, 36 s
    PASS  slack        30 of 30 items passed, 288 s
    PASS  electrical   19 of 19 items passed, 280 s
    PASS  clocks       16 of 16 items passed, 516 s
    PASS  lvs          12 of 12 items passed, 1276 s
    PASS  drc          3 of 3 items passed, 5105 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lsg: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks followed in the same invocation, and ``make signoff-revision`` exited 0::

    utilization: 48.1% (69627 cells, 1078187 of 2242308 um2), at most 52%
    north_band density: 54.3%, at most 55%
    south_band density: 50.3%, at most 55%
    SCAN PASS: 8 chains of 952 952 952 953 952 952 953 827 registers

    CLOCK func slow aclk - clk: +0.002 ns, at most 0.100
    CLOCK func typ aclk - clk: -0.006 ns, at most 0.100
    CLOCK func fast aclk - clk: +0.008 ns, at most 0.100
    CLOCK CHECK PASS
    XCHECK PASS: every control output is known after reset
    FIGURE spine gap 1      981.8 to  1021.9 um:  101 tracks used of  192 on Metal2 and Metal4,  52.6% (rows: 101 96; bar 55%)
    FIGURE spine gap 2     1806.4 to  1846.6 um:   95 tracks used of  192 on Metal2 and Metal4,  49.5% (rows: 95 95; bar 55%)
    SPINE CHECK PASS
    GDS CHECK PASS

Each bad case failed as it must (the floorplan, spine, clock, four-state, scan, GDS layer and stream checks).

Highlight revision
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 67,952 cells at 46.0%, bands 48.5% and 48.5%, shading region 41.0%
   * - clock trees
     - slow setup -0.010 ns after repair, aclk - clk +0.017 ns at slow and -0.074 ns at fast
   * - pads, global route with repair
     - no overflow; slow setup -0.215 ns, fast hold +0.050 ns; 72,332 instances; ``5_1_groute.odb`` byte for byte
       trial-04's
   * - detailed route
     - 0 violations, one antenna round; slow setup -0.262 ns on the extracted routes (the base: -1.354 ns)
   * - ECO
     - 0 violations, 0 antenna nets; slow setup +0.002 ns on the estimates after its second repair
   * - final and GDS
     - slow setup -0.303 ns extracted, fast hold +0.051 ns; aclk - clk -0.165 ns at slow and -0.141 ns at fast

The fitted layer capacitances did what route-14 showed on the base: the routed highlight stands at -0.262 ns where
the base stands at -1.354 ns before its ECO. The ECO's first repair on the routes left -0.426 ns after its own route,
and its second repair, on those routes, ended at +0.002 ns on estimates for the 49 nets that it changed. Extracted
after the second detailed route, the decimator's paths into the shadow unit came out at -0.303 ns, 4 endpoints
missing by 0.663 ns in all (sign-off, func, slow)::

    u_decimate.read_frame$_SDFFE_PN1P_/CLK (sg13g2_sdfrbpq_2)   4.239
    _131364_/Y (sg13g2_nand3_1)      63.7 fF  0.878 ns slew     6.052
    _131366_/Y (sg13g2_nand3_1)      47.0 fF  0.471 ns slew     6.722
    _131428_/Y (sg13g2_a21oi_2)     118.0 fF  0.828 ns slew     7.766
    u_shadow.step[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)               10.327
    slack (VIOLATED)                                            -0.303

Timed on the ECO's extraction before its second repair, the worst clk path to ``u_shadow.step[7]`` runs through other
cells (``place22900``, ``place22898``, ``_131177_``) and misses by 0.051 ns. The branch through ``_131364_`` therefore
lost about 0.25 ns in the second detailed route, on nets that the second repair changed or that the router moved
beside them, and the ECO had no later look at the extracted wires.

The ECO also chooses the aclk root pads on the routes before its own detailed route, which then moves the clock
arrivals. In clean-03 that left the base at +0.002 and +0.008 ns. Here the choice stopped at 0.185 ns, with steps of
the pad cells too coarse for one pass, and the route left aclk 0.165 ns ahead of clk at slow and 0.141 ns at fast,
over the 0.100 ns that ``make check-clocks`` allows.

Sign-off of the highlight's final database
------------------------------------------

``signoff run signoff/lsg_highlight.toml -D build=...`` in two parts, in folders of their own::

    FAIL  frozen       2 of 4 items passed
            fail pins: 94 changes: scan_en (was Metal3 0.0 490.46 0.72 490.66, is Metal3 0.0 495.26 0.72 495.46), ...
            fail pin_order: 94 changes: scan_en (was left edge after vin_b[7], is left edge after scan_in[6]), ...
    PASS  electrical   19 of 19 items passed
    FAIL  slack        29 of 30 items passed
            fail setup/func/slow_1p08V_125C: -0.30315 ns (at least 0), u_decimate.read_frame$_SDFFE_PN1P_/Q to u_shadow.step[7]$_DFF_P_/D; 4 of 16969 endpoints miss, by 0.6631 ns in all
    PASS  clocks       16 of 16 items passed

The pin placer runs after the first global placement and places each pin within its edge region from the cells'
positions, so the highlight's netlist moved 94 of the 228 signal pins along their edges (up to 147 um, on no other
layer), among them the video buses at both ends and the scan pins. Outline and ports passed.

The rest of the checks, in the second part (``--only`` every other check but mutants, which CI runs)::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 5207 s
            note: density was not checked
    SIGNOFF FAIL lsg_highlight (not signed off): 25 passed; failed: record; not applicable: rebuilt, levels, faults; not run: mutants, frozen, slack, clocks, electrical

DRC (862 rules of the kit's deck), LVS, routing, antennas, equivalence, the gate-level bench and IR drop are clean.
Power on ``highlight_workload`` is 90.54 mW at typical (27.69 mW in the clock, 15.13 mW in the macros), 2.35 mW over
the base's, and the static drop is 0.158% on VSS and 0.109% on VDD. The layout has 72,641 placed cells with
1,118,443 um2, 49.9% of the core outside the macros. The record check fails because ``runs/signoff.csv`` holds no
figure of lsg_highlight yet: the figures of a database that misses setup were not recorded.

The own LEF comparison (``scripts/compare_lef_pins.py``) on the base's abstract and one written from this database
fails as it must: ``LEF PINS DIFFER: 188 differences``, two shapes for each of the 94 moved pins.

Fixes for the next run
----------------------

Commit 2b4eb99 puts these into the highlight's flow. None of them has run through a whole layout yet.

* Pins: the highlight's global placement copies every signal pin, shape for shape, from the base's global placement
  (``PIN_SOURCE``, ``flow/copy_pins.tcl``), since no later stage moves a pin. ``make signoff`` builds the base's
  placement first. A highlight placement with the copy (in a scratch build) has the base's final pins exactly: the
  228 signal pins' layers and boxes equal those of the base's ``6_final.odb``.
* Timing and the aclk match: the ECO repeats its repair on the extracted routes once more (``ECO_ROUNDS = 3``), and
  that round chooses the aclk pads again on those routes, so only the pad nets and the repaired nets are routed
  after the choice. The base keeps two rounds, its former steps.

Not run: the own checks on the highlight (they run in ``make signoff`` once the layout passes), the views of both
revisions, and ``make release``.
