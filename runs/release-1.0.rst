release-1.0: both revisions signed off from one make signoff on a clean checkout, and the release runs
=====================================================================================================

Commit b334af5, a clean checkout (``git status`` empty) in the checkout of run clean-06, with that run's build folder
(/var/cache/lsg-clean06). Clean-06 built every stage of both revisions from a clean checkout of commit 7da4c4f with an
empty build folder. Between 7da4c4f and b334af5 only runs/ and the docs changed: runs/signoff.csv took the highlight's
figures of clean-06, so that ``signoff``'s record check compares against them (runs/clean-06.rst).

``make signoff NUM_CORES=8`` at 16:57 UTC: its content stamps found every stage's inputs unchanged and rebuilt none,
then it ran ``signoff run`` of both levels side by side, the own checks of both revisions with their bad cases, the
views of both revisions (stamped, and unchanged since clean-06 built them) and their pin comparison. Exit status 0,
no step failed, at 18:24 UTC. ``make release NUM_CORES=8`` followed at 18:25 UTC.

Layout pictures: the base is run clean-03's (``clean-03/units.png``) and the highlight is run clean-06's
(``clean-06/highlight_units.png``). Drawn again from this build's final DEFs with ``scripts/unit_picture.py``, both
came out byte for byte those files, so they are not committed twice.

.. image:: clean-03/units.png

.. image:: clean-06/highlight_units.png

Verdicts
--------

From the run's console::

    PASS  drc          3 of 3 items passed, 4184 s
    SIGNOFF PASS lsg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 4241 s
    SIGNOFF PASS lsg_highlight: 31 passed; not applicable: rebuilt, levels, faults

Not applicable, with signoff's reasons: ``frozen`` for the base (it has no earlier revision to hold), ``rebuilt``
(no view is committed), ``levels`` (one flat level), ``faults`` (no project fault listed).

Worst paths
-----------

.. list-table:: worst slack by check, from the sign-off's slack check
   :header-rows: 1

   * - Level
     - Check
     - Slack (ns)
     - Path
   * - lsg
     - setup, func, slow
     - +0.036
     - ``u_decimate.read_frame`` to ``u_shadow.step[7]``
   * - lsg
     - hold, func and shift, fast
     - +0.051
     - ``u_decimate.write_address[1]`` to ``u_keystore.frame0_bank2.macro/A_ADDR[1]``
   * - lsg_highlight
     - setup, func, slow
     - +0.152
     - ``u_shadow.wait_lane[16]`` to ``u_shadow.step[7]``
   * - lsg_highlight
     - hold, func and shift, fast
     - +0.054
     - ``u_shade.term_sum_30[17]`` to ``u_active.active[13]`` (scan data pin)

Before and after
----------------

.. list-table:: the highlight, route-15 (last whole sign-off before) and release-1.0
   :header-rows: 1

   * - Figure
     - route-15
     - release-1.0
   * - setup, slow, func
     - -0.124 ns
     - +0.152 ns
   * - hold, fast
     - +0.051 ns
     - +0.054 ns
   * - clock-pin slew, typical
     - 158.3 ps (limit 150)
     - 126.6 ps
   * - aclk - clk, slow / typical / fast (make check-clocks)
     - +0.029 / -0.015 / -0.023 ns
     - +0.055 / +0.001 / -0.013 ns
   * - power on the workload, typical
     - 90.33 mW
     - 90.35 mW
   * - placed cells, area
     - 72,624, 1,118,305 um2
     - 72,637, 1,118,514 um2
   * - verdict
     - FAIL (setup, clocks)
     - PASS

The base's figures are clean-03's: setup +0.036 ns, hold +0.051 ns, 88.19 mW, 69,627 cells.

Own checks in the same make
---------------------------

Both revisions: utilization and band density (base 48.1%, north 54.3%, south 50.3%; highlight 49.9%, 54.6%,
51.1%), scan shift through every chain of the final netlist (base chains of 952 or 953 registers on clk and 827 on
aclk; highlight 973 or 974 and 860), the four-state reset check, the spine check (base gaps 50.0% and 49.5%,
highlight 53.1% and 50.5%), the clock check (aclk - clk in the table above; base +0.002, -0.006 and +0.008 ns), the
GDS layer check, and every bad case of them, which failed as it must. ``make compare-views``: ``LEF PINS MATCH: 230
pins with 297 shapes, outline 2640 BY 1292``; ``make compare-views-bad`` failed on the pin moved by one track.

Release runs
------------

``make release NUM_CORES=8`` ran ``signoff run --release`` on both levels side by side, from 18:25 to 18:48 UTC, in
build/signoff/lsg.release and build/signoff/lsg_highlight.release, and exited with status 0::

    SIGNOFF PASS lsg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lsg_highlight: 31 passed; not applicable: rebuilt, levels, faults

Both reports carry ``release: true`` with no check left out. In the release runs DRC ran 590 of the kit's rules in
1,249 s and 1,400 s, with signoff's note ``the kit's extra rules were not run: this is a release of over 10,000
cells``; the full deck of 862 rules ran, clean, in the sign-off runs of ``make signoff`` above. Both runs noted that
density was not checked, and that the kit's SRAMs are black boxes to DRC and LVS.
