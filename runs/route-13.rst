route-13: the stages again from a clean checkout, and the ECO closing timing
==============================================================================

Run 1 rebuilt every stage from a clean clone and took the routed database through the ECO and final stages of
commit aa2f4a1; sign-off found timing met in both modes at every corner, with one net over the slew limit and one pin
over the capacitance limit. Run 2 is the ECO of commit 5bd3d76 on the same routed database, which closed the slew miss
and left the capacitance miss. Both ran at 8 threads beside other runs.

.. image:: route-13/layout.png

The picture is run 1's final database.

Changes since route-12
----------------------

- Each reset port reaches the first stage of its synchronizer through an ``sg13g2_dlygate4sd3_1`` that the ECO puts
  there (``delay_reset_synchronizers`` in ``flow/eco.tcl``). The func SDC checks no hold on that path, but the shift
  SDC times it as a port path, and route-12 missed hold there by 29 ps at fast.
- Nets that share a cell's name are renamed before the first detailed route of the ECO, while they have no wires.
  Renamed once routed, one of them stopped the second detailed route (see the failed tries below). The repair on the
  routes now stops if it finds such a net.
- The clock-net guard of commit 7f0a24e, which had not run before.

Failed tries (build h4)
-----------------------

- Commit 22011e1: the new procedure placed its delay cell at the centre of a ``dbBox``, which has no such method,
  and the stage stopped after 10 minutes. Commit 113ead4 uses the register's location; the procedure was then tried
  on the routed database alone (two cells inserted, on ``u_core_reset.stage[0]`` and ``u_bus_reset.stage[0]``).
- Commit 113ead4: the second detailed route stopped in its post-processing after 4,413 s with ``[ERROR DRT-0206]
  checkConnectivity error`` on ``split28437_net``. The repair on the routes had renamed 32 routed nets that shared a
  cell's name (the first repair had made them), and the detailed router, which keeps its own copy of the design
  within a session, lost that net's connection. Commit aa2f4a1 renames them before the first detailed route.

Run 1: a clean clone, then the ECO of commit aa2f4a1 (build e2e)
-----------------------------------------------------------------

``make signoff NUM_CORES=8`` started on a clean clone of commit 22011e1 with an empty build folder. It rebuilt
synthesis and every stage to the detailed route in 1 hour 33 minutes (detailed route 3,092 s, global route with its
repair 1,582 s). Its ``5_2_route.odb`` and ``1_synth.v`` are byte for byte route-11's (equal MD5 sums), as the flow is
deterministic at a fixed thread count. The ECO of that commit then failed as in the tries above, so the run was stopped
in the ECO stage, the clone was moved to commit aa2f4a1 (which changes only ``flow/eco.tcl`` and ``flow/hold.tcl``),
and ``make final NUM_CORES=8`` ran the ECO stage (4,969 s) and the final stage (137 s) from the saved routed database.
The whole ``make signoff`` target did not run on this database; its sign-off and own checks ran as listed below.

The ECO's first part repeated route-12's second run: on the routed database slow setup was -1.354 ns (TNS -32.7 ns),
the repair made 684 changes, and the detailed route from new guides left 27,335, 10,158 and 9,118 violations in its
first three passes and 0 after one antenna round. The repair on the new routes then found, in
``reports/eco.rpt``::

    slow setup WNS -0.299 ns, TNS -0.557 ns, hold WNS -0.301 ns, hold TNS -3.051 ns
    fast setup WNS 2.199 ns, TNS 0.000 ns, hold WNS -0.187 ns, hold TNS -2.508 ns
    [INFO RSZ-0038] Inserted 5 buffers in 10 nets.
    overloaded nets: 5 weak buffers replaced, 2 strong buffers added beside their drivers
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 81 hold buffers.
    slow setup WNS 0.013 ns, TNS 0.000 ns, hold WNS 0.115 ns, hold TNS 0.000 ns
    fast setup WNS 2.199 ns, TNS 0.000 ns, hold WNS 0.051 ns, hold TNS 0.000 ns
    repair on the routes: 95 instances added, moved or resized, 192 nets routed again (1 clock nets), 91 kept nets given their guides back

