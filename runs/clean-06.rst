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
both. Not run to the end: DRC of both, the verdicts, the own checks of both revisions after sign-off, the views and
their comparison, and ``make release``. The highlight is therefore not signed off by this run. The layouts are built
and saved in the build folder, so ``make signoff`` in the same checkout takes up at sign-off.
