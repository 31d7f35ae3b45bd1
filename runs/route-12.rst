route-12: a second repair on the ECO's own routes
=================================================

Two ECO runs on route-11's routed database (build g14, ``5_2_route.odb``), each followed by the final stage and the
GDS, at 8 threads beside other runs. The ECO routes every net again, the clock nets among them, so in route-11 its
repair was made on clock arrivals that then moved: the clk spread at slow grew from 0.685 to 0.994 ns, and hold
missed on up to 26 endpoints a corner. The ECO now repairs a second time on its own new routes, in the same session,
and routes again only what that repair touched (``flow/hold.tcl``).

.. image:: route-12/layout.png

A stage of its own first
------------------------

The second repair was first written as a stage of its own, reading the ECO's saved database. Its repair went well,
but the detailed router stopped on its own stubs to the off-grid SRAM and port pins (DRT-1010, 1,833 nets hold such
stubs), and with those nets routed again too, its first pass over the wires read back from the database left
545,589 violations (166,174 Metal2 minimum-area, 189,035 Metal3 shorts), and the second pass hardly fewer. The stage
was stopped. The router reads its own wires correctly only within the session that made them, as the antenna rounds
show, so the repair now runs inside the ECO stage.

Run 1: commit 3e3d880 (build h2)
--------------------------------

The first part of the ECO repeats route-11 to the digit (the detailed route from new guides left 27,544 and 10,190
violations in its first passes, and 0 after one antenna round). On the new routes, then after the second repair on
them::

    slow setup WNS -0.052 ns, TNS -0.061 ns, hold WNS -0.268 ns, hold TNS -2.725 ns
    fast setup WNS 2.282 ns, TNS 0.000 ns, hold WNS -0.195 ns, hold TNS -2.085 ns
    [INFO RSZ-0038] Inserted 6 buffers in 12 nets.
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 60 hold buffers.
    slow setup WNS 0.042 ns, TNS 0.000 ns, hold WNS 0.160 ns, hold TNS 0.000 ns
    fast setup WNS 2.285 ns, TNS 0.000 ns, hold WNS 0.050 ns, hold TNS 0.000 ns
    repair on the routes: 67 instances added, moved or resized, 133 nets routed again, 89 kept nets given their guides back

The detailed route of the 133 nets began at 1,018 violations and ended at 0 after three passes, and one antenna round
(93 to 0) followed. The stage took 5,440 s. The final stage measured slow setup -0.175 ns and hold met at every
corner (+0.142 ns at slow, +0.037 ns at fast); the clk spread at slow was 1.012 ns.

Sign-off on this final database (``--only slack,electrical,clocks,placement,antenna,routing,parasitics``) passed
hold in func at every corner, but found more than the flow had::

    fail setup/func/slow_1p08V_125C: -0.34244 ns (at least 0), vin_valid to u_decimate.key_valid$_SDFFE_PN0P_/D; 2 of 16605 endpoints miss, by 0.4016 ns in all
    fail output_hold/func/fast_1p32V_m40C: -0.023042 ns (at least 0), vout_key[6]$_SDFF_PN0_/Q to vout_key[6]; 15 of 102 endpoints miss, by 0.2303 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.029241 ns (at least 0), aresetn to u_bus_reset.stage[0]$_DFF_P_/D; 1 of 16605 endpoints miss, by 0.02924 ns in all
    fail slew/func/slow_1p08V_125C: 5 pins over; worst u_keystore.frame1_bank0.macro/A_DIN[14] 1.228 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 6 pins over; worst place21939/X 314.5 fF (at most 300)

Three causes were found in the reports:

- The port budgets count from the register nearest each clock's mean arrival, which the SDC chooses when it is read.
  Every stage reads it ahead of the extracted wires, so the ECO's reference register was not sign-off's. Read again
  on the final database's SPEF, the flow gave sign-off's -0.342 ns of setup to the digit, and -0.027 ns of output
  hold against sign-off's -0.023 ns; the hold buffer
  ``hold28625`` (1.03 ns at slow) on the vin_valid path came from the second repair, on the old reference.
- Nets that insert_buffer named after their cell (``split*``, ``heavy*``, ``split_drive*``; 32 in this run) lost
  their parasitics in the ECO's own extraction, since the SPEF's nodes ``split28437:16`` read as pins of the cell
  (STA-1652, over 1,000 warnings). The final stage renamed them, so sign-off saw them.
- repair_design put sg13g2_buf_1 cells (``load_slew28593``, ``wire28592``) on the key store data net, and
  ``wire28592`` drove 144 fF over 250 um, 1.228 ns of slew at ``frame1_bank0`` against the SRAM's 0.595 ns.

Run 2: commit c5e03c5 (build h3)
--------------------------------

The SDC is read again after each extraction, nets that share a cell's name are renamed before the ECO's first
extraction, and after repair_design the driver of each net still over a slew or capacitance limit takes
sg13g2_buf_8 in place of a weak buffer, or an sg13g2_buf_8 beside it. Tried on run 1's final database, the last rule
replaced 6 buffers and added 3, and left no slew over the limit.

