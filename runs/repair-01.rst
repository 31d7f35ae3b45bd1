repair-01: both revisions laid out from the repaired RTL
========================================================

The RTL of commit 47d422e (the commit kept across the core reset, the decimator's saturating position and the key
image bound of the read frame) with eco/rtl.patch for the highlight, the pins from flow/pins.tsv and the flow of
release 1.1 (routability-driven placement, Metal2 to Metal5 held back 65%, 35%, 15% and 0%). ``make signoff
NUM_CORES=8`` in a build folder that was empty but for the synthesized netlist, started at 15:33 UTC on commit
970918c (its last layout input, the comment in ``flow/lsg_func.sdc``), both layouts side by side.

Base
----

The stages to the tree took 13 minutes. The tree stage padded aclk to +0.001 ns (slow) and -0.053 ns (fast)
against clk at the crossing registers, and the pads stage's global route ended with no overflow and the pads
chosen again at -0.183 and -0.013 ns. The global-route stage routed with no overflow (Metal2 51.9%, Metal3 49.0%,
Metal4 16.8%, Metal5 20.1%) and took 139 minutes, most of it in hold repair, which inserted buffers at about one
endpoint an iteration for 1,100 iterations. Repair left::

    slow setup WNS -0.870 ns, TNS -36.258 ns, hold WNS 0.079 ns, hold TNS 0.000 ns
    fast setup WNS 1.863 ns, TNS 0.000 ns, hold WNS -0.170 ns, hold TNS -0.449 ns

against -0.463 ns at slow in r11-base. Timed again on placement estimates, the worst endpoints are the normal unit's
interpolation registers (``u_normal.lerp_block_15``, ``lerp_base_15``, -1.30 ns), the light plane's numerator sums
(-0.91 ns), ``u_normal.bank2`` A_MEN (-0.81 ns) and the enable of ``u_active.u_frame_gate`` (-0.69 ns). The
placement is release 1.0's in outline: settings in the north band's middle, lighting and shader at its east end,
normal and plane units in the south band.

.. image:: repair-01/base_groute_units.png

Detailed route took 38 minutes and ended with ``0 violations, antenna repair rounds after it: 1``. The ECO's first
round read the extracted routes at::

    slow setup WNS -2.070 ns, TNS -126.284 ns, hold WNS -0.085 ns, hold TNS -0.530 ns
    fast setup WNS 1.878 ns, TNS 0.000 ns, hold WNS -0.152 ns, hold TNS -0.557 ns

and its repair reached -0.464 ns on one endpoint with hold met at both corners. With every wire taken out, the
incremental global route then stopped on congestion (GRT-0232), where the global-route stage's full route of the same
design had converged, so the whole make stopped there. Commit 6501429 routes the design again in full in that case,
and the ECO was started again from the routed database (``make signoff-revision NUM_CORES=8``). Its full global
route ended with no overflow, and its first detailed route was down to 256 violations when the session stopped, so
the base has no final database, clock check or sign-off from this run.

Power of the routed database, before the ECO, from a copy of signoff/lsg.toml whose ``[files]`` name 5_2_route.odb,
``--only power``, in the level's window::

    figures: power_mw=76.131

.. list-table:: Base, power at typical in the window, mW
   :header-rows: 1

   * - Group
     - release 1.0 (power-01)
     - routed, repair-01
   * - total
     - 126.63
     - 76.13
   * - clock tree buffers and delay cells
     - 26.97 (clock network)
     - 24.31
   * - flip-flops and latches
     - 43.81
     - 37.50
   * - logic, repair and hold buffers
     - 11.69
     - 11.90
   * - SRAM macros
     - 44.16
     - 2.34

The total is 39.9% below release 1.0's, against the goal of 25% (94.97 mW). The ECO adds hold and repair buffers,
which this figure does not hold.

Highlight
---------

The pads stage's global route overflowed 32 edges (Metal3 11, Metal4 2, Metal5 19), every one in the channel below
the falloff table at x = 2,406 to 2,450 um, y = 750 to 900 um, and the stage stopped::

    Metal3          460847        249145           54.06%             1 /  0 / 11
    Metal5          742567        198865           26.78%             1 /  0 / 19
    [ERROR GRT-0116] Global routing finished with congestion.

With Metal3 held back 25% for the highlight (commit 53f4b17), restarted from the tree's database, both global routes
ended with no overflow, but repair at global route collapsed. Setup repair stopped at -1.269 ns on
``u_light.light_sum_25[16]``, hold repair then inserted 1,240 buffers, and the stage ended at::

    slow setup WNS -3.483 ns, TNS -222.917 ns, hold WNS 0.062 ns, hold TNS 0.000 ns
    fast setup WNS 1.960 ns, TNS 0.000 ns, hold WNS 0.028 ns, hold TNS 0.000 ns

The saved database routed globally again in a session of its own gives -2.324 ns at ``u_shadow.step[16]``, through a
placement buffer tree on ``u_shadow.wait_lane[16]`` (an sg13g2_buf_2 at 155 fF, 1.64 ns) and a hold delay cell of
1.05 ns, and ``u_light.light_sum_25`` from the active shading bank at -1.6 ns. clk spreads over 1.815 ns at slow
(4.091 to 5.905 ns) against the base's 1.458 ns.

The picture shows the cause. The routability-driven placement moved most of the lighting unit (olive) and part of the
settings into the south band's middle, across the spine from the active settings and the shader that it exchanges
data with, and spread the shadow unit along both band edges. r11-highlight, from nearly the same RTL, kept the lighting
unit in the north band's east end (runs/r11-highlight/route_units.png). The congestion in the channel below the falloff table drove that
spreading, so the next layout of the highlight needs the lighting unit held in the north band (a region or a soft
guide) and the channel relieved, rather than another layer adjustment.

.. image:: repair-01/highlight_groute_units.png

The highlight's run was stopped in detailed route, so that the base's run had the cores.

A placement of the same netlist without routability (``make highlight-groute PLACE_ROUTABILITY=0 NUM_CORES=4`` in a
separate clone and build folder) puts the same cluster of lighting unit, settings and unassigned cells in the south
band's middle, so the routability-driven spreading is not what moves it. The lighting unit's dot products take the
normal from the south band and the light and half vectors (96 bits of the active set) from the north, and this
netlist's placements take the settings across the spine rather than the normal, as r11-highlight's did. That
placement's pads stage overflowed 6,389 edges (Metal2 361, Metal4 6,028, all vertical, over the spine), as the base's
stock placement did in r11-base, so routability-driven placement stays.

.. image:: repair-01/highlight_stock_place_units.png

Not run
-------

The base's ECO to its end, final database, sign-off and views. The highlight's detailed route, ECO, sign-off and
views. The frozen check of the new base against release 1.0's base
database, whose build is not on this machine.
