clean-07: make signoff from a clean checkout with the default thread count
==========================================================================

A clean clone of commit 17e917b with an empty build folder (/var/cache/clean42-build), ``make signoff`` with no
setting, so every stage ran at the new default of eight threads, started at 20:22 UTC. At 21:28 UTC, while both
revisions were in their detailed route, the clone was fast-forwarded to commit 58dfd4d, whose changes after 17e917b
are the bench's ``shadow`` case, its generator and documents; no input of any stage differs between the two commits,
so the make's later steps would read 58dfd4d's bench cases.

Both layouts repeated the eight-thread runs of repair-05 at every stage that both reached: the base's global route
ended at -0.817 ns of setup at slow with a clk spread of 1.303 ns, its detailed route with 0 violations, and its ECO's
first round at -0.083 ns (hold +0.050 ns at both corners) with the same 517 of 1,075 hold cells taken out and the same
712 instances changed. The highlight's global route ended at -0.544 ns, and its ECO's first round took out 1,052 of 1,829 hold
cells and changed 1,159 instances, as in repair-02 to repair-05.

.. image:: clean-07/base_route_units.png

The picture is the base's routed database of this run, ahead of its ECO, coloured by unit
(``klayout -zz -r scripts/unit_picture.py`` on its DEF): the arrangement of repair-05 and release 1.0.

The ECO rounds, from the flow's own timer on each round's extracted routes (slow setup WNS, then hold WNS at slow
and fast, in ns):

.. list-table::
   :header-rows: 1

   * - Revision, round
     - On the routes
     - After its repair
     - Changed
     - Global routes after RSZ-0074
   * - base, 1
     - -0.390, -0.063, -0.098
     - -0.083, +0.050, +0.050
     - 712 instances, 324 nets
     - none (no incremental route)
   * - base, 2
     - -1.002, -0.214, -0.175
     - -0.098, +0.069, +0.050
     - 205 instances, 455 nets routed again (5 clock nets)
     - 0
   * - highlight, 1
     - -0.454, -0.338, -0.089
     - +0.044, +0.052, +0.050
     - 1,159 instances, 982 nets
     - none (no incremental route)
   * - highlight, 2
     - -1.203, -0.277, -0.228
     - -0.076, +0.051, +0.051
     - 187 instances, 421 nets routed again (6 clock nets)
     - 0
   * - highlight, 3
     - -0.228, +0.048, -0.049
     - +0.042, +0.073, +0.050
     - 96 instances, 198 nets routed again (9 clock nets)
     - 0
   * - highlight, 4
     - +0.032, +0.020, -0.052
     - +0.032, +0.074, +0.051
     - 17 instances, 42 nets routed again (no clock net)
     - 0

The highlight's rounds are repair-04's to the figure. No repair of either revision stopped with RSZ-0074, so the
retry did not run. Each detailed route of the ECO was followed by antenna rounds, each a further pass of the router
of 7 to 12 minutes: the base's first route found 92, 8, 1, 1 and 0 nets over the antenna rules, its second 15, 2, 1
and 0, and the highlight's 107, 4 and 0, then 15, 2 and 0, then 1 and 0. With both revisions at eight threads on 15 cores, the
ECO stages had run for three hours when this record was written (about 01:55 UTC), the base in its third round and
the highlight in its fourth round's detailed route.

The session's end stopped the make there, so this run has no final database, sign-off, own check or view yet. Its
build folder keeps every stage up to the routed databases, and ``make signoff`` in the same checkout starts again
from the ECO stage of each revision.