The second detailed route went from 1,220 violations to 0 in five passes, and one antenna round followed. The final
stage, on its own extraction (``reports/final.rpt``)::

    clk   slow  insertion mean 3.149 ns, min 2.512, max 3.501, spread 0.989
    aclk  slow  insertion mean 3.143 ns, min 3.120, max 3.192, spread 0.071
    aclk - clk at slow: -0.006 ns
    aclk - clk at fast: +0.005 ns
    slow setup WNS 0.025 ns, TNS 0.000 ns, hold WNS 0.119 ns, hold TNS 0.000 ns
    fast setup WNS 2.201 ns, TNS 0.000 ns, hold WNS 0.052 ns, hold TNS 0.000 ns
    u_keystore.frame1_bank0.macro/A_DIN[14]    0.60    1.18   -0.59 (VIOLATED)
    _136329_/Y                              0.30    0.30   -0.00 (VIOLATED)

Sign-off of run 1
-----------------

``signoff run --only slack,electrical,clocks,placement,antenna,routing,parasitics --record`` (8 cores, 7 minutes;
pending reasons and the repeated electrical lines left out)::

    PASS  placement    3 of 3 items passed, 26 s
    PASS  antenna      1 of 1 items passed, 89 s
    OPEN  electrical   11 of 19 items passed, 238 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_keystore.frame1_bank0.macro/A_DIN[14] 1.184 ns (at most 0.5952), u_keystore.frame1_bank0.macro/A_DIN[6] 1.184 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _136329_/Y 301.3 fF (at most 300)
            fail slew/func/typ_1p20V_25C: 2 pins over; worst u_keystore.frame1_bank0.macro/A_DIN[14] 0.6939 ns (at most 0.476)
            fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_keystore.frame1_bank0.macro/A_DIN[14] 0.4038 ns (at most 0.38)
    PASS  parasitics   3 of 3 items passed, 239 s
    FAIL  slack        30 of 31 items passed, 239 s
            fail pending/*: nothing fails under the pending row lsg:slack: remove the row
    PASS  clocks       16 of 16 items passed, 384 s
    PASS  routing      6 of 6 items passed, 436 s
    N/A   record       7 figures were written to runs/signoff.csv, not compared
    figures: die_area_um2=3.4109e+06 core_area_um2=3.3274e+06 cell_area_um2=1.0776e+06 wire_length_um=3.7066e+06 period_ns=6.734 setup_slack_ns=0.0254 hold_slack_ns=0.042324

Every slack item passed; the one failure is the pending row for slack, which has since been removed. The worst
items, from ``report.json``::

    setup/func/slow_1p08V_125C         0.0254 ns, u_active.active[66]$_SDFF_PN0_/Q to u_light.half_sum_25[12]$_DFF_P_/D
    hold/func/fast_1p32V_m40C          0.042324 ns, vin_key[9] to in_key[9]$_DFF_P_/D
    output_hold/func/fast_1p32V_m40C   0.064093 ns, vout_b[9]$_SDFF_PN0_/Q to vout_b[9]
    hold/shift/fast_1p32V_m40C         0.042324 ns, vin_key[9] to in_key[9]$_DFF_P_/D
    setup/shift/slow_1p08V_125C        8.6375 ns, rst_n to u_normal.bank2.macro/A_MEN
    port_skew/func/slow_1p08V_125C/clk 0.44503 ns (at most 0.5), vout_key[1]$_SDFF_PN0_/CLK at 2.704, mean 3.149
    slew/func/typ_1p20V_25C            119.67 ps (at most 150), u_active.height[3]$_SDFF_PN1_/CLK

The aresetn path that missed hold in shift by 29 ps in route-12 no longer appears among the worst. Sign-off's slow setup
slack matches the flow's final stage (0.025 ns), and its fast hold is 10 ps under the flow's (0.042 against 0.052 ns).

The slew miss is one net, ``net28558``, which drives both SRAM pins of one bit pair. The second repair's
repair_design added its driver ``wire28592``, an ``sg13g2_buf_1``, and since only nets that were there at the
extraction have parasitics, the new net had no wire in view: neither repair_design nor the rule that strengthens
drivers over a limit saw it, and routed it drives 144 fF over 250 um. The ECO's extracted SPEF of the new routes
holds 88 fewer nets than the final one, exactly the nets that the second repair made. The capacitance miss is an
``sg13g2_inv_1`` on an old net, below the limit at the second repair and 1.3 fF over it once its neighbours were
routed again. Commit 5bd3d76 answers both (run 2).

``signoff run --only size,structure,crossings,grid,equiv,corners,macros,exceptions,constrained,sdc,power,gatesim,ir,lvs
--record`` (8 cores, 17 minutes) passed all 14 checks, LVS in 1,045 s::

    SIGNOFF PARTIAL lsg (not signed off): 14 passed; not applicable: record; not run: lock, design, bench, coverage, ...
    figures: synth_cells=1.1458e+05 power_mw=88.197 timed_endpoints=33414 exceptions=6 excepted_endpoints=4 max_delays_ns=6.734

The two parts wrote run 1's figures to runs/signoff.csv.

The own checks, by their make targets on this build: the floorplan check on the final database (``utilization: 48.1%
(69596 cells, 1077625 of 2242308 um2)``, north band 54.3%, south band 50.3%, ``check_floorplan: passed``) and the scan
shift through the final netlist (``SCAN PASS: 8 chains of 952 952 952 953 952 952 953 827 registers``).

The rest of ``make signoff``'s list, each by its make target on this build, all passing: the clock check in both
modes at three corners (``CLOCK CHECK PASS``; aclk - clk -0.006, -0.011 and +0.005 ns at slow, typical and fast;
clk spread 0.989 ns at slow; SRAM clock pins from -0.432 to +0.328 ns of the clk mean at slow), the four-state reset
check (``XCHECK PASS: every control output is known after reset``), the floorplan check on the placed database, the
GDS layer check (``GDS CHECK PASS``, no shape on TopVia2 or TopMetal2), and the bad cases, each failing as required:
floorplan (``FAIL: u_normal.bank0 is MX, its row needs R0``), clocks without the aclk pads, TopMetal2 lines 3 um
apart, merged SRAM trees in the stream, a run without reset, and a wrong chain length.

DRC on this final database, ``signoff run --only drc`` in an output folder of its own (6 cores, 3,814 s)::

    PASS  drc          3 of 3 items passed, 3814 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

Run 2: the ECO of commit 5bd3d76 (build h4)
-------------------------------------------

The second repair gives each weak buffer that its repair_design adds an ``sg13g2_buf_8``, and that repair_design keeps
a 10% margin on slew and capacitance. Run on route-11's routed database (the same file as run 1's).
The stage took 5,108 s. Its first part repeated run 1's to the digit (684 changes; 27,335 violations in the first
detailed pass, 0 after one antenna round). The second repair, in ``reports/eco.rpt`` and the log::

    slow setup WNS -0.299 ns, TNS -0.557 ns, hold WNS -0.301 ns, hold TNS -3.051 ns
    [INFO RSZ-0036] Found 24 capacitance violations.
    [INFO RSZ-0038] Inserted 6 buffers in 31 nets.
    buffers that repair_design added: 6 weak ones given sg13g2_buf_8
    overloaded nets: 5 weak buffers replaced, 2 strong buffers added beside their drivers
    [INFO RSZ-0032] Inserted 81 hold buffers.
    slow setup WNS 0.013 ns, TNS 0.000 ns, hold WNS 0.115 ns, hold TNS 0.000 ns
    repair on the routes: 96 instances added, moved or resized, 194 nets routed again (1 clock nets), 91 kept nets given their guides back

The second detailed route went from 1,296 violations to 0 in five passes, with one antenna round after it. The final
stage::

    clk   slow  insertion mean 3.139 ns, min 2.509, max 3.477, spread 0.968
    aclk - clk at slow: +0.003 ns
    aclk - clk at fast: +0.009 ns
    slow setup WNS 0.023 ns, TNS 0.000 ns, hold WNS 0.102 ns, hold TNS 0.000 ns
    fast setup WNS 2.205 ns, TNS 0.000 ns, hold WNS 0.051 ns, hold TNS 0.000 ns
    _136329_/Y                              0.30    0.31   -0.01 (VIOLATED)

.. image:: route-13/run2.png

Sign-off of run 2, ``--only slack,electrical,clocks,placement,antenna,routing,parasitics --record`` (7 cores,
7 minutes; the pending reason left out)::

    PASS  placement    3 of 3 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 76 s
    OPEN  electrical   17 of 19 items passed, 226 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _136329_/Y 306.1 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst _136329_/Y 306.1 fF (at most 300)
            note: antenna diodes count as capacitance, and not as fanout
    PASS  parasitics   3 of 3 items passed, 226 s
    PASS  slack        30 of 30 items passed, 227 s
    PASS  clocks       16 of 16 items passed, 347 s
    PASS  routing      6 of 6 items passed, 401 s
    N/A   record       7 figures were written to runs/signoff.csv, not compared
    figures: die_area_um2=3.4109e+06 core_area_um2=3.3274e+06 cell_area_um2=1.0777e+06 wire_length_um=3.7066e+06 period_ns=6.734 setup_slack_ns=0.02276 hold_slack_ns=0.047702

The worst items::

    setup/func/slow_1p08V_125C         0.02276 ns, u_active.active[66]$_SDFF_PN0_/Q to u_light.half_sum_25[12]$_DFF_P_/D
    hold/func/slow_1p08V_125C          0.10218 ns, u_video.stage[363]$_DFF_P_/Q to u_keystore.frame_registers[1].bank_registers[2].held[42]$_DFF_P_/SCD
    hold/func/fast_1p32V_m40C          0.047702 ns, vin_key[9] to in_key[9]$_DFF_P_/D
    output_hold/func/fast_1p32V_m40C   0.069145 ns, vout_b[9]$_SDFF_PN0_/Q to vout_b[9]
    hold/shift/fast_1p32V_m40C         0.047702 ns, vin_key[9] to in_key[9]$_DFF_P_/D
    port_skew/func/slow_1p08V_125C/clk 0.43864 ns (at most 0.5), vout_key[1]$_SDFF_PN0_/CLK at 2.701, mean 3.139
    slew/func/typ_1p20V_25C            119.67 ps (at most 150), u_active.height[3]$_SDFF_PN1_/CLK

The slew miss is gone: the key store data net is now driven by an sg13g2_buf_8. The capacitance miss stands and grew
from 301.3 to 306.1 fF. ``_136329_`` is an sg13g2_inv_1 that drives three loads, one of them an sg13g2_buf_1
(``place22783``) placed far off; the second repair's repair_design, with its 10% margin, found 24 capacitance
violations and left this net, for a reason not yet found. The flow's final stage reports it too (0.31 pF against
0.30). In the ECO's SPEF of the new routes, which the second repair read, the net ``_048102_`` carries 0.2601 pF of
wire at the nominal scale, 291 fF at slow (the SPEF's unit is 1.12 pF) before its three pins, so it stood at about the
limit then and well over the margin; it carries 0.2663 pF (298 fF at slow) in the final SPEF. Neither the
strengthening of overloaded drivers, which added two buffers elsewhere, nor repair_design changed it, and the setup
repair removed no buffer (it resized two cells and swapped the pins of one).

The second part (``size`` to ``lvs``, 7 cores) passed all 14 checks, with 88.192 mW of power. The two parts wrote run
2's figures to runs/signoff.csv in place of run 1's. By their make targets on this build: ``utilization: 48.1% (69599
cells, 1077741 of 2242308 um2)``, north band 54.3%, south band 50.3%, ``SCAN PASS: 8 chains of 952 952 952 953 952 952
953 827 registers``, and ``CLOCK CHECK PASS`` (aclk - clk +0.003, -0.005 and +0.009 ns at slow, typical and fast in
both modes). DRC has not run on this database: its run had not ended when this record was written.
