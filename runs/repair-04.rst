repair-04: hold cells that the routes no longer need taken out in the ECO
=========================================================================

The RTL of commit 47d422e and the flow of commit 5bf72b5, in the build folder of repair-03. Both revisions went on
from their routed databases of repair-02 (``make highlight-final NUM_CORES=8``, started at 15:39 UTC, and ``make
final NUM_CORES=8``, started at 17:06 UTC); only the ECO stage's inputs had changed, so make ran the ECO stage from
its start and then the final stage.

The base's second run of repair-03 (commit 7e04810) ended its ECO with 0 violations and 0 antenna violations after
the fourth round and then stopped on its last line::

    detailed route after the ECO: 0 violations, 0 nets that break the antenna rules
    Error: eco.tcl, 510 invalid command name "lder/5_3_eco_failed.odb"

Commit 5bf72b5 had changed flow/eco.tcl while that run read it. OpenROAD reads its main script as it goes, so the
run read on at its old byte offset in the new file, in the middle of ``$folder``, and make deleted the ECO's
database. A flow script is not changed while a stage that runs it is in progress; the base's ECO ran again from its
start with commit 5bf72b5.

Highlight
---------

The ECO took 5,682 s at eight threads. Its report (``reports/eco.rpt``)::

    routed, before the ECO:  slow setup WNS -0.454 ns, TNS -6.676 ns, hold WNS -0.338 ns; fast hold WNS -0.089 ns
    hold recovery: 1052 of 1829 hold cells taken out (17309 um2); 1250 had 0.15 ns to spare, 0 lie on no constrained path
    after the first repair:  slow setup WNS  0.044 ns, hold WNS 0.052 ns; fast hold WNS 0.050 ns
    ECO: 1159 instances added, moved or resized, 982 nets changed
    second round, extracted: slow setup WNS -1.203 ns, TNS -238.329 ns; fast hold WNS -0.228 ns
    after its repair:        slow setup WNS -0.076 ns; fast hold WNS 0.051 ns
    repair on the routes: 187 instances added, moved or resized, 421 nets routed again (6 clock nets)
    third round, extracted:  slow setup WNS -0.228 ns, TNS -0.541 ns; fast hold WNS -0.049 ns
    after its repair:        slow setup WNS  0.042 ns; fast hold WNS 0.050 ns
    repair on the routes: 96 instances added, moved or resized, 198 nets routed again (9 clock nets)
    fourth round, extracted: slow setup WNS  0.032 ns; fast hold WNS -0.052 ns
    after its repair:        slow setup WNS  0.032 ns; fast hold WNS 0.051 ns
    repair on the routes: 17 instances added, moved or resized, 42 nets routed again (0 clock nets)
    detailed route after the ECO: 0 violations, 0 nets that break the antenna rules

The first round's hold repair found 492 endpoints under its margin and inserted 405 hold cells, against 136 in
repair-03: of the cells taken out, about 40% came back, since the round's clock mending, pad choice and setup repair
after the recovery took hold slack of their own. The later rounds inserted 37, 78 and 16. The second round's first
route changed more nets than in repair-03 (982 against 463) and its extracted setup was worse (-1.203 ns against
-1.124 ns); the third and fourth repairs did not regain their 0.15 ns margin, and the layout ends 0.12 ns closer to
zero than repair-03's. The final stage gives::

    slow setup WNS 0.032 ns, TNS 0.000 ns, hold WNS 0.073 ns, hold TNS 0.000 ns
    fast setup WNS 2.272 ns, TNS 0.000 ns, hold WNS 0.051 ns, hold TNS 0.000 ns
    slew, capacitance and fanout violations: none
    instances: 175581, of which fill 101842
    clk slow insertion mean 3.985 ns, spread 0.907; aclk slow mean 4.118 ns, spread 0.231
    aclk - clk at slow: -0.030 ns at the crossing registers

In the north band the hold cells fell from 1,493 (24,493 um2) in repair-03 to 856 (14,014 um2), and the band's
standard cells to 551,509 um2 (/var/cache density script by cell name, not kept).

