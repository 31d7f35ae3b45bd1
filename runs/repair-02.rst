repair-02: the highlight's lighting unit held in the north band, and the base's ECO to its end
==========================================================================================

The RTL of commit 47d422e, as in repair-01, in the build folder of repair-01. The base went on from its routed
database of repair-01 (``make final NUM_CORES=8``, started at 21:22 UTC): no input of its earlier stages changed, so
make ran the ECO stage again from its start, with the full global route that commit 6501429 added. The highlight was
placed again with ``flow/place_cluster.tcl`` and laid out from there (``make highlight-groute NUM_CORES=8``, then
``make highlight-final NUM_CORES=8``).

Highlight placement
-------------------

In repair-01 the highlight's lighting registers were placed in the north band, but most of the logic that feeds them
went to the south band's middle. Experiments on the highlight's database after the power grid (three threads each,
in a scratch folder; not kept):

- A placement region for the lighting unit's cells (odb region and group, inclusive or suggested): the placer
  counted every macro as fixed area inside the region (``Utilization: -1.579 %``), its overflow in the region stayed
  at 1.189 and both runs stopped with GPL-0307 (divergence). Regions are not usable in this placer here.
- The first pass of flow/place.tcl (pins skipped) leaves the lighting unit's cone of logic (235 registers and 5,787
  cells back to other registers, macros and ports) in the north band. The second pass, with the pins, starts from a
  new quadratic placement and moves most of it south. A second pass with ``-skip_initial_place`` keeps it north but
  also keeps the first pass's arrangement, which ignores the pins (shader and settings in the south band): not used.
- flow/place.tcl's two passes, then the cone (6,378 cells after the second pass) mapped into the box 1,600 to 2,380
  um by 775 to 1,150 um, keeping its order in x and y, and a third pass with ``-skip_initial_place``: 6,338 of the
  cone's cells stay in the north band and the half-perimeter wire length falls from 2.550 to 2.419 m.

The third kind is flow/place_cluster.tcl, which the highlight now uses (mk/highlight.mk); the base keeps
flow/place.tcl, so its stamps and layout are unchanged. In the highlight's run, 6,097 of the 6,378 cells stand inside
the box after the third pass, and the stage took 949 s at eight threads (237 s before).

.. image:: repair-02/highlight_groute_units.png

The lighting unit (olive) stands between the settings and the shader in the north band's east end, as in
r11-highlight. The stages to global route took 25 minutes. The pads stage's global route ended with no overflow
(Metal2 53.9%, Metal3 47.9%, Metal4 16.4%, Metal5 16.6%), and the global-route stage, 11 minutes, left::

    slow setup WNS -0.544 ns, TNS -3.017 ns, hold WNS 0.116 ns, hold TNS 0.000 ns
    fast setup WNS 2.218 ns, TNS 0.000 ns, hold WNS 0.040 ns, hold TNS 0.000 ns

against -3.483 ns in repair-01 and -0.870 ns in the base's global-route stage. clk spreads over 0.648 ns at slow
(repair-01: 1.815 ns). With no overflow and setup within the ECO's reach, the highlight went on to detailed route.

Base
----

The first ECO run from repair-01's routed database repeated repair-01's first round exactly (extracted -2.070 ns,
repaired to -0.464 ns with hold met), then routed every net globally in full after the incremental route stopped
on congestion, as commit 6501429 does. Its first detailed route ended with 0 violations, but each antenna round after
it routed all 71,473 and then 70,522 nets globally again (``GRT-0009 rerouting 71473 nets``), the detailed router
started again from 89,333 violations, and the antenna violations grew from 74 to 201. The incremental router that
the failed route left open marks every net whose wires change. The run was stopped in its third detailed route after
two and a half hours.

