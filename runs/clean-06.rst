clean-06: both revisions from a clean checkout, the highlight's ECO with a fourth round on the clock nets' own routes
=================================================================================================================

Commit 7da4c4f, a clean checkout with an empty build folder (/var/cache/lsg-clean06), ``make signoff NUM_CORES=8``,
started at 09:30 UTC. The commit lets only the ECO's third round mend the clocks (aclk pads, clock sinks over the slew
limit, leaf skew), and gives the highlight a fourth round (ECO_ROUNDS 4) that repairs on the routes alone, so that
every clock net is timed on its own extracted route (doc/plan.rst).

.. image:: clean-06/highlight_units.png

The picture is the highlight's final database of this run, coloured by unit (``scripts/unit_picture.py``).

The base
--------

Every stage of the base is byte for byte clean-05's: md5 of 3_1_global, 4_1_cts, 5_0_pads, 5_1_groute and 5_2_route
alike, 5_3_eco.odb ``29925eaf...`` and 6_final.gds ``90a57584...``, as in clean-03 to route-15. The ECO's change
leaves the base, with two rounds, as it was.

The highlight
-------------

Its stages to 5_2_route are byte for byte clean-05's (4_1_cts, 5_0_pads, 5_1_groute, 5_2_route compared), and its
first three ECO rounds are route-16's to the line. The fourth round, from the flow's own timer and extraction:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - on the routes of round 3
     - slow setup +0.150 ns; fast hold -0.031 ns, TNS -0.052 ns (route-16's final figures)
   * - repair on the routes alone
     - fast hold +0.054 ns, slow setup +0.150 ns; 10 instances added, moved or resized, 20 nets routed again,
       none of them a clock net
   * - final
     - ECO stage from 11:50 to 14:05 UTC; 0 route violations

Sign-off
--------

``make signoff`` went on to ``signoff run`` of both levels side by side at 14:07 UTC. The session's time ran out
while both DRC runs (about 4,100 s each in clean-05 and route-15) were still going, so the run was stopped there, at
about 14:50. Every other check of both levels had finished and passed, read from the run's console::

    both levels: lock, design, bench, size, structure, crossings, equiv, coverage, mutants, rtl, gatesim, grid,
                 macros, placement, parasitics, corners, electrical, slack, constrained, exceptions, sdc, clocks,
                 antenna, routing, power, ir, lvs: PASS
    lsg_highlight: frozen 4 of 4: PASS
    not ended: drc, and the checks that the run makes after it

.. list-table:: worst slack by mode and corner, ns (the timing reports of sign-off)
   :header-rows: 1

   * - Level
     - setup, func slow
     - setup, func typ
     - hold, func fast
     - hold, shift fast
   * - lsg
     - +0.036
     - +1.435
     - +0.051
     - +0.051
   * - lsg_highlight
     - +0.151
     - +1.725
     - +0.054
     - +0.054

The highlight's hold at fast, -0.031 ns in route-16, is +0.054 ns; its setup stays at +0.151 ns. LVS is clean on
both.

Sign-off again
--------------

The session's end stopped that sign-off during DRC. In the next session ``make signoff NUM_CORES=8`` was run again in
the same checkout at 15:26 UTC. Its content stamps found every stage's inputs unchanged, so it rebuilt nothing and
went straight to ``signoff run`` of both levels. The verdicts, from the run's console::

    PASS  drc          3 of 3 items passed, 3977 s
    SIGNOFF PASS lsg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 4019 s
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.15154, recorded as -0.12405 (within 0.135)
    SIGNOFF FAIL lsg_highlight (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check of the highlight passed, DRC (862 rules) among them, except ``record``: runs/signoff.csv still held
route-15's setup slack of -0.124 ns, and the new +0.152 ns lies outside the 2% band around it. The highlight's
figures were then recorded from this build (``signoff run signoff/lsg_highlight.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``, all eight checks passed) and committed, so
that the next ``make signoff`` compares against this run's figures. The highlight is not signed off by this run; its
release run follows on a clean checkout of the commit that holds the recorded figures.

.. list-table:: the highlight's recorded figures, route-15 and clean-06
   :header-rows: 1

   * - Figure
     - route-15
     - clean-06
   * - setup_slack_ns
     - -0.124054
     - 0.151537
   * - hold_slack_ns
     - 0.051042
     - 0.053906
   * - power_mw
     - 90.3304
     - 90.3523
   * - cell_area_um2
     - 1.11831e+06
     - 1.11851e+06
   * - wire_length_um
     - 3.81491e+06
     - 3.81456e+06
