route-09: corner capacitance, repair margins, pads on the global routes and the ECO stage
=========================================================================================

The clock-tree database of route-07 (flow of commit e8df98a, RTL of commit 80faf6d), taken on by the pad stage, global
route and detailed route, then by the ECO stage and the final stage of commit b531be1. The pad and global-route stages
ran on a working copy of the scripts ahead of commit 58296b9, which moved their shared global-route settings into one
procedure without changing what they do; their databases were restamped to it. Every stage ran at 12 threads. Five
changes against route-08:

- extraction gives each corner its own capacitance, as sign-off does (1.12 times the kit's nominal rules at slow, 0.88
  at fast), and the global-route estimates take the same factors;
- repair on the global routes holds slew 30% and capacitance 20% under the Liberty limits;
- the aclk pads are chosen again on the global routes of the trees, in a stage of their own ahead of global-route
  repair;
- the ECO stage extracts the routed wires, mends clock nets, port registers, the aclk pads, long nets and the heaviest
  drivers on failing paths, repairs slew, capacitance, setup and hold on the extracted parasitics, and routes every
  signal net again from new global routes;
- the final stage reads the ECO stage's database.

.. image:: route-09/layout.png

Correlation with sign-off
-------------------------

Route-08's flow extraction gave -1.488 ns at slow, and sign-off -2.231 ns. Sign-off extracts with the same rules and
scales capacitance for each corner (``*C_UNIT 1.12 PF`` at slow, ``0.88 PF`` at fast), where the flow read one
nominal set for both corners. With the factors, the flow's timer on route-08's final database gave exactly sign-off's
figures::

    slow setup -2.2315 ns (sign-off -2.2313), hold slow -0.2440 (-0.2440), fast -0.2516 (-0.2516)

Setting the via resistances to the technology LEF's 20 ohm, as sign-off also does, changed nothing: the extractor
takes them from its rules.

Global route
------------

Two global routes of the same trees were made: run g9 with the corner factors and the repair margins alone, and run
g10 (this record) with the pad stage ahead of it as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-08
     - g9: margins
     - route-09: margins and pads
   * - aclk - clk at slow / fast on the global routes
     - -0.511 / -0.434 ns
     - -0.637 / -0.371 ns
     - -0.094 / -0.186 ns
   * - slow setup before repair
     - -3.098 ns
     - -3.470 ns, TNS -245.0 ns
     - -3.559 ns, TNS -453.4 ns
   * - repair_design
     - 70 buffers on 70 nets
     - 256 buffers on 231 nets
     - 278 buffers on 232 nets
   * - slow setup after repair
     - -0.493 ns, TNS -17.6 ns
     - -0.377 ns, TNS -44.5 ns
     - -0.781 ns, TNS -127.8 ns
   * - hold after repair, slow / fast
     - +0.095 / -0.170 ns
     - -0.029 / -0.118 ns
     - +0.070 / -0.055 ns
   * - clk spread at slow on the global routes
     - 1.056 ns
     - 1.158 ns
     - 1.425 ns

With the pads chosen on the global routes, aclk moved 0.55 ns later at slow, and setup after repair got worse: paths
from the aclk settings registers to the clk core lost what the early aclk had given them. The match is what the plan
asks (DR-4), so route-09 goes on with it. The clk tree came out 0.27 ns wider than in g9 from the same tree database;
its trunk nets across the spine took longer global routes (``clkbuf_1_1_4_clk_regs``: 0.229 against 0.166 pF
extracted, and ``clkbuf_7_101_0_clk_regs``, 0.431 pF, adds 0.79 ns at one leaf).

The pad stage took 3.6 minutes, the global-route stage 23.5, and the detailed route 50 minutes with 0 violations and
two antenna rounds.

Routed database
---------------

Extracted with the corner factors, ahead of the ECO::

    slow setup WNS -1.490 ns, TNS -149.618 ns, hold WNS -0.039 ns
    fast setup WNS  2.190 ns, hold WNS -0.088 ns, hold TNS -1.024 ns
    slew over the limit on 14 pins (worst 3.09 ns), capacitance on 14 pins (worst 0.36 pF)
    clk spread 1.335 ns at slow; aclk - clk +0.125 ns at slow, -0.002 ns at fast

Against route-08's -2.231 ns and TNS -684.5 ns on the same measure, the repair margins took out the worst of the
spine detours. The north band stood at 55.7%.

ECO stage
---------

The first ECO attempt, on route-08's database, kept the wires of the nets that it had not changed and gave every net
new guides from the incremental global route. The detailed router's first pass then left 544,651 violations, most of
them shorts on Metal3 to Metal5, and 544,578 with the stages' layer adjustments applied to that global route as well.
The route stage's first pass, from guides alone, leaves about 28,500. The ECO stage now routes every signal net again
from the new guides.

