Runs
====

Each run of the flow that decided something has a record in this folder. Figures are at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.2 ns setup uncertainty, from the flow's own timer with ideal clocks unless a record
says otherwise. Hold before the clock tree is shown for completeness and is not a target yet. Area is the placed
standard-cell area (fill, taps and macros excluded). Overflow is the global router's count of overflowing edges.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 9 9 9 10 8 19

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2), cells
   * - :doc:`trial-01`
     - 20c646c
     - detailed placement
     - -0.589
     - -1.804
     - -0.447
     - not run
     - not run
     - 1,068,041, 74,301
   * - :doc:`trial-02`
     - 80faf6d
     - global route
     - -0.009
     - -0.009
     - -0.359
     - 11,066
     - not run
     - 1,048,527, 72,517
   * - :doc:`trial-03`
     - 48a7eef
     - global route
     - +0.017
     - 0.000
     - -0.469
     - 0
     - not run
     - 1,057,171, 73,413
   * - :doc:`cts-04`
     - abdac5f
     - clock trees; global route stopped
     - -0.008
     - -0.008
     - +0.049 (fast)
     - 14
     - not run
     - 76,440 cells
   * - :doc:`bands-05`
     - 934297a with a band script not in main
     - detailed placement
     - -0.059
     - -0.256
     - not read
     - not run
     - not run
     - 1,067,658, 74,373
   * - :doc:`route-06`
     - fd404f8, scripts of 5d891be
     - detailed route, GDS, sign-off
     - -4.497 (sign-off -5.512)
     - -258.5
     - -0.476 (fast -0.423)
     - 0
     - see record
     - 1,115,945, 76,237
   * - :doc:`route-07`
     - e8df98a
     - detailed route, GDS, sign-off
     - -2.565 (sign-off -3.388)
     - -151.6
     - -0.085 (fast -0.203)
     - 0
     - see record
     - 1,077,804, 69,591
   * - :doc:`route-08`
     - 7b447f9
     - detailed route, GDS, sign-off without DRC
     - -1.488 (sign-off -2.231)
     - -184.1
     - -0.183 (fast -0.293)
     - 0
     - not run (route-07 clean)
     - 1,090,355, 70,399
   * - :doc:`route-09`
     - b531be1
     - ECO stage, GDS, whole sign-off
     - -0.728 (sign-off -0.728)
     - -115.9 (sign-off -116.1)
     - -0.221 (fast -0.151)
     - 0
     - clean (sign-off)
     - 1,105,659, 71,253
   * - :doc:`route-10`
     - 110becd, 3b7193d
     - ECO stage and final stage on route-09's routed database; second run stopped in detailed route
     - -0.598 (flow)
     - -26.9 (flow)
     - -0.213 (fast -0.225)
     - 0
     - not run
     - not kept
   * - :doc:`clean-01`
     - 3e9c789
     - make signoff from a clean checkout
     - -0.728 (flow)
     - -115.9 (flow)
     - -0.221 (fast -0.151)
     - 0
     - clean (sign-off)
     - 1,105,659, 71,253
   * - :doc:`route-11`
     - 04802d0 to b420d86
     - ECO stage, GDS; whole sign-off on the routed database, part on the final one
     - -0.052 (sign-off)
     - -0.065 (sign-off)
     - -0.268 (fast -0.195)
     - 0
     - clean on the routed database (sign-off)
     - 1,076,034, 69,497
   * - :doc:`clean-02`
     - 4d550c2
     - make signoff from a clean checkout: every stage, whole sign-off, own checks
     - -0.052 (sign-off)
     - -0.065 (sign-off)
     - -0.268 (fast -0.195)
     - 0
     - clean (sign-off)
     - 1,076,034, 69,497
   * - :doc:`route-12`
     - 3e3d880 (run 1), c5e03c5 (run 2)
     - ECO with a second repair on its own routes, GDS; sign-off in two parts on run 1's final database
     - -0.342 (sign-off)
     - -0.402 (sign-off)
     - met in func (shift -0.029 at fast)
     - 0
     - not run
     - 1,077,073, 69,565
   * - :doc:`route-13`
     - 22011e1 to route, aa2f4a1 ECO (run 1); 5bd3d76 ECO (run 2)
     - every stage from a clean clone, ECO with the reset delay cells, GDS; sign-off in two parts on both runs, DRC on run 1
     - +0.023 (sign-off, run 2)
     - 0.000 (sign-off)
     - +0.048 at fast, both modes (sign-off, run 2)
     - 0
     - clean (sign-off, run 1)
     - 1,077,741, 69,599
   * - :doc:`clean-03`
     - 3d7f80e, sign-off again at 10fa1a2
     - make signoff from a clean checkout: every stage, whole sign-off, own checks
     - +0.036 (sign-off)
     - 0.000 (sign-off)
     - +0.051 at fast, both modes (sign-off)
     - 0
     - clean (sign-off); SIGNOFF PASS
     - 1,078,187, 69,627
   * - :doc:`trial-04`
     - d4e3787, 6096cc3 placement
     - highlight revision placed in the base's outline, clock trees, pad and global-route stages
     - -0.215 after repair at global route (flow)
     - -0.395 (flow)
     - +0.050 at fast (flow)
     - 0 (107 and 28 before the fixes)
     - not run
     - 1,030,728, 67,952 after placement
   * - :doc:`route-14`
     - d4e3787 with LAYER_CAPACITANCE set
     - pads, global route and detailed route of clean-03's clock-tree database with the fitted layer capacitance
     - -0.208 routed (flow extraction)
     - -1.381 (flow extraction)
     - -0.149 at fast, routed
     - 0
     - not run
     - 69,552 instances after global route
   * - :doc:`clean-04`, base
     - 852c12d, sign-off at 1bd8bc0
     - make signoff from a clean checkout: every stage of both revisions; the base byte for byte clean-03's
     - +0.036 (sign-off)
     - 0.000 (sign-off)
     - +0.051 at fast, both modes (sign-off)
     - 0
     - clean (sign-off); SIGNOFF PASS
     - 1,078,187, 69,627
   * - :doc:`clean-04`, highlight
     - 852c12d
     - every stage to GDS; sign-off on the final database in two parts
     - -0.303 (sign-off)
     - -0.663 (sign-off)
     - +0.051 at fast, both modes (sign-off)
     - 0
     - clean (sign-off); frozen, slack and record fail
     - 72,655 cells after the ECO
   * - :doc:`trial-05`
     - 2b4eb99
     - highlight with the base's pins copied after global placement, to global route
     - -0.256 after repair at global route (flow)
     - -4.792 (flow)
     - +0.044 at fast (flow)
     - 0
     - not run
     - 72,758 instances after global route
   * - :doc:`trial-06`
     - da60e94
     - highlight placed for the base's pins (copied ahead of the timing-driven placement), to the pad stage
     - -0.037 after detailed placement (flow)
     - -0.037 (flow)
     - not a target yet
     - 15 at the pad stage with Metal3/Metal5 held back 40%/5%; 0 with 35%/0% (commit 84c7ff4)
     - not run
     - 67,931 cells after detailed placement, 46.0%
   * - :doc:`clean-05`
     - da60e94, 84c7ff4, 987e5b7
     - both revisions to GDS from a clean checkout; the base signed off, the highlight judged in part
     - base +0.036 (sign-off); highlight -0.132 (sign-off, slack only)
     - highlight -0.195 (sign-off)
     - base +0.051 at fast (sign-off); highlight +0.052 at fast (flow)
     - 0
     - base clean (sign-off); highlight not run
     - base byte for byte clean-04's; highlight pins frozen as the base's (sign-off), aclk - clk +0.127 ns at slow (flow)
   * - :doc:`route-15`
     - e5b3788
     - both revisions' ECO stage again on clean-05's build (setup margin, aclk pads in pairs); the highlight signed in full
     - base +0.036, byte for byte clean-05's; highlight -0.124 (sign-off)
     - highlight -0.157 (sign-off)
     - highlight +0.051 at fast (sign-off)
     - 0
     - highlight clean (sign-off, 862 rules)
     - highlight 72,624 cells, 1,118,305; aclk - clk +0.029 ns at slow (make check-clocks); clock-pin slew 158.3 ps at typical (sign-off)
   * - :doc:`route-16`
     - 898a984
     - the highlight's ECO stage again with useful skew at failing capture leaves and the clock slew mended in its last round; sign-off in part
     - highlight +0.151 (sign-off)
     - 0 (sign-off)
     - highlight -0.031 at fast, 4 SRAM address pins (sign-off)
     - 0
     - not run
     - highlight 72,627 cells, 1,118,351; clock-pin slew 126.6 ps; aclk - clk +0.055 ns at slow (make check-clocks)
   * - :doc:`clean-06`
     - 7da4c4f
     - both revisions from a clean checkout (``make signoff``), the highlight's ECO with a fourth round on the clock nets' own routes; sign-off stopped during DRC
     - base +0.036, highlight +0.151 (sign-off)
     - 0 (sign-off)
     - base +0.051, highlight +0.054 at fast (sign-off)
     - 0
     - not ended
     - base byte for byte clean-05's; both LVS clean, every check but DRC passed on both
   * - :doc:`release-1.0`
     - b334af5
     - sign-off and release of both revisions (``make signoff`` on a clean checkout, on clean-06's layouts), then ``make release``
     - base +0.036, highlight +0.152 (sign-off)
     - 0 (sign-off)
     - base +0.051, highlight +0.054 at fast (sign-off)
     - 0
     - clean, both
     - base 1,078,187, 69,627; highlight 1,118,514, 72,637
   * - :doc:`power-01`
     - b334af5
     - power of release 1.0's final databases in the window of sustained video (``signoff run --only power``), the baseline of release 1.1: base 126.63 mW, highlight 129.14 mW
     - not run
     - not run
     - not run
     - not run
     - not run
     - as release-1.0
   * - :doc:`pins-01`
     - cf6d932
     - both revisions from synthesis to detailed placement with the pins from flow/pins.tsv
     - base +0.015, highlight -0.037 after detailed placement (flow)
     - not taken
     - not a target yet
     - not run
     - not run
     - base 997,281, 65,316; highlight 1,030,766, 67,931; both instance for instance release 1.0's placements
   * - :doc:`r11-base`
     - 8e92dd0, b0d9414
     - the base of release 1.1 from synthesis: the tree stage's pads failed, then the pads stage's global route overflowed 3,751 gcells over the spine; placed again routability-driven
     - -0.017 after the tree (flow)
     - -0.021
     - +0.050 at fast after the tree (flow)
     - 3,751
     - not run
     - 68,821 cells after the tree
   * - :doc:`r11-highlight`
     - 8e92dd0, b0d9414
     - the highlight of release 1.1 to detailed route; power on the routed database 76.85 mW against 129.14 (-40.5%)
     - -0.160 at global route (flow)
     - -2.052
     - -0.080 at fast at global route (flow)
     - 0
     - 0 router violations
     - 175,163 instances with fill
   * - :doc:`repair-01`
     - 47d422e, 970918c, 53f4b17
     - both revisions from the repaired RTL: the base to detailed route; the highlight's placement moved the lighting unit across the spine, its pads stage overflowed 32 edges, and with Metal3 at 25% repair at global route ended at -3.483 ns
     - base -0.870, highlight -3.483 at global route (flow)
     - base -36.258, highlight -222.917
     - base -0.170, highlight +0.028 at fast at global route (flow)
     - base 0; highlight 32 at the pads stage, then 0
     - base in detailed route
     - base 71,165 instances at global route
   * - :doc:`repair-02`
     - 46dc5ae (base ECO), 6273ce7 (highlight placement)
     - the base to sign-off: setup missed at slow and the clock-pin slew and port skew missed at the frame clock gate, every other check passed; the highlight placed again with its lighting unit held in the north band, routed, in its ECO at the stop
     - base -0.368 (sign-off); highlight -0.544 at global route, +0.140 after its first ECO repair (flow)
     - base -1.21 (sign-off); highlight -3.017 at global route
     - base +0.032 at fast (flow, final); highlight +0.050 at fast (flow, ECO)
     - 0 in both
     - base clean (sign-off); highlight 0 after detailed route
     - base 71,925 instances without fill (final)
   * - :doc:`repair-03`
     - 8f6dee6 (highlight ECO), 7e04810 (base ECO)
     - the highlight to sign-off: SIGNOFF PASS, own check-final failed on its north band (55.8%); the base's ECO stopped twice (nets named after their cells, then its script changed under it)
     - highlight +0.155 (sign-off); base +0.106 after its third ECO repair (flow)
     - highlight 0
     - highlight +0.050 at fast (sign-off)
     - 0 in both
     - highlight clean (sign-off); base 0 after its fourth ECO route
     - highlight 1,152,311 um2, 74,336 cells (check-final)
   * - :doc:`repair-04`
     - 5bf72b5
     - hold cells taken out in the ECO: the highlight signed off with every own check passing (north band 54.8%); the base fails setup and shift port skew at two clock gates, and its north band (56.1%)
     - highlight +0.033, base -0.439 (sign-off)
     - highlight 0, base -0.439 (sign-off)
     - highlight +0.051, base +0.052 at fast (flow, final)
     - 0 in both
     - highlight clean (sign-off); base 0 after the ECO's route
     - highlight 1,142,130 um2, 73,725 cells; base 1,104,202 um2, 71,098 cells (check-final)
   * - :doc:`repair-05`
     - 570e643 to 2199fdb
     - the highlight built again from synthesis with figures equal to repair-04's at every stage; the base with clk leaves of sg13g2_buf_2 (port registers 0.709 ns ahead, ECO stopped) and of sg13g2_buf_4 (cut off in the ECO's second round)
     - highlight +0.033 (sign-off); base -0.817 at global route, -0.390 routed, -0.083 after the ECO's first repair
     - highlight 0 (sign-off); base -19.934 at global route
     - highlight +0.051 at fast (sign-off); base +0.050 after the ECO's first repair
     - 0 in both
     - highlight clean (sign-off); base 0 after the route stage
     - highlight 1,142,130 um2 (sign-off); base north band 555,352 um2 at global route
   * - :doc:`clean-07`
     - 17e917b (sign-off steps at 58dfd4d; resumed at the ECO in a clone of cdfd3bb)
     - make signoff from a clean checkout at the default of eight threads, stopped by a session's end in the ECO stage and resumed there: the base's fourth ECO round stopped with RSZ-0074 on store_read_enable three times and failed the make (exit 2); the highlight wrote its final database and views, and its layout checks passed apart from the make
     - base +0.082 after its third repair, -0.148 on its fourth round's routes; highlight +0.032 (flow, final)
     - base 0 after its third repair; highlight 0 (flow, final)
     - base +0.061 at slow after its third repair; highlight +0.051 at fast (flow, final)
     - 0 in both
     - highlight not ended (sign-off DRC run apart from the make); base not reached
     - not reached
   * - :doc:`clean-08`
     - 0ddbf25 (the ECO stage and later steps at a67c048)
     - make signoff from a clean checkout at eight threads, with the RSZ-0074 retry that routes the named net again; in the ECO stage of both revisions (base in its second round, highlight in its third, no RSZ-0074) when a session's landing stopped it
     - base -0.098, highlight -0.076 after their second repairs (flow)
     - base -0.098, highlight -0.076 after their second repairs (flow)
     - base +0.050, highlight +0.051 at fast after their second repairs (flow)
     - 0 in both
     - 0 after the route stage in both; ECO not ended
     - not reached
