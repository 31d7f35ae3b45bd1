repair-03: four ECO rounds and the clock-gate delay in both revisions; the highlight signed off
================================================================================================

The RTL of commit 47d422e, as in repair-01 and repair-02, in the same build folder. Both revisions went on from
their routed databases of repair-02 (``make final NUM_CORES=8`` and ``make highlight-final NUM_CORES=8``); only the
ECO stage's inputs had changed, so make ran the ECO stage from its start and then the final stage.

The ECO of commit 41859dc, with the split of long nets in every round of commit 8f6dee6:

- the base repairs in four rounds with 0.15 ns of setup margin, as the highlight does (flow/config.mk);
- the first round moves the leading delay cells of a clock gate's branch ahead of the gate when the gate fails
  enable setup (delay_gate_clocks, flow/late_clocks.tcl);
- port registers on functional port paths are held within CLOCK_PORT_EARLY_FUNC (0.45 ns) of their clock's mean,
  in the first round and again in the third (delay_early_port_registers, flow/eco.tcl);
- every repair on the routes splits the signal nets that its extracted routes put over a slew or capacitance limit.
  In repair-02's highlight the later rounds' resizing left one bit of the normal unit's write data at 0.79 ns of
  slew at A_DIN[4] of bank2 and bank3, against 0.60, and that layout's sign-off failed on it.

Highlight
---------

The ECO took 5,528 s at eight threads, beside the base's. Its report (``reports/eco.rpt``)::

    routed, before the ECO:         slow setup WNS -0.454 ns, TNS -6.676 ns, hold WNS -0.338 ns; fast hold WNS -0.089 ns
    after the first repair:         slow setup WNS  0.044 ns, hold WNS 0.052 ns; fast hold WNS 0.050 ns
    ECO: 824 instances added, moved or resized, 463 nets changed
    second round, extracted:        slow setup WNS -1.124 ns, TNS -127.644 ns; fast hold WNS -0.103 ns
    after its repair:               slow setup WNS  0.151 ns; fast hold WNS 0.050 ns
    repair on the routes: 129 instances added, moved or resized, 343 nets routed again (11 clock nets)
    third round, extracted:         slow setup WNS -0.158 ns; fast hold WNS 0.047 ns
    after its repair:               slow setup WNS  0.154 ns; fast hold WNS 0.050 ns
    repair on the routes: 28 instances added, moved or resized, 89 nets routed again (12 clock nets)
    fourth round, extracted:        slow setup WNS -0.058 ns; fast hold WNS -0.023 ns
    after its repair:               slow setup WNS  0.151 ns; fast hold WNS 0.050 ns
    repair on the routes: 27 instances added, moved or resized, 60 nets routed again (0 clock nets)
    detailed route after the ECO: 0 violations, 0 nets that break the antenna rules

No clock gate missed enable setup, so no delay cell moved; three long nets were split in the first round and seven
in the second; the third round delayed three of six failing capture leaves. The final stage gives::

    slow setup WNS 0.155 ns, TNS 0.000 ns, hold WNS 0.075 ns, hold TNS 0.000 ns
    fast setup WNS 2.343 ns, TNS 0.000 ns, hold WNS 0.050 ns, hold TNS 0.000 ns
    slew, capacitance and fanout violations: none
    instances: 175394, of which fill 101044
    clk slow insertion mean 3.927 ns, spread 1.050; aclk slow mean 4.070 ns, spread 0.277
    aclk - clk at slow: -0.033 ns at the crossing registers

.. image:: repair-03/highlight_final_units.png

The final database, standard cells coloured by unit as in the README's picture.

