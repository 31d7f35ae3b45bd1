clean-05: both revisions from a clean checkout, the highlight placed for the base's pins
=======================================================================================

``make signoff NUM_CORES=8`` on a clean clone of commit da60e94 with an empty build folder
(/var/cache/lsg-clean05). Both revisions were synthesized and the base's global placement was built first, then both
layouts ran side by side. The highlight's pad stage stopped on global-route overflow (run trial-06, the same
placement), so the signing step was stopped and the clone was brought to commit 84c7ff4, whose only change is the
highlight's layer adjustments (mk/highlight.mk). ``make highlight-final NUM_CORES=8`` then built the highlight from its
pad stage on, while the base's layout make, which 84c7ff4 leaves unchanged, ran on. The clone was brought to commit
987e5b7 (the spine check's measuring line and documents; no stage's inputs change) before the sign-offs below.

.. image:: clean-05/highlight_units.png

The picture is the highlight's final database, coloured by unit (``scripts/unit_picture.py``).

Base revision
-------------

Built byte for byte as in clean-04 and clean-03: ``5_1_groute.odb``, ``5_2_route.odb``, ``5_3_eco.odb`` and
``6_final.gds`` have clean-04's MD5 sums (``5_3_eco.odb`` 29925eafe35a2692cad55e55f4895cb1, ``6_final.gds``
90a575849ff78cccca56689f2a4931ee). The ECO's third round and the pad choice on the routes (2b4eb99), the pin copy
(da60e94) and the highlight's settings therefore leave the signed-off base as it was.

``make signoff-revision NUM_CORES=8`` at commit 987e5b7 on this build, from the tool's own lines::

    PASS  slack        30 of 30 items passed, 257 s
    PASS  lvs          12 of 12 items passed, 1109 s
    PASS  drc          3 of 3 items passed, 4149 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lsg: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the own checks in the same invocation, with every bad case failing as it must::

    utilization: 48.1% (69627 cells, 1078187 of 2242308 um2), at most 52%
    north_band density: 54.3%, at most 55%
    south_band density: 50.3%, at most 55%
    SCAN PASS: 8 chains of 952 952 952 953 952 952 953 827 registers
    CLOCK func slow aclk - clk: +0.002 ns, at most 0.100
    CLOCK func typ aclk - clk: -0.006 ns, at most 0.100
    CLOCK func fast aclk - clk: +0.008 ns, at most 0.100
    XCHECK PASS: every control output is known after reset
    FIGURE spine gap 1      981.8 to  1021.9 um:   96 tracks used of  192 on Metal2 and Metal4,  50.0% (rows: 95 96; bar 55%)
    FIGURE spine gap 2     1806.4 to  1846.6 um:   95 tracks used of  192 on Metal2 and Metal4,  49.5% (rows: 95 95; bar 55%)
    SPINE CHECK PASS
    GDS CHECK PASS

The spine figures are on the global-route cell boundaries (987e5b7); at the middle lines they read 52.6% and 49.5%.