On route-09's routed database the stage did this::

    clock nets: 4 drivers strengthened, 1 sink groups given a buffer of their own
    port registers: 5 clock pins buffered
    aclk - clk at most 0.126 ns, pads chosen again: at most 0.038 ns
    long nets: 26 split, of 26 over the slew or capacitance limit
    heavy nets, round 0: 28 buffered
    repair_design: 3 buffers in 28 nets; repair_timing: 54 resized, 210 hold buffers
    after repair, on the routed parasitics of unchanged nets: slow -0.708 ns, TNS -105.4 ns, hold met
    ECO: 929 instances added, moved or resized, 565 nets changed, 71219 nets to route again

Repair on extracted parasitics resizes and inserts hold buffers, but puts no buffer on a setup path, since it sees
no wire on a new net (EST-0027); the stage's own rules place those buffers.

The detailed route from the new guides took the route stage's course (28,559, 10,414 and 9,666 violations in the
first three passes, 0 after ten), and three antenna rounds followed; the stage took 67 minutes. The final stage's
extraction, with the corner factors::

    slow setup WNS -0.728 ns, TNS -115.928 ns, hold WNS -0.221 ns (1 endpoint)
    fast setup WNS  2.246 ns, hold WNS -0.151 ns, hold TNS -0.414 ns
    slew over the limit on 2 pins (2.59 ns), capacitance on 4 pins (0.34 pF)
    clk   slow  insertion mean 3.330 ns, min 2.597, max 3.908, spread 1.311
    aclk  slow  insertion mean 3.382 ns, spread 0.089
    aclk - clk at slow: +0.053 ns, at fast: -0.038 ns
    instances: 173,415, of which fill 102,148

The ECO's estimate after repair (-0.708 ns) held within 20 ps for setup. Hold, met there with 0.05 ns of margin, came
back at -0.221 ns on an SRAM address pin once the nets were routed again.

An earlier run of the stage without the long-net split (commit 87d5c98) routed clean in 47 minutes with one antenna
round, and then stopped on its last lines, since its script file had been edited while it ran: OpenROAD reads a
script as it goes. Its database was not written, and it gave the flow's ECO stage the evidence that it converges.

Sign-off
--------