.. image:: repair-04/highlight_final_units.png

The final database, standard cells coloured by unit as in the README's picture.

Sign-off of the highlight: the figures first recorded in runs/signoff.csv (``signoff run signoff/lsg_highlight.toml
--only bench,size,placement,routing,power,slack,constrained,exceptions --record``), then ``signoff run
signoff/lsg_highlight.toml -j 6 -D build=build`` beside the base's ECO, and the own checks of the sign-off target
(each ``make highlight-<check>``, and the GDS check) beside it::

    PASS  slack        30 of 30: setup/func/slow +0.03251 ns (vin_valid to u_active.u_frame_gate.gate/GATE),
                       hold/func/fast +0.050621 ns, hold/shift/fast +0.053399 ns
    PASS  clocks       16 of 16: clock-pin slew 147.74 ps at typical (at most 150); port skew 0.263 ns on clk in func
                       at slow (at most 0.5), 0.359 ns in shift (at most 0.6)
    PASS  electrical   19 of 19: worst slew u_keystore.frame1_bank0.macro/A_BM[15] 0.4726 ns at slow (at most 0.5952)
    PASS  power        77.83 mW at typical on test=highlight_workload
    PASS  ir           VSS 0.131%, VDD 0.140% (at most 3%)
    PASS  drc 3 of 3 (2,646 s, density not checked), lvs 12 of 12, gatesim 24 of 24, equiv, frozen 4 of 4, mutants,
          rtl, coverage, bench, macros, routing, antenna, crossings, sdc, constrained, exceptions and the rest
    PASS  record       17 of 17
    SIGNOFF PASS lsg_highlight: 31 passed; not applicable: rebuilt, levels, faults

    figures: cell_area_um2=1.1421e+06 wire_length_um=3.9828e+06 power_mw=77.83 setup_slack_ns=0.03251
             hold_slack_ns=0.050621 timed_endpoints=34676 synth_cells=1.2041e+05

