clean-03: make signoff from a clean checkout, with the capacitance margin
========================================================================

``make signoff NUM_CORES=8`` on a clean clone of commit 3d7f80e with an empty build folder, on the outline of
2,640 x 1,292 um. Every stage ran from synthesis, then sign-off and the own checks. Commit 3d7f80e holds the ECO's
capacitance margin (466521c) and the spine check (3d7f80e); the RTL is that of commit 80faf6d.

.. image:: clean-03/units.png

The picture shows the macros in grey and the placed standard cells of the final database coloured by unit, with no
wires (``scripts/unit_picture.py``): plane units blue, normal unit green, lighting unit olive, shader red, shadow unit
and key store purple, decimator brown, delay lines cyan, bus slave and settings orange, and grey for the 5,460 cells
(buffers, ties and clock cells) that no neighbour assigns. The north band holds the lighting plane at its west end, the
settings in its middle and the normal, lighting and shader logic at its east end, with the shader running down the
spine's east end. The south band holds the video delay lines and the decimator at its west end, then the key store
access, the normal unit's odd rows and the shadow plane. ``clean-03/layout.png`` is the routed layout.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis to detailed placement
     - about 390
     - 65,316 cells placed at 44.5%
   * - clock trees
     - 411
     - slow setup -0.015 ns after repair
   * - pads, global route with repair
     - 322, 1,862
     - slow setup -0.057 ns, no overflow
   * - detailed route
     - 3,280
     - 0 violations, one antenna round; byte for byte route-11's ``5_2_route.odb``
   * - ECO
     - 5,362
     - 0 violations, 0 antenna nets
   * - final and GDS
     - 212
     - slow setup +0.036 ns, fast hold +0.051 ns (flow extraction)

The machine ran other jobs at lower priority beside it (route-14, trial-04 and a CI run), so the times are longer
than on a quiet machine.

ECO
---

The ECO began from the routed design's 1.354 ns setup miss, as in route-11 and route-13, and routed every signal net
again. Its second repair, on its own new routes, now strengthens the driver of every net within 10% of a slew or
capacitance limit (commit 466521c), not only of those over a limit. From ``reports/eco.rpt``::

    on the routes
    slow setup WNS -0.299 ns, TNS -0.557 ns, hold WNS -0.301 ns, hold TNS -3.051 ns
    u_keystore.frame1_bank0.macro/A_DIN[14]    0.60    1.51   -0.91 (VIOLATED)
    ...
    nets within 10% of a slew or capacitance limit: 24 drivers (18 not over the limit), 11 weak buffers replaced, 13 strong buffers added beside their drivers
    after repair, on the routed parasitics of unchanged nets
    slow setup WNS 0.006 ns, TNS 0.000 ns, hold WNS 0.115 ns, hold TNS 0.000 ns
    repair on the routes: 112 instances added, moved or resized, 223 nets routed again (0 clock nets), 88 kept nets given their guides back
    detailed route after the ECO: 0 violations, 0 nets that break the antenna rules

Route-13's capacitance miss (``_136329_/Y``, 306.1 fF against 300) was a net that crosses the spine 420 um from gap 1
and runs through the west spine end, 1.3 mm of wire for 410 um of bounding box. The second repair's repair_design
judges buffering on a Steiner estimate, so it found nothing to mend, and the net came out 6 fF over after the second
detailed route. With the margin such nets get a strong driver before that route, whatever repair_design estimates, and
the margin also holds the few fF of any antenna diode that the last antenna round adds.

Sign-off
--------