With the SDC read again, the ECO's first repair saw the routed database with a reference chosen on its extracted
wires (slow setup -1.354 ns, TNS -32.7 ns, against -28.2 ns with the old reference; fast setup +2.070 against
+2.113 ns) and made 682 changes, one more than before. Its detailed route
left 27,529 and 10,100 violations in the first passes and 0 after two antenna rounds. The second repair then found on
the new routes::

    [INFO RSZ-0038] Inserted 7 buffers in 8 nets.
    overloaded nets: 4 weak buffers replaced, 1 strong buffers added beside their drivers
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.194 |      -40.2 |       -0.4 |      4 | u_normal.bank2.macro/A_MEN
    final |       0 |       2 |        0 |      0 |     1 |    +0.0% |    0.005 |      -40.0 |        0.0 |      0 | u_shadow.step\[7\]$_DFF_P_/D
    [INFO RSZ-0046] Found 81 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 84 hold buffers.
    Error: eco.tcl, 413 the repair on the routes touched the clock net clknet_3_5_1_u_active.frame_clk

The setup repair had resized two registers, and the guard against touched clock nets stopped the stage after
3,980 s, before its second detailed route. Only a clock net whose pins change now stops it (commit 7f0a24e); a clock
net on a resized cell is routed again. That version has not run, so the figures below are run 1's.

Sign-off on run 1's final database
----------------------------------

``signoff run --only slack,electrical,clocks,placement,antenna,routing,parasitics --record`` (6 cores, 7 minutes;
pending reasons left out)::

    PASS  placement    3 of 3 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 98 s
    OPEN  electrical   11 of 19 items passed, 260 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst u_keystore.frame1_bank0.macro/A_DIN[14] 1.228 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 6 pins over; worst place21939/X 314.5 fF (at most 300), place22169/X 312.5 fF (at most 300)
    PASS  parasitics   3 of 3 items passed, 262 s
    OPEN  slack        25 of 30 items passed, 263 s
            fail setup/func/slow_1p08V_125C: -0.34244 ns (at least 0), vin_valid to u_decimate.key_valid$_SDFFE_PN0P_/D; 2 of 16605 endpoints miss, by 0.4016 ns in all
            fail output_hold/func/fast_1p32V_m40C: -0.023042 ns (at least 0), vout_key[6]$_SDFF_PN0_/Q to vout_key[6]; 15 of 102 endpoints miss, by 0.2303 ns in all
            fail hold/shift/typ_1p20V_25C: -0.005297 ns (at least 0), aresetn to u_bus_reset.stage[0]$_DFF_P_/D; 1 of 16605 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.029241 ns (at least 0), aresetn to u_bus_reset.stage[0]$_DFF_P_/D; 1 of 16605 endpoints miss
            fail output_hold/shift/fast_1p32V_m40C: -0.023032 ns (at least 0), vout_key[6]$_SDFF_PN0_/Q to vout_key[6]; 15 of 102 endpoints miss
    PASS  clocks       16 of 16 items passed, 391 s
    PASS  routing      6 of 6 items passed, 442 s
    N/A   record       7 figures were written to runs/signoff.csv, not compared

The worst setup path at slow (``timing/func/slow_1p08V_125C/setup.rpt``, data part), launched by the input delay of
2.7 ns after the reference register's clock::

                                  2.7000    6.0380 ^ input external delay
         1    7.1666    0.0386    0.0098    6.0478 ^ vin_valid (in)
         2   44.4931    0.1542    0.2053    6.2531 ^ input25205/X (sg13g2_buf_2)
         1    8.3553    0.0708    0.1356    6.3887 v _196298_/Y (sg13g2_nand2_2)
         2  143.3467    0.1182    0.1790    6.5677 v rebuffer26780/X (sg13g2_buf_8)
         1   73.2777    0.3981    1.0297    7.5974 v hold28625/X (sg13g2_dlygate4sd3_1)
         2   24.6164    0.4231    0.4681    8.0655 ^ _210977_/Y (sg13g2_nor2_1)
         3  270.7276    0.8609    0.7942    8.8597 ^ place20963/X (sg13g2_buf_2)
         1   17.2329    0.3503    0.6079    9.4676 v _211179_/Y (sg13g2_nand2_1)
         1    9.4219    0.2567    0.2053    9.6729 ^ _211180_/Y (sg13g2_o21ai_1)
                        0.2567    0.0007    9.6736 ^ u_decimate.key_valid$_SDFFE_PN0P_/D (sg13g2_sdfrbpq_1)

Hold in func passes at slow, typical and fast, where route-11's final database missed on 17, 19 and 26 endpoints.
The shift-mode miss on aresetn is a path that the flow does not time: it repairs with the func SDC, in which the
resets into their synchronizers have no hold check, while the shift SDC times aresetn as a bus input.

The rest, ``signoff run --only size,structure,crossings,grid,equiv,corners,macros,exceptions,constrained,sdc,power,
gatesim,ir,lvs --record`` (8 cores, 15 minutes), passed all 14 checks, LVS in 869 s::

    SIGNOFF PARTIAL lsg (not signed off): 14 passed; not applicable: record; not run: lock, design, bench, coverage, ...

The two parts wrote this database's figures to runs/signoff.csv (setup -0.342 ns, hold -0.029 ns, cell area
1,077,073 um2, wire length 3,710,280 um among them), in place of route-09's.

The own checks, run by hand on this build: the floorplan check (utilization 48.0%, 69,565 cells, 1,077,073 of
2,242,308 um2; north band 54.3%, south band 50.2%), the scan flush on the final netlist (``SCAN PASS: 8 chains of 952
952 952 953 952 952 953 827 registers``) and the clock check in both modes at the three corners (``CLOCK CHECK
PASS``; aclk - clk -0.037 ns at slow, -0.012 ns at fast; clk spread 1.012 ns at slow). DRC and the function checks on
RTL were not run on this database; DRC passed on clean-02's, which differs from it by the second repair.
