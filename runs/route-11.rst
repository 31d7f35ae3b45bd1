route-11: scan order by clock leaf, clk balance on the global routes
====================================================================

The placement of the clean build (flow of commit 3e9c789 through detailed placement, see :doc:`clean-01`), taken on
by the tree stage of commit 04802d0 and the pad stage of commit dbc2cb6, the global-route stage of commit 43b62ff,
the detailed route, and the ECO and final stages of commit b420d86, each at 8 threads beside other runs. Two
changes against route-09 decide it:

- once the trees are built, each scan chain is ordered by clock leaf (``flow/scan_order.tcl``);
- the pad stage balances the clk tree on the global routes with delay cells ahead of early branches
  (``flow/balance.tcl``) before it chooses the aclk pads, of which there may now be 24.

.. image:: route-11/layout.png

Tree stage
----------

::

    scan order: 6113 scan inputs moved, hops between leaf nets 6082 -> 1356, 0 buffers left without load removed
    [INFO RSZ-0032] Inserted 897 hold buffers.

From the same placement the clean build's tree stage, with the chains stitched by place alone, inserted 1,119 hold
buffers, 333 of them on scan inputs; here 57 are.

Pad stage
---------

On the global routes of the trees, before and after the balance::

    clk   slow  insertion mean 3.404 ns, min 2.827, max 3.994, spread 1.167
    clk   fast  insertion mean 1.541 ns, min 1.218, max 1.975, spread 0.757
    SRAM clock pins at slow: 14, from -0.113 to +0.265 ns of the clk mean
    clk balance: 6680 sinks from 2.827 to 3.994 ns at slow, target 3.658 ns
    clk balance: 85 delay cells ahead of 72 buffers
    clk   slow  insertion mean 3.627 ns, min 3.204, max 3.941, spread 0.737
    clk   fast  insertion mean 1.628 ns, min 1.436, max 1.944, spread 0.508
    SRAM clock pins at slow: 14, from -0.050 to +0.069 ns of the clk mean

The gated branches, the key store's held registers among them, came out earliest and took most of the cells. The
aclk pads then followed clk's later mean; one sg13g2_dlygate4sd3_1 added at the root moved aclk by 0.59 ns, past the
target, and the choice of cells brought the mismatch to 0.124 ns on these estimates. The first version measured each
cell's delay in place, but insert_buffer and replace_cell left the parent net with placement parasitics instead of
its global route, and the arrivals below it fell by 0.19 ns; the cells are now planned from the routed arrivals and a
delay for each cell, and then put in.

Global route
------------

The first global-route stage stopped: the incremental global route after repair_design left two overflowing edges
(one on Metal3, one on Metal5), and it has no rip-up rounds. The stage now routes every net again in that case, and
did so here.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-09
     - route-11
   * - slow setup before repair
     - -3.559 ns, TNS -453.4 ns
     - -3.049 ns, TNS -260.6 ns
   * - slow setup after repair
     - -0.781 ns, TNS -127.8 ns
     - -0.057 ns, TNS -0.3 ns
   * - hold after repair, slow / fast
     - +0.070 / -0.055 ns
     - +0.065 / +0.002 ns
   * - hold buffers in the stage
     - 2
     - 244
   * - clk spread at slow / fast, after repair
     - 1.425 / not kept
     - 0.835 / 0.535 ns
   * - aclk - clk at slow / fast, after repair
     - -0.094 / -0.186 ns
     - +0.126 / -0.034 ns

The stage took 27 minutes and the detailed route 79 minutes (0 violations, one antenna round), both beside two other
runs.

Routed database
---------------

The final stage on the routed database (``make final ECO=0``, build g14r) measured::

    slow setup WNS -1.354 ns, TNS -28.179 ns, hold WNS -0.043 ns
    fast setup WNS  2.113 ns, hold WNS -0.092 ns, hold TNS -0.678 ns
    clk   slow  insertion mean 3.286 ns, min 2.807, max 3.492, spread 0.685
    clk   fast  insertion mean 1.399 ns, min 1.184, max 1.507, spread 0.323
    aclk - clk at slow: +0.343 ns, at fast: +0.134 ns
    utilization: 47.8% (69278 cells, 1071550 of 2242308 um2)
    north_band density: 54.0%, south_band density: 50.0%