Highlight revision
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (flow's own timer and extraction)
   * - placement
     - 228 pins copied from the base's global placement; 67,931 cells at 46.0%, bands 49.0% and 48.3%, shading region
       42.9% (trial-06)
   * - pads
     - no overflow with Metal3 and Metal5 held back 35% and 0%; aclk - clk -0.121 ns at slow, -0.119 ns at fast
   * - global route with repair
     - no overflow; slow setup -3.829 ns before repair, -0.519 ns after (TNS -1.637 ns); fast hold +0.019 ns;
       aclk - clk +0.343 and +0.047 ns; spine gap 1 53.1%, gap 2 50.5% (on the cell boundaries; 59.9% and 50.5% at the
       middle lines)
   * - detailed route
     - 0 violations, 2 antenna rounds, 4,522 s
   * - ECO, round 1 (repair on the extracted routes)
     - -0.743 ns extracted; -0.081 ns after repair, 935 instances changed, 616 nets
   * - ECO, round 2 (on the routes of round 1)
     - -0.531 ns extracted; +0.004 ns after repair
   * - ECO, round 3 (on the routes of round 2, aclk pads chosen again)
     - -0.080 ns extracted, aclk - clk at most 0.125 ns and no pad change improved it; 0.000 ns after repair;
       7,670 s for the stage
   * - final
     - slow setup -0.132 ns (TNS -0.195 ns), fast hold +0.052 ns; aclk - clk +0.127 ns at slow and +0.023 ns at fast;
       0 antenna nets; 175,419 instances, of which 102,868 fill

Sign-off was run on the final database in part only, since its whole run takes about 90 minutes, and its DRC,
LVS and the rest are not run on this database (``signoff run signoff/lsg_highlight.toml -D
build=/var/cache/lsg-clean05 --only frozen,slack,clocks,placement``)::

    PASS  placement    3 of 3 items passed, 30 s
    PASS  frozen       4 of 4 items passed, 119 s
    FAIL  slack        29 of 30 items passed, 138 s
            fail setup/func/slow_1p08V_125C: -0.13221 ns (at least 0), u_shadow.wait_lane[16]$_DFF_P_/Q to
            u_shadow.step[7]$_DFF_P_/D; 3 of 16969 endpoints miss, by 0.195 ns in all

The frozen check passes: pins, pin order, outline and ports are the base's, so the pin copy ahead of the timing-driven
placement holds through every later stage. The own checks on the final database::

    utilization: 49.8% (72537 cells, 1116663 of 2242308 um2), at most 52%
    north_band density: 54.4%, at most 55%
    south_band density: 51.1%, at most 55%
    SCAN PASS: 8 chains of 973 974 973 974 973 974 974 860 registers
    SPINE CHECK PASS (gap 1 53.1%, gap 2 50.5%)

The worst path, from sign-off's report at slow: ``u_shadow.wait_lane[16]`` launches at 3.805 ns of clock insertion
and ``u_shadow.step[7]`` captures at 3.206 ns, so the path loses 0.60 ns to clock skew before its logic. Its data runs
through a buffer tree of the wait lane (0.96 ns), then a ``sg13g2_nand3_1`` driving 45.6 fF at 0.64 ns of slew
(0.61 ns), then ``place20842`` (``sg13g2_buf_8``, 336 fF, where the repair reported ``makeBufferedNet failed``) and
the step adder's carry chain of six ``a21o_1``. Each ECO round repaired these endpoints to zero slack on estimates
for the nets that it changed, and each of its detailed routes then lengthened them again, by 0.45 ns, 0.08 ns and
0.13 ns: the repair holds no setup margin (SETUP_SLACK_MARGIN = 0.0).

The aclk pads: 15 ``sg13g2_buf_8`` and one ``sg13g2_dlygate4sd3_1`` stand at the roots of the aclk tree. The pad
choice tries each pad in turn over the four cells of CLOCK_PAD_CELLS and keeps a change only when it lowers the larger
offset of the two corners, and it found none. ``make highlight-check-clocks`` on the final database::

    CLOCK func slow aclk - clk: +0.127 ns, at most 0.100
    CLOCK FAIL: aclk and clk mean insertion differ by 0.127 ns at slow in func
    CLOCK func typ aclk - clk: +0.046 ns, at most 0.100
    CLOCK func fast aclk - clk: +0.023 ns, at most 0.100
    CLOCK CHECK FAIL

(the shift mode gives the same figures). A trial on the final database with its extracted parasitics, one corner a
session (scripts/check_clocks.tcl's loading, each pad's cell changed in place with no placement or route), gives
aclk - clk at slow and fast for two of the pads:

.. list-table::
   :header-rows: 1

   * - ``aclk_pad_27825`` (now ``dlygate4sd3_1``)
     - ``aclk_pad_27824`` (now ``buf_8``)
     - slow
     - fast
   * - as built
     - as built
     - +0.127
     - +0.023
   * - ``dlygate4sd2_1``
     - as built
     - -0.183
     - -0.111
   * - as built
     - ``buf_2``
     - +0.106
     - +0.013
   * - ``dlygate4sd2_1``
     - ``dlygate4sd1_1``
     - -0.074
     - -0.070
   * - ``dlygate4sd2_1``
     - ``dlygate4sd2_1``
     - +0.006
     - -0.032

No change of one pad over the seven cells tried brings slow under 0.1 ns, and two pads changed together do, with
``sg13g2_dlygate4sd2_1``, which CLOCK_PAD_CELLS does not hold. The pad choice must therefore search changes of
several pads together and take the finer delay cell; the trial placed and routed nothing, so the figures hold only
as far as the changed cells' wires stay as they are.

Next, from these figures: the highlight's repairs with a setup margin that covers what the ECO's own detailed routes
add (0.08 and 0.13 ns in its last two rounds), and the aclk pad choice over pairs of pads with
``sg13g2_dlygate4sd2_1`` among its cells. Neither has been made or run. A separate stage on the saved routed database
was not chosen, because the detailed router read back from a saved database does not converge (flow/hold.tcl).
