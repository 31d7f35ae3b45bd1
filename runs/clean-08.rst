clean-08: make signoff from a clean checkout, with the RSZ-0074 retry that routes the named net again
====================================================================================================

The machine had been replaced, and no build folder was left. A clean clone of commit 0ddbf25 with an empty build
folder (/var/cache/clean49-build), ``make signoff`` with no setting, so every stage ran at the default of eight threads,
started at 14:01 UTC. While both revisions were in their global-route and detailed-route stages, the clone was
fast-forwarded to commit e2078bc (14:53), e142ae8 (15:01) and a67c048 (15:49 UTC), whose changes after 0ddbf25 are the
ECO's retry after RSZ-0074 (flow/hold.tcl), its tests and documents. flow/hold.tcl is an input of the ECO stage alone,
so no stage that had started read any of them, and the ECO stage, which started at 16:24 UTC, read a67c048's
flow/hold.tcl. The make's later steps read a67c048's Makefile and scripts.

Cause of clean-07's stop
------------------------

The resizer buffers a net along the global router's route of it and stops with RSZ-0074 where that route does not
reach every pin as the router now places them. On a routed design each ``global_route -start_incremental`` reads every
pin's grid cell again from the detailed router's access points, while a net keeps its route until a change to its own
cells moves one of those grid cells. A net that no round touches can therefore keep a route that misses a pin whose
access point a later detailed route moved. This was shown on ORFS's example design gcd with the installed OpenROAD
(in /tmp, outside the project; ``make probe-rerouting`` now repeats it):

- a load moved unseen by the router made ``rsz::rebuffer_net`` on its net stop with RSZ-0074 ("found route to 4 pins,
  expected 5"), the form of clean-07's stop;
- a move of the load in place inside the incremental session, and ending and starting the incremental route, left
  the stop: the router saves a net's pin cells when a change marks it, from the cells it has just read, so it finds
  no change and keeps the route. That is why commit 17e917b's retry did not clear clean-07's stop;
- taking a load off the net and putting it back, or moving a cell of the net away and back, each followed by an
  incremental route, gave a route through the moved load, and the buffering then returned. Taking the load off cut it
  out of the net's extracted network (every load 15 ps early, 28 ps less slew), so commit a67c048 moves a cell.

On the base's 5_0_pads.odb of this run (70,000 cells) a full global route took 252 s, and the new count of nets whose
route misses a pin (stale_routes) found 0 nets in 41 s, and 0 again after an incremental start: the count names no net
on a fresh route.

Layouts
-------

Both layouts repeated clean-07's and repair-05's eight-thread runs at every stage: the global-route stage ended at
-0.817 ns of setup at slow for the base (clk spread 1.303 ns after its repair) and -0.544 ns for the highlight, and
the detailed route of each left 0 violations after one antenna round.

.. image:: clean-08/base_route_units.png

The picture is the base's routed database of this run, ahead of its ECO, coloured by unit (``klayout -zz -r
scripts/unit_picture.py`` on its DEF). The file is byte for byte clean-07's picture of the same stage.

ECO
---

The ECO stage of both revisions started at 16:24 UTC. Its rounds, from the flow's own timer on each round's
extracted routes (slow setup WNS, then hold WNS at slow and fast, in ns), with the new count of nets whose global route
missed a pin at the round's start (stale_routes, from the second round on):

.. list-table::
   :header-rows: 1

   * - Revision, round
     - On the routes
     - After its repair
     - Changed
     - Stale routes at the start
     - RSZ-0074
   * - base, 1
     - -0.390, -0.063, -0.098
     - -0.083, +0.050, +0.050
     - 517 of 1,075 hold cells out; 712 instances, 324 nets
     - (full global route)
     - none
   * - base, 2
     - -1.002, -0.214, -0.175
     - -0.098, +0.069, +0.050
     - 205 instances, 455 nets routed again (5 clock nets)
     - 123 nets, 129 pins; store_read_enable among them
     - none
   * - highlight, 1
     - -0.454, -0.338, -0.089
     - +0.044, +0.052, +0.050
     - 1,052 of 1,829 hold cells out; 1,159 instances, 982 nets
     - (full global route)
     - none
   * - highlight, 2
     - -1.203, -0.277, -0.228
     - -0.076, +0.051, +0.051
     - 187 instances, 421 nets routed again (6 clock nets)
     - 208 nets, 212 pins
     - none
   * - highlight, 3
     - -0.228, +0.048, -0.049
     - +0.042, +0.073, +0.050
     - 96 instances, 198 nets routed again (9 clock nets)
     - 203 nets, every one of them stale at the second round's start too
     - none

Every figure and count of these rounds is clean-07's: the count of stale routes reads the router's files and changes
nothing. A route stays stale from round to round: the 203 nets of the highlight's third round are 203 of the 208 of
its second, the other five having been routed again as changed nets.

The base's second round ended its repair with this summary (reports/eco.rpt gathers them at the stage's end)::

    repair on the routes: 123 nets whose global route missed a pin at the start, 205 instances added, moved or
    resized, 455 nets routed again (5 clock nets), 137 kept nets given their guides back, 0 global routes after
    RSZ-0074, nets given a new global route after RSZ-0074: none, nets held from a repair: none

and had started with store_read_enable's route missing one of its loads::

    nets whose global route misses a pin at the round's start: 123 (5_3_eco_rerouted_stale_routes.rpt): ...
    store_read_enable: place23793/A

That is the net on which clean-07's fourth round stopped three rounds later: its route had already left a pin in the
second round, when no repair buffered it. The highlight's second round started with 208 such nets. Of the pins off
the routes, 87 of 129 in the base and 163 of 212 in the highlight are drivers' outputs (X, Y or Q), the rest inputs.
Which of them the first round's detailed route moved, and which the repair's changes to neighbouring cells, was not
read.

State at the landing
--------------------

When this record was written (19:20 UTC), the base was in its second round's detailed route (or its antenna
rounds) and the highlight in its third round's detailed route; no repair of either had stopped with RSZ-0074,
so the retry had not run. The session's landing stops the make, so this run gives no final database, no sign-off and
no views. In clean-07 the base's fourth round started about four hours after the ECO stage did, so the base's ECO
alone needs more than a session's landing window, and sign-off about 1.25 hours more. The build folder keeps every
stage up to both routed databases; a make resumed on it starts the ECO stage again from the start.