The first ``make signoff`` ran every check of ``signoff run`` but DRC, and all passed except electrical, whose 19
items all passed while its 20th failed: ``fail pending/*: nothing fails under the pending row lsg:electrical: remove
the row``. The pending list of commit 3d7f80e still held that row. The run was stopped in DRC, the row was removed
(commit 10fa1a2, which changes only ``signoff/pending``), and ``make signoff`` ran again on the same build folder,
where no stage was out of date.

Worst paths by mode and corner, from sign-off's timing reports of the second run (slack in ns; shift-mode setup is
timed against the tester's 50 MHz strobe):

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 10 60

   * - Mode
     - Corner
     - Check
     - Slack
     - Path
   * - func
     - slow
     - setup
     - +0.036
     - ``u_decimate.read_frame`` to ``u_shadow.step[7]``
   * - func
     - slow
     - hold
     - +0.093
     - ``u_video.stage[363]`` to ``u_keystore.frame_registers[1].bank_registers[2].held[42]``
   * - func
     - typical
     - setup
     - +1.435
     - ``vin_valid`` to ``u_active.u_frame_gate.gate``
   * - func
     - typical
     - hold
     - +0.068
     - ``u_shadow_plane.numerator[1].line_start[8]`` to ``u_active.active[246]``
   * - func
     - fast
     - setup
     - +2.205
     - ``vin_valid`` to ``u_active.u_frame_gate.gate``
   * - func
     - fast
     - hold
     - +0.051
     - ``u_decimate.write_address[1]`` to ``u_keystore.frame0_bank2.macro``
   * - shift
     - slow
     - setup
     - +8.632
     - ``rst_n`` to ``u_normal.bank2.macro``
   * - shift
     - slow
     - hold
     - +0.093
     - as in func
   * - shift
     - typical
     - setup
     - +11.157
     - ``rst_n`` to ``u_normal.bank2.macro``
   * - shift
     - typical
     - hold
     - +0.068
     - as in func
   * - shift
     - fast
     - setup
     - +12.532
     - ``rst_n`` to ``u_normal.bank2.macro``
   * - shift
     - fast
     - hold
     - +0.051
     - as in func

The worst slew is 0.535 ns against 0.595 on ``u_normal.bank1.macro/A_DIN[43]`` and the worst capacitance 60.5 fF
against 64 on ``u_normal.bank1.macro/A_DOUT[11]``, both at slow.

The second run's verdict, from the tool's own lines::

    PASS  electrical   19 of 19 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 4118 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixels_per_kcycle=1000 bench_latency_cycles=36 synth_cells=1.1458e+05 die_area_um2=3.4109e+06 core_area_um2=3.3274e+06 cell_area_um2=1.0782e+06 wire_length_um=3.7044e+06 power_mw=88.188 period_ns=6.734 setup_slack_ns=0.036209 hold_slack_ns=0.050892 timed_endpoints=33414 exceptions=6 excepted_endpoints=4 max_delays_ns=6.734
    SIGNOFF PASS lsg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check of the list (lock, design, bench, size, structure, placement, coverage, antenna, grid, crossings,
equiv, macros, parasitics, corners, constrained, exceptions, sdc, gatesim, power, routing, mutants, ir, rtl, goals)
passed. Port skew is 0.427 ns against 0.5 and the clock-pin slew 114.6 ps at typical. Power on the workload is
88.19 mW at typical (26.18 mW in the clock, 15.14 mW in the macros). ``runs/signoff.csv`` was renewed from this
database by ``signoff run --only slack,electrical,clocks,placement,antenna,routing,parasitics,size,power --record``
in a folder of its own.

Not checked: the kit's density rules, which sign-off leaves out, and the inside of the SRAM macros.

Own checks
----------

The second ``make signoff`` then ran every own check and bad case, and exited 0 after 83.5 minutes::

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

Each bad case failed as it must (``FAIL: u_normal.bank0 is MX, its row needs R0``, ``FAIL: spine gap 1: 104.7% of its
tracks at global route, over 55%``, ``CLOCK FAIL: aclk and clk mean insertion differ``, ``XCHECK FAIL``, the scan
flush with a chain one register too long, the GDS layer and stream checks on their bad files).

The bench of this run has 10 runs. The ``keystore`` run came later (commit 9e744fd) and passes in CI.
