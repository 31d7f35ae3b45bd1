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

The session's end stopped the make there. Its build folder kept every stage up to the routed databases.

Resumed from the ECO stage
--------------------------

On 2027-01-01 at 02:36 UTC a new clone of commit cdfd3bb (whose changes after 58dfd4d are this record, its picture,
the run index and the README) was given the same build folder, and ``make signoff`` with no setting found every
stage's hash unchanged up to the routed databases and started the ECO stage of both revisions again, from the start,
at eight threads each. The rounds repeated the figures above, and went on:

.. list-table::
   :header-rows: 1

   * - Revision, round
     - On the routes
     - After its repair
     - Changed
     - Global routes after RSZ-0074
   * - base, 3
     - -0.231, +0.061, (fast not printed)
     - +0.082, +0.061, (fast not printed)
     - 138 instances, 288 nets routed again (9 clock nets)
     - 0
   * - base, 4
     - -0.148 (slow setup, before the repair)
     - none: the setup repair stopped
     - none
     - 3, and the repair stopped a fourth time

The ECO report prints the fast corner's hold only in the stage's final summary, which the base did not reach.

**The base's ECO failed.** In its fourth round, repair_design changed nothing, and ``repair_timing -setup`` (5
endpoints under the 0.15 ns margin, the worst u_keystore.last_gate.gate/GATE) stopped with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_shadow.read_enable$_SDFF_PN0_/Q' and net
    'store_read_enable' at grid (652050, 859950): found route to 7 pins, expected 8

the net, driver and grid of the twelve-thread failure that commit 17e917b answered. The retry routed the changed
nets globally and ran the repair again three times; each stopped the same way, and the fourth stop ended the stage
(``Error: eco.tcl, 625 RSZ-0074``) after 14,775 s. So routing the changed nets again does not clear a stop on this
net, whose route the round does not change. The make then wrote no base final database, ran no sign-off of either
revision (the highlight's reads the base's), and failed ``views`` (no base final database) and ``compare-views`` and
``compare-views-bad`` (no base LEF), as they should on a missing input. ``make signoff`` exited with 2 at 06:47 UTC.
Commit 803c669 changes the retry to hold the named net from the repair; no ECO round has run it yet.

**The highlight** ended its four rounds as in repair-04 (+0.032 ns of setup, +0.074 ns and +0.051 ns of hold at slow
and fast on the flow's timer), wrote its final database and GDS at 06:26 UTC, and ``make highlight-views`` in the
make wrote its LEF, netlist, three SPEFs, three Liberty models and two SDCs. From flow/final.tcl's report
(reports/final.rpt):

.. code-block:: text

    slow setup WNS 0.032 ns, TNS 0.000 ns, hold WNS 0.073 ns, hold TNS 0.000 ns
    fast setup WNS 2.272 ns, TNS 0.000 ns, hold WNS 0.051 ns, hold TNS 0.000 ns
    clk   slow  insertion mean 3.985 ns, min 3.523, max 4.431, spread 0.907
    aclk  slow  insertion mean 4.118 ns, min 3.975, max 4.206, spread 0.231
    aclk - clk at slow: -0.030 ns at the crossing registers, +0.133 ns over every register
    aclk - clk at fast: +0.031 ns at the crossing registers, +0.032 ns over every register

.. image:: clean-07/highlight_final_units.png

The picture is the highlight's final database of this run, coloured by unit as above.

Since the make could not sign the highlight without the base, its layout checks were run apart from the make, in a
folder of their own: ``signoff run signoff/lsg_highlight.toml -j 4 -D build=build --out
build/signoff/lsg_highlight.preview --only`` with every check but the function checks (which CI runs), ``frozen``
and ``levels`` (which read the base), ``goals``, ``faults``, ``rebuilt`` and ``record``. When this record was written (08:00 UTC), 22 of those 23 checks
had passed: placement, structure, size, antenna, grid, crossings, equiv, parasitics, electrical, slack (30 of 30
items), corners (12 of 12), routing, macros, power, lvs, exceptions, constrained, clocks (16 of 16), sdc, ir, gatesim
(24 of 24) and rtl. ``drc`` had not ended: one of its decks had run for 61 minutes beside CI. The session's end stops
it, so the highlight's DRC of this database is not judged here. None of this is a sign-off: only a whole run of the
level, with ``frozen`` against the base, is.