against route-09's routed database: -1.490 ns, TNS -149.6 ns, clk spread 1.335 ns at slow, north band 55.7%. The
clk tree routed in detail came out 0.28 ns earlier than its global routes had shown (mean 3.286 against 3.563 ns),
so the pads chosen on them left aclk late by 0.34 ns.

The whole ``signoff run`` on this database (at 6 cores, without --record, 74 minutes, DRC 4,403 s) ended in SIGNOFF
FAIL with 26 checks passed: slack and electrical open; clocks failed on the clock-pin slew of 6 registers (352.5 ps
at typical against 150, ``u_active.width[4]``), which the ECO stage's clock-net rule then mended; record failed,
since its figures are not route-09's recorded ones. DRC passed every rule of the kit's deck (density not checked), and
LVS, routing, antennas, IR drop, equivalence and the gate-level bench passed. The checks that do not pass::

    OPEN  electrical   11 of 19 items passed
            fail slew/func/slow_1p08V_125C: 19 pins over; worst _135275_/B1 3.099 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 26 pins over; worst u_markers_24.stage[28]$_SDFF_PN0_/Q 417.9 fF (at most 300)
    OPEN  slack        23 of 30 items passed
            fail setup/func/slow_1p08V_125C: -1.3536 ns (at least 0), u_decimate.read_frame$_SDFFE_PN1P_/Q to u_keystore.frame0_bank3.macro/A_ADDR[7]; 52 of 16605 endpoints miss, by 16.2 ns in all
            fail hold/func/fast_1p32V_m40C: -0.091748 ns (at least 0), u_decimate.write_bank[1]$_DFF_P_/Q to u_keystore.frame1_bank2.macro/A_WEN; 21 of 16603 endpoints miss, by 0.6776 ns in all
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 352.54 ps (at most 150), u_active.width[4]$_SDFF_PN0_/CLK; 6 of 7493 pins over
    FAIL  record       14 of 17 items passed
            fail setup_slack_ns: -1.3536, recorded as -0.72754 (within 0.135)
    PASS  drc          3 of 3 items passed, 4403 s

ECO stage and final database
----------------------------

The ECO stage of commit b420d86 on the routed database (build g14)::

    clock nets: 3 drivers strengthened, 1 sink groups given a buffer of their own
    port registers: 0 clock pins buffered
    pads chosen again: aclk - clk at most 0.142 ns
    long nets: 28 split, 28 given a strong driver, of 32 over the slew or capacitance limit
    heavy nets, round 0: 74 buffered, slow setup WNS -1.621 ns
    SRAM clocks: 0 taken from earlier nets
    repair_design: 7 buffers in 34 nets; repair_timing: 39 resized, 59 hold buffers
    after repair, on the routed parasitics of unchanged nets: slow setup +0.002 ns, hold met
    ECO: 681 instances added, moved or resized, 332 nets changed, 69558 nets to route again

No SRAM read missed any more, so none of their clocks moved. The detailed route from the new guides left 27,544,
10,190 and 9,418 violations in its first passes and 0 at the end, with one antenna round; the stage took 74 minutes.
The final stage's extraction::

    slow setup WNS -0.052 ns, TNS -0.061 ns, hold WNS -0.268 ns, hold TNS -2.725 ns
    fast setup WNS  2.282 ns, hold WNS -0.195 ns, hold TNS -2.085 ns
    clk   slow  insertion mean 3.182 ns, min 2.547, max 3.541, spread 0.994
    clk   fast  insertion mean 1.337 ns, min 1.056, max 1.531, spread 0.475
    aclk - clk at slow: -0.035 ns, at fast: -0.011 ns
    utilization: 48.0% (69497 cells, 1076034 of 2242308 um2)
    north_band density: 54.2%, south_band density: 50.2%
    instances: 173350, of which fill 103839

Two setup endpoints miss (``u_normal.bank0.macro/A_MEN`` by 0.05 ns, one register by 0.01 ns), against 367 in
route-09. Hold misses on 17 endpoints at slow and 33 at fast, 33 of the 50 on scan inputs: the clock nets are routed
again in the ECO, and the clk spread at slow grew from 0.685 to 0.994 ns after the hold repair had been made on the
old routes. The north band is under the highlight revision's 55%.