Its frozen check (the pins, pin order, outline and ports against the base's final database) read the base's final
database of repair-02, since the base's ECO of this run was still running; both take their pins from flow/pins.tsv.
Every own check and bad case passed (own checks status 0), check-final among them::

    utilization: 50.9% (73725 cells, 1142130 of 2242308 um2), at most 52%
    north_band density: 54.8%, at most 55%
    south_band density: 53.2%, at most 55%
    SCAN PASS: 8 chains of 991 991 991 991 991 991 992 860 registers

check-clocks gave aclk - clk -0.030, +0.013 and +0.031 ns at slow, typical and fast at the 1,974 crossing registers
with sg13g2_buf_4 drivers (at most 0.100), and +0.119 ns at slow from sharp edges at the pins. The setup margin is
thin (+0.033 ns, on the frame gate's enable from vin_valid) and the clock-pin slew 2.3 ps under its limit.

Base
----

The ECO (5bf72b5) took out 1,137 of 2,106 hold cells (18,589 um2); 1,440 had 0.15 ns to spare. Its rounds::

    routed, before the ECO:  slow setup WNS -2.070 ns, TNS -126.284 ns
    after the first repair:  slow setup WNS  0.060 ns, hold WNS 0.051 ns (gate delay: 3 cells ahead of the frame gate)
    second round, extracted: slow setup WNS -2.202 ns, TNS -45.303 ns; after its repair -0.179 ns
    third round, extracted:  slow setup WNS -0.452 ns; after its repair -0.160 ns
    fourth round, extracted: slow setup WNS -0.501 ns; after its repair -0.081 ns
    final:                   slow setup WNS -0.439 ns, TNS -0.439 ns, hold WNS 0.064 ns; fast hold WNS 0.052 ns
                             max fanout: clkbuf_7_37_0_clk_regs/X 9 of 8

Sign-off of the base (``signoff run signoff/lsg.toml -j 6 -D build=build``; the figures were not recorded, since the
layout is not signed)::

    FAIL  slack    setup/func/slow_1p08V_125C: -0.43938 ns, u_shadow.read_enable to u_keystore.last_gate.gate/GATE;
                   1 of 16872 endpoints miss
    FAIL  clocks   port_skew/shift/slow_1p08V_125C/clk: 0.62872 ns (at most 0.6), u_active.mesh_last_row[1] at
                   4.508 ns, mean 3.879; 1 of 1114 port registers over
    FAIL  record   cell_area_um2 1.1042e+06 (recorded 1.0782e+06), power_mw 76.218 (88.188),
                   setup_slack_ns -0.43938 (0.036209), wire_length_um 3.9271e+06 (3.7044e+06)
    PASS  electrical 19 of 19 (worst slew u_normal.bank1.macro/A_DIN[41] 0.5297 ns at slow, at most 0.5952)
    PASS  drc 3 of 3 (2,096 s, density not checked), lvs 12 of 12, gatesim 24 of 24, ir (VSS 0.159%, VDD 0.160%),
          power 76.22 mW at typical on test=workload, goals 5 of 5, equiv, rtl, mutants, coverage, bench, routing,
          macros, crossings, sdc, constrained, exceptions and the rest
    SIGNOFF FAIL lsg (not signed off): 27 passed; failed: slack, clocks, record

    figures: cell_area_um2=1.1042e+06 wire_length_um=3.9271e+06 power_mw=76.218 setup_slack_ns=-0.43938
             hold_slack_ns=0.051817 timed_endpoints=33948

.. image:: repair-04/base_final_units.png

The base's final database, coloured as above.

The own checks of the sign-off target (``make <check>`` for each, and the GDS check) ran beside it. check-final
failed and every other check and bad case passed::

    utilization: 49.2% (71098 cells, 1104202 of 2242308 um2), at most 52%
    north_band density: 56.1%, at most 55%
    FAIL: north_band density 56.1% is over 55%
    south_band density: 50.6%, at most 55%
    SCAN PASS: 8 chains of 969 970 970 970 970 970 970 827 registers

The recovery took the north band from 57.3% (repair-02) to 56.1%, not under 55%. The rest of the band's growth since
placement (50.7%) is the 1,026 clock buffers of the clk tree, every one an sg13g2_buf_8 (24,200 um2 in the band,
6.24 um wide against 3.84 for sg13g2_buf_4), the hold cells that the rounds put back, and the ECO's own buffers.

Both misses are at clock gates. The key store's ``last_gate`` missed enable setup by 0.555 ns in the first round
too, and its branch starts with no delay cell that the gate delay could move; the fourth repair ended at -0.081 ns
on the estimates of its changed nets, and the extracted final routes give -0.439 ns on this one endpoint. Sign-off's
path (timing/func/slow_1p08V_125C/setup.rpt) is slow in its data, not its clock::

    4.1365 ^ u_shadow.read_enable$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    5.3464 ^ u_shadow.read_enable$_SDFF_PN0_/Q        fanout 8, 408.1 fF, slew 1.296 ns, delay 1.210 ns
    5.9627 ^ place23793/X (sg13g2_buf_1)
    7.2933 v _198089_/Y (sg13g2_nand2_2)               fanout 3, 396.8 fF, slew 1.943 ns, delay 1.331 ns
    8.1776 ^ _198159_/Y (sg13g2_nand4_1)                           slew 0.445 ns, delay 0.884 ns
    8.9388 ^ u_keystore.last_gate.gate/GATE, through wire28127, 28126 and 28125 (sg13g2_buf_8, buf_16, buf_16)
    8.4994   data required time (the gate's clock pin at 8.820 ns)

Two weak drivers carry about 0.4 pF each and take 2.5 ns between them. The ECO buffers heavy drivers on failing paths
in its first round only (buffer_heavy_drivers), and the repairs of the later rounds can only resize on the extracted
wires; a heavy-driver pass in every round, as the long nets now have, is the fix that these figures point to. ``mesh_last_row[1]`` is a register of the active set's frame gate, whose branch the
first round's gate delay changed; in shift its clock arrives 0.629 ns after clk's mean, over the 0.6 ns limit. The density of the base is in its
own checks below.

Not run
-------

A clean ``make signoff`` of both levels; the views.