Commit 46dc5ae routes the ECO's first round globally in full from the start, since every wire is taken out anyway.
From the same routed database, the ECO then took 77 minutes (eight threads, beside the highlight's stages): the
antenna rounds after its first detailed route rerouted 73 and then 3 nets, and the report reads::

    ECO: 880 instances added, moved or resized, 313 nets changed
    antenna repair rounds after the detailed route: 2
    extracted:     slow setup WNS -1.518 ns, TNS -41.995 ns, hold WNS -0.364 ns; fast hold WNS -0.218 ns
    after repair:  slow setup WNS -0.274 ns, TNS -0.332 ns, hold WNS 0.054 ns; fast hold WNS 0.050 ns
    repair on the routes: 283 instances added, moved or resized, 703 nets routed again (23 clock nets)
    antenna repair rounds after the second detailed route: 2
    detailed route after the ECO: 0 violations, 0 nets that break the antenna rules

The final stage (flow/final.tcl, on its own extraction) gives::

    slow setup WNS -0.361 ns, TNS -3.658 ns, hold WNS 0.036 ns, hold TNS 0.000 ns
    fast setup WNS 2.023 ns, TNS 0.000 ns, hold WNS 0.032 ns, hold TNS 0.000 ns
    slew, capacitance and fanout violations: none
    instances: 173254, of which fill 101329

and the GDS check passed. Setup is missed at slow on 23 endpoints. The worst, -0.368 ns (timed again on the final
slow SPEF with propagated clocks), is the enable of the active set's frame clock gate ``u_active.u_frame_gate``
from ``vin_sof``: the input arrives 2.700 ns after the port registers' clock (3.979 ns), while the gate's own clock
pin, ahead of the 1,000 registers that it clocks, is at 1.512 ns. The path runs from the video pins at the south
band's west end to the gate in the north band through two sg13g2_buf_16 on 0.178 and 0.224 pF of wire, 1.56 ns in
all. repair_timing held it at -0.274 ns for over 200 iterations in the repair on the routes. The cells on it stand
far apart: the input buffer and the NAND beside the pin at (0, 396 um), the second sg13g2_buf_16 at (545, 847), the
sg13g2_o21ai_1 that forms the enable and its sg13g2_buf_8 at (1,740, 850) in the north band, and the gate itself at
(1,164, 507) at the south band's top, about 3.1 mm of wire against 1.3 mm from the pin to the gate. The enable also
feeds the three other clock gates of the active set (shading, light plane, shadow plane) in the north band, at
x = 908 to 2,116 um, and the o21ai stands between them. A copy of the o21ai and its buffer beside the frame gate
would take the frame gate's branch straight from the pin; this was not tried in this run.

The frame gate clocks 43 registers in three groups far apart: ``u_active.shadow_gain`` in the south band
(x = 726 to 889 um, y = 329 to 427 um), ``mesh_last_row`` and ``mesh_last_column`` in the north band's east part
(x = 1,730 to 1,780 um, y = 805 to 835 um) and ``width`` and ``height`` in its west part (x = 530 to 703 um,
y = 850 to 926 um). Detailed placement left the gate in the north band at (1,158, 847); the tree stage moved it to
(1,164, 507), below the spine, between its sinks, as it moved the other three gates of the active set to the middle
of theirs. The enable path therefore doubles back across the spine, and the leaf net
``clknet_3_6_0_u_active.frame_clk`` runs from an sg13g2_buf_8 at (1,651, 507) across the spine to five of the
``mesh_last`` registers, which is where sign-off reads the clock-pin slew of 575.96 ps at typical (below). One gate
for each group, or the gate kept in the north band, would shorten both.
 The other misses,
-0.08 ns and less, are the lighting unit's dot-product sums (``u_light.half_sum_25``, ``light_sum_25``), the normal
unit's interpolation registers (``u_normal.lerp_block_15``) and the A_MEN pins of ``u_normal.bank0`` and ``bank2``.
The base's two ECO rounds do not include the third round's useful skew and clock mending that the highlight has.

Base sign-off
-------------

``make signoff-revision NUM_CORES=6`` on the final database, beside the highlight's ECO::

    FAIL  slack    setup/func/slow_1p08V_125C: -0.36759 ns, vin_sof to u_active.u_frame_gate.gate/GATE;
                   23 of 16872 endpoints miss, by 1.21 ns in all
    FAIL  clocks   port_skew/func/slow_1p08V_125C/clk: 0.51125 ns (at most 0.5), vout_g[1] at 3.276, mean 3.787
                   slew/func and slew/shift at typical: 575.96 ps (at most 150), u_active.mesh_last_row[4]; 11 of 7616 pins
    FAIL  record   cell_area_um2 1.1173e+06 (recorded 1.0782e+06), power_mw 76.221 (88.188),
                   setup_slack_ns -0.36759 (0.036209), wire_length_um 3.9471e+06 (3.7044e+06)
    PASS  drc 3 of 3 (2,444 s, density not checked), lvs 12 of 12, gatesim 24 of 24, equiv, ir, power, goals 5 of 5,
          electrical, antenna, routing, macros, crossings, sdc, bench, coverage, mutants and the rest
    SIGNOFF FAIL lsg (not signed off): 27 passed; failed: slack, clocks, record

    figures: cell_area_um2=1.1173e+06 wire_length_um=3.9471e+06 power_mw=76.221 setup_slack_ns=-0.36759
             hold_slack_ns=0.032075 timed_endpoints=33948

Power at typical in the window, by group (scripts/power_units.py on sign-off's instances.tsv): flip-flops and
latches 37.48 mW, clock tree 24.24 mW, logic with repair and hold buffers 12.09 mW, SRAM macros 2.34 mW, 76.22 mW in
all. Of the own checks that the target runs after sign-off, check-final failed::

    utilization: 49.8% (71911 cells, 1117253 of 2242308 um2), at most 52%
    north_band density: 57.3%, at most 55%
    FAIL: north_band density 57.3% is over 55%
    south_band density: 50.7%, at most 55%

and its scan flush passed (8 chains). check-clocks passed (aclk - clk +0.030 ns at slow at the 1,908 crossing
registers with sg13g2_buf_4 drivers; +0.205 ns at slow and +0.157 ns at typical from sharp edges at the pins,
reported), and so did check-spine, check-pins, xcheck, the power window and every bad case.

Not run
-------

The highlight's ECO to its end (it was in its second round at the stop, after +0.140 ns at slow with hold met on the
first round's extracted routes), its final database and sign-off; a clean ``make signoff`` of both; the views.