Sign-off of the highlight (``signoff run signoff/lsg_highlight.toml -j 6 -D build=build``, run on its own since the
base had no final database of this flow)::

    PASS  slack        30 of 30: setup/func/slow +0.15524 ns (u_active.active[103] to u_light.half_sum_25[12]),
                       hold/func/fast +0.049891 ns, hold/shift/fast +0.049915 ns
    PASS  clocks       16 of 16: clock-pin slew 134.12 ps at typical (at most 150); port skew 0.347 ns on clk in func
                       at slow (at most 0.5), 0.393 ns in shift (at most 0.6)
    PASS  electrical   19 of 19: worst slew u_normal.bank3.macro/A_ADDR[1] 0.4914 ns (at most 0.5952)
    PASS  power        77.83 mW at typical on test=highlight_workload
    PASS  ir           VSS 0.132%, VDD 0.141% (at most 3%)
    PASS  drc 3 of 3 (density not checked), lvs 12 of 12, gatesim 24 of 24, equiv, frozen 4 of 4, mutants, rtl,
          coverage, bench, macros, routing, antenna, crossings, sdc, constrained, exceptions and the rest
    PASS  record       17 of 17
    SIGNOFF PASS lsg_highlight: 31 passed; not applicable: rebuilt, levels, faults

    figures: cell_area_um2=1.1523e+06 wire_length_um=3.9785e+06 power_mw=77.826 setup_slack_ns=0.15524
             hold_slack_ns=0.049891 timed_endpoints=34676 synth_cells=1.2041e+05

The figures were recorded in runs/signoff.csv first (``signoff run ... --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``), so the record check compares with this
layout. Of the highlight's own checks (each ``make highlight-<check>`` of the sign-off target, and the GDS check),
check-final failed and every other check and bad case passed::

    utilization: 51.4% (74336 cells, 1152311 of 2242308 um2), at most 52%
    north_band density: 55.8%, at most 55%
    FAIL: north_band density 55.8% is over 55%
    south_band density: 53.2%, at most 55%

check-clocks gave aclk - clk -0.033, +0.011 and +0.036 ns at slow, typical and fast at the 1,974 crossing registers
with sg13g2_buf_4 drivers, and +0.142 ns at slow from sharp edges at the pins.

Base
----

The base's first ECO run of this flow stopped at the start of its fourth round::

    nets renamed, since a cell had their name: 6
    Error: eco.tcl, 484 nets that share a cell's name were left for the repair on the routes

The third round's clock split and buffers had named six new nets after their cells, and they were routed under
those names. The repair on the routes stopped on them rather than rename routed nets, which had broken the detailed
router's connectivity in route-13 (DRT-0206). Its first three rounds had gone as planned: the gate delay took the
frame clock gate's enable from -0.578 to +0.130 ns with three delay cells (clock_balance_27934, 27935 and 27936),
while the worst setup of its 43 registers went from -1.649 to -1.273 ns ahead of the round's repair; the first repair reached
+0.060 ns at slow with hold met, and the third round delayed 46 of 59 failing capture leaves and reached +0.106 ns.
The key store's ``last_gate`` missed enable setup by 0.555 ns, but its branch has no delay cell of its own.

Commit 7e04810 has each round rename the nets that its own changes named after their cell, after taking their wires,
so that they are routed under their new name. The base's ECO then ran again from the routed database.

Density
-------

The north band's density grows from placement to the end, in um2 of standard cells in the band (area about
1,007,000 um2), on the base of repair-02 (/var/cache scripts, not kept)::

    stage            all cells   hold cells         clock buffers (clkbuf)
    detail placement  510,541        0
    tree              551,492      725, 11,875       1,026, 24,200
    global route      571,253    1,653, 27,029       1,026, 24,200
    final             576,186    1,767, 28,807       1,026, 24,288

On that final database with its extracted parasitics, 1,566 of the 2,283 hold cells kept over 0.15 ns of hold
slack at both corners with their own delay taken off (north band: 1,365 cells, 22,243 um2). The tree stage put the
clk spread at 0.585 ns at slow and the global route's estimate at 1.458 ns, and the hold repairs of those stages
worked on those estimates. Commit 5bf72b5 therefore takes those cells out in the ECO's first round (doc/plan.rst, the
ECO); run repair-04 has the result.

Not run
-------

A clean ``make signoff`` of both levels; the views.