Sign-off on the final database: ``signoff run --only slack,electrical,clocks,placement,antenna,routing,parasitics``
(8 cores, 7 minutes; pending reasons shortened)::

    PASS  placement    3 of 3 items passed, 23 s
    PASS  antenna      1 of 1 items passed, 96 s
    OPEN  electrical   11 of 19 items passed, 222 s
            fail slew/func/slow_1p08V_125C: 9 pins over; worst u_keystore.frame1_bank0.macro/A_DIN[14] 1.282 ns (at most 0.5952), u_keystore.frame1_bank0.macro/A_DIN[6] 1.282 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 7 pins over; worst place21939/X 314.5 fF (at most 300), place24876/X 310.9 fF (at most 300)
            fail slew/func/typ_1p20V_25C: 6 pins over; worst u_keystore.frame1_bank0.macro/A_DIN[14] 0.7626 ns (at most 0.476)
            fail slew/func/fast_1p32V_m40C: 6 pins over; worst u_keystore.frame1_bank0.macro/A_DIN[14] 0.4537 ns (at most 0.38)
    PASS  parasitics   3 of 3 items passed, 223 s
    OPEN  slack        21 of 30 items passed, 224 s
            fail setup/func/slow_1p08V_125C: -0.052208 ns (at least 0), u_active.mesh_last_column[4]$_SDFF_PN0_/Q to u_normal.bank0.macro/A_MEN; 3 of 16605 endpoints miss, by 0.06517 ns in all
            fail hold/func/slow_1p08V_125C: -0.2678 ns (at least 0), u_normal.square_sum_18[9]$_DFF_P_/Q to u_keystore.frame_registers[0].bank_registers[3].held[32]$_DFF_P_/SCD; 17 of 16603 endpoints miss, by 2.725 ns in all
            fail hold/func/typ_1p20V_25C: -0.19638 ns (at least 0), u_normal.root_rows[294]$_SDFF_PP0_/Q to u_normal.root_two_21[7]$_DFF_P_/D; 19 of 16603 endpoints miss, by 1.982 ns in all
            fail hold/func/fast_1p32V_m40C: -0.19454 ns (at least 0), u_normal.root_rows[294]$_SDFF_PP0_/Q to u_normal.root_two_21[7]$_DFF_P_/D; 26 of 16603 endpoints miss, by 1.873 ns in all
            fail output_hold/func/fast_1p32V_m40C: -0.021226 ns (at least 0), vout_key[6]$_SDFF_PN0_/Q to vout_key[6]; 15 of 102 endpoints miss, by 0.2031 ns in all
            (shift mode: the same figures within 0.001 ns, 26 endpoints at fast)
    PASS  clocks       16 of 16 items passed, 351 s
    PASS  routing      6 of 6 items passed, 401 s
    SIGNOFF PARTIAL lsg (not signed off): 5 passed; open: slack, electrical

The own clock check (``scripts/check_clocks.sh``) passed on the final database in both modes at the three corners
(aclk - clk -0.035 ns at slow), and the floorplan check passed (north band 54.2%). The electrical misses are new in
kind: the key store SRAM data inputs of frame1_bank0 see 1.28 ns of slew at slow against the SRAM's 0.595 ns limit.

The rest of the sign-off on the final database, ``signoff run --only size,structure,crossings,grid,equiv,corners,
macros,exceptions,constrained,sdc,power,gatesim,ir,lvs`` (12 cores, 17 minutes), passed all 14 checks::

    SIGNOFF PARTIAL lsg (not signed off): 14 passed; not run: lock, design, bench, coverage, mutants, rtl, frozen,
    placement, routing, antenna, drc, parasitics, slack, clocks, electrical, rebuilt, levels, ...

LVS, IR drop, equivalence and the gate-level bench pass on the final database. DRC was not run on it; the function
checks (design, bench, coverage, mutants, rtl) judge the RTL, which the routed database's whole run passed.

Own checks
----------

The loop of ``make signoff`` over the own checks, run from the main tree on this build with DONT_USE_CELLS exported
as the recipe exports it (after the fix recorded in :doc:`clean-01`), rebuilt nothing and passed: check-final
(floorplan figures, then the scan flush through all eight chains on the final netlist: ``SCAN PASS: 8 chains of 952
952 952 953 952 952 953 827 registers``), check-clocks (``CLOCK CHECK PASS``, both modes, three corners), xcheck,
check-floorplan on the placed database, the GDS layer check, and the bad cases of the floorplan, clock, GDS, stream,
four-state and scan checks, each of which failed on its bad input as required.
