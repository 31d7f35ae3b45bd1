route-16: useful skew at failing capture leaves and the clock slew mended in the ECO's last round
=================================================================================================

Commit 898a984 on clean-05's build (/var/cache/lsg-clean05, clone at that commit), ``make highlight-final
NUM_CORES=8``, from the highlight's routed database of clean-05. The commit changes only the ECO's later rounds
(``repair_on_routes`` with its last argument set, the third round in the highlight): ahead of the repair and on the
extracted routes alone, after the aclk pads, they mend the clock sinks over CLOCK_SLEW_ECO again
(``strengthen_clock_nets``) and give each failing capture leaf a delay cell ahead of its buffer
(flow/late_clocks.tcl). The base, with two rounds, takes neither; its stamp changed, and it was not built again here.

.. image:: route-16/highlight_units.png

The picture is the highlight's final database of this run, coloured by unit (``scripts/unit_picture.py``).

The first two rounds are route-15's to the line, as the flow is deterministic at 8 threads: -0.743 ns extracted,
+0.082 ns after the first repair, -0.583 ns on its routes, +0.108 ns after the second repair. The third round:

.. list-table::
   :header-rows: 1

   * - Step of round 3
     - Result (flow's own timer and extraction)
   * - on the routes of round 2
     - -0.188 ns at slow on ``u_shadow.step[7]``; aclk - clk at most 0.109 ns
   * - aclk pads
     - one pad at a time found no change; the pair search took ``aclk_pad_1`` and ``aclk_pad_27825`` to
       ``sg13g2_dlygate4sd2_1``, at most 0.026 ns (as in route-15)
   * - clock sinks over the slew limit
     - 0 drivers strengthened, 1 sink group given a buffer of its own
   * - leaf skew (worse of setup in and out at slow / worse of hold in and out at fast, ns)
     - five leaves of eight registers each, all delayed: ``clknet_leaf_106_clk_regs`` (the step counter)
       -0.188 to -0.031 with ``sg13g2_dlygate4sd2_1`` (``dlygate4sd3_1`` gave +0.260 but hold 0.026, under the 0.05
       margin); ``clknet_leaf_51`` -0.036 to +0.170, ``leaf_428`` +0.028 to +0.207 and ``leaf_358`` +0.082 to +0.288
       with ``sg13g2_dlygate4sd1_1``; ``leaf_429`` +0.056 to +0.331 with ``sg13g2_dlygate4sd2_1``
   * - repair
     - +0.155 ns after repair on the estimates, 102 instances changed, 216 nets routed again
   * - final
     - slow setup +0.150 ns, fast hold -0.031 ns (TNS -0.052 ns); aclk - clk +0.055 ns at slow and -0.013 ns
       at fast; 0 route violations, 0 antenna nets; ECO stage 7,273 s

Sign-off was run in part on the final database, for want of time in the session (``signoff run
signoff/lsg_highlight.toml -j 8 -D build=/var/cache/lsg-clean05 --only
slack,clocks,electrical,frozen,placement,antenna,routing``, 8 minutes)::

    PASS  placement    3 of 3 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  electrical   19 of 19 items passed, 143 s
    FAIL  slack        28 of 30 items passed, 144 s
            fail hold/func/fast_1p32V_m40C: -0.030697 ns (at least 0), u_shadow.read_address[19]$_DFF_P_/Q to
            u_keystore.frame1_bank2.macro/A_ADDR[3]; 4 of 16967 endpoints miss, by 0.05173 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.030673 ns (at least 0), u_shadow.read_address[19]$_DFF_P_/Q to
            u_keystore.frame1_bank2.macro/A_ADDR[3]; 4 of 16969 endpoints miss, by 0.05166 ns in all
    PASS  frozen       4 of 4 items passed, 158 s
    PASS  clocks       16 of 16 items passed, 271 s
    PASS  routing      6 of 6 items passed, 477 s

Setup is met, +0.151 ns at slow in func (the step counter, against -0.124 ns in route-15), and the clock-pin slew is
126.6 ps at typical against 150 (158.3 ps in route-15): both causes found in route-15 are closed at sign-off. Port
skew is 0.201 ns (clk) and 0.056 ns (aclk). A new miss takes their place: hold at fast, -0.031 ns on four SRAM
address pins of ``u_keystore.frame1_bank2``, fed from ``u_shadow.read_address``. Round 3's hold repair had left
+0.050 ns at fast on the estimates, so the round's own route took 0.08 ns of hold from these paths. The path at fast,
one corner in a session of its own on the final database: ``u_shadow.read_address[19]`` is clocked through
``clkbuf_7_50_0_clk_regs`` (``sg13g2_buf_16``) and ``clkbuf_leaf_104_clk_regs`` at 1.366 ns, and the SRAM through
``clkbuf_7_49_0_clk_regs`` and its own clock buffer ``sram_clock26902`` at 1.653 ns, with 0.314 ns of library hold
time; the data takes 0.503 ns, through the hold buffer ``hold27036`` (``sg13g2_dlygate4sd3_1``). The launch leaf hangs
on ``clknet_7_50_0_clk_regs``, the very net on which the round's slew mending gave ``u_decimate.key_slot[6]`` a
buffer of its own, so that net's load and wire changed in the round; the hold repair timed the new split net with no
wire (EST-0027). The arrival on that net before the round has not been read. The next steps: time the slew mending's
split as the leaf skew is timed, with the hold of the registers and SRAMs that share the net, and give the SRAM
address pins a hold margin in the last round's repair.

Own checks on the final database, with make told to take the stages as built::

    utilization: 49.9% (72627 cells, 1118351 of 2242308 um2), at most 52%
    north_band density: 54.6%, at most 55%
    south_band density: 51.1%, at most 55%
    SCAN PASS: 8 chains of 973 974 973 974 973 974 974 860 registers
    CLOCK func slow aclk - clk: +0.055 ns, at most 0.100
    CLOCK func typ aclk - clk: +0.001 ns, at most 0.100
    CLOCK func fast aclk - clk: -0.013 ns, at most 0.100
    CLOCK CHECK PASS

(the shift mode gives the same clock figures). The final stage's GDS check passed.

Not run on this database: DRC, LVS, power, IR drop, the gate-level bench and the rest of ``signoff run``; the
views; the spine check (the global route is route-15's, unchanged). ``runs/signoff.csv`` keeps route-15's figures,
since this database is not the one to sign: the next run of the ECO replaces it.