``signoff run signoff/lsg.toml --record`` in full, both modes, three corners, on the final database, at 12 cores,
in 62 minutes, nearly all of it the DRC (3,770 s). It ended in SIGNOFF FAIL with 26 checks passed: slack and
electrical open on their pending rows, and clocks and record failed only on the rows lsg:clocks and lsg:record, which
nothing failed under any more; those rows are gone from signoff/pending. DRC passed every rule of the kit's deck;
density was not checked. The run wrote runs/signoff.csv. The tool's lines (pending reasons shortened):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        14 of 14 items passed, 28 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  antenna      1 of 1 items passed, 104 s
    PASS  grid         7 of 7 items passed, 128 s
    PASS  crossings    3 of 3 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  macros       15 of 15 items passed, 203 s
    PASS  parasitics   3 of 3 items passed, 214 s
    OPEN  electrical   13 of 19 items passed, 215 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst split30109/A 2.586 ns (at most 2.507), _138059_/Y 2.585 ns (at most 2.507) [open]
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst place24876/X 335.3 fF (at most 300), place22172/X 304.1 fF (at most 300) [open]
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst place24876/X 302.5 fF (at most 300) [open]
            fail slew/shift/slow_1p08V_125C: 2 pins over; worst split30109/A 2.586 ns (at most 2.507), _138059_/Y 2.585 ns (at most 2.507) [open]
            fail capacitance/shift/slow_1p08V_125C: 4 pins over; worst place24876/X 335.3 fF (at most 300), place22172/X 304.1 fF (at most 300) [open]
            fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst place24876/X 302.5 fF (at most 300) [open]
    PASS  corners      12 of 12 items passed, 241 s
    OPEN  slack        23 of 30 items passed, 243 s
            fail setup/func/slow_1p08V_125C: -0.72754 ns (at least 0), u_core_reset.stage[1]$_DFF_P_/Q to u_decimate.scale_step[1]$_SDFFE_PN0P_/D; 367 of 16605 endpoints miss, by 116.1 ns in all [open]
            fail hold/func/slow_1p08V_125C: -0.22091 ns (at least 0), u_shadow.read_address[20]$_DFF_P_/Q to u_keystore.frame0_bank2.macro/A_ADDR[4]; 1 of 16603 endpoints miss, by 0.2209 ns in all [open]
            fail hold/func/typ_1p20V_25C: -0.17382 ns (at least 0), u_shadow.read_address[20]$_DFF_P_/Q to u_keystore.frame0_bank2.macro/A_ADDR[4]; 3 of 16603 endpoints miss, by 0.1807 ns in all [open]
            fail hold/func/fast_1p32V_m40C: -0.15105 ns (at least 0), u_shadow.read_address[20]$_DFF_P_/Q to u_keystore.frame0_bank2.macro/A_ADDR[4]; 7 of 16603 endpoints miss, by 0.4139 ns in all [open]
            fail hold/shift/slow_1p08V_125C: -0.22092 ns (at least 0), u_shadow.read_address[20]$_DFF_P_/Q to u_keystore.frame0_bank2.macro/A_ADDR[4]; 1 of 16605 endpoints miss, by 0.2209 ns in all [open]
            fail hold/shift/typ_1p20V_25C: -0.17385 ns (at least 0), u_shadow.read_address[20]$_DFF_P_/Q to u_keystore.frame0_bank2.macro/A_ADDR[4]; 4 of 16605 endpoints miss, by 0.1931 ns in all [open]
            fail hold/shift/fast_1p32V_m40C: -0.15102 ns (at least 0), u_shadow.read_address[20]$_DFF_P_/Q to u_keystore.frame0_bank2.macro/A_ADDR[4]; 9 of 16605 endpoints miss, by 0.4781 ns in all [open]
    PASS  mutants      2 of 2 items passed, 260 s
    PASS  exceptions   3 of 3 items passed, 364 s
    FAIL  clocks       16 of 17 items passed, 365 s
            fail pending/*: nothing fails under the pending row lsg:clocks: remove the row
    PASS  constrained  19 of 19 items passed, 365 s
    PASS  sdc          21 of 21 items passed, 365 s
    PASS  gatesim      20 of 20 items passed, 420 s
    PASS  power        4 of 4 items passed, 511 s
    PASS  ir           2 of 2 items passed, 642 s
    PASS  rtl          6 of 6 items passed, 647 s
    PASS  routing      6 of 6 items passed, 699 s
    PASS  lvs          12 of 12 items passed, 938 s
    PASS  drc          3 of 3 items passed, 3770 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row lsg:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lsg (not signed off): 26 passed; failed: clocks, record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Against route-08's sign-off, setup improves from -2.231 to -0.728 ns and from 670 to 367 failing endpoints, the
slew misses from 247 pins to 2 and the capacitance misses from 38 to 4, and the clocks check passes: clock-pin slew
is under 150 ps at typical on every register, and every port register stands within the port-skew limit.

Of the 367 setup endpoints, 344 are key store SRAM reads and 15 the synchronous core reset::

    344  worst -0.723 ns  u_keystore.frame1_bank3.macro to ...bank_registers[3].held[57]
     15  worst -0.728 ns  u_core_reset.stage[1] to u_decimate.scale_step[1]
      8  worst -0.150 ns  u_decimate, vin_valid, u_normal read-back, in_sof

The SRAM read::

    3.982  u_keystore.frame1_bank3.macro/A_CLK (sram_clock26769, on the register tree)
    5.504  A_CLK to A_DOUT[57] at slow
    9.486  data at held[57]/D
    9.297  clock at held[57]/CLK, behind the bank's clock gate (2.563 ns after the edge)
   -0.723  slack, with 0.2 ns uncertainty and 0.332 ns setup

The macro's clock arrives 1.42 ns after the capture register's. With no skew the read would meet timing by 0.7 ns,
so the fix is in the tree: the key store's SRAM clock pins want an earlier tap, or the gated held registers a later
one.

The reset path runs from the second synchronizer stage through six repair buffers, three of them sg13g2_buf_1
driving 132, 182 and 301 fF (slews 0.83 to 1.89 ns), to the synchronous reset of u_decimate's registers: 5.5 ns of
the 6.7 ns period in buffers. Repair at placement built that tree; the ECO's repair, on extracted parasitics, did not
size it.

Hold misses at one SRAM address pin at slow (-0.221 ns, ``u_shadow.read_address[20]`` to
``u_keystore.frame0_bank2.macro/A_ADDR[4]``), whose macro clock arrives 0.22 ns after the launching register's at
fast, against the macro's hold time of 0.28 ns; 7 endpoints at fast and 3 at typical in all.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization and bands on the final database
     - fails: north band 56.0% (at most 55%); utilization 49.3%, south band 51.4%
   * - clock insertion and match, both modes, three corners
     - passes: aclk - clk +0.053, -0.021 and -0.038 ns at slow, typical and fast
   * - scan shift through all eight chains of the final netlist
     - passes (952, 952, 952, 953, 952, 952, 953 and 827 registers)
   * - four-state run after reset
     - passes
   * - GDS layers and stream
     - pass (no shape on TopVia2 or TopMetal2; 57 masters as in their source files)
   * - bad cases: floorplan, clocks, GDS layers, GDS stream, four-state run, scan length
     - each fails, as required

``make check-final`` stops at the band check, so the scan shift ran apart with the same script. ``make signoff``
ran neither step here: the stages and the checks ran one by one. Its loop lacked the placement floorplan check that
the scan bad case reads its chain lengths from, which this commit adds.
