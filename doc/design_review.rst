Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of
cases was later worked through the plan. Each finding below came with a failing case. The fix is in the design, and
the last column names the bench run (``+test=NAME`` of ``tb/lsg_tb.sv``) or the flow run under ``runs/`` that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 7 28 9 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - units loaded their settings from the live pending set as the first pixel reached them, so a write at about
       sof + 10 split a frame between two settings sets; ``aresetn`` with an armed commit loaded reset values
     - serious
     - one-cycle copy of the whole pending set into the active set on the frame-start edge; 36 idle cycles between
       frames, asserted by the bench; ``aresetn`` disarms the commit; the order of a write and the copy is specified
     - ``commit``
   * - DR-2
     - two face-to-face macro pairs with 80 um channels sent about 350 signals through the corridor, and the middle
       band ran at 64% (base) to 91% (highlight with halos)
     - serious
     - four macro rows, one on each long edge and two back to back in a spine; every pin edge faces a logic band;
       banks split by row parity so each band interpolates beside its macros; spine crossings sized at half the
       Metal2 and Metal4 tracks
     - trial placement record in ``runs/`` (band densities, crossings per gap, overflow)
   * - DR-3
     - SRAM clock to output of 5.3 ns left 0.56 ns for an 8:1 byte select across 684 um of macro edge
     - serious
     - every read data bit registered beside the macro; lane and frame select in the next cycle
     - slow-corner SRAM output paths in the trial placement record
   * - DR-4
     - the clk tree (2.5 to 3.5 ns) and the aclk tree (1.2 ns) differed by 1.5 ns, so crossings lost setup one way
       and hold the other
     - serious
     - the aclk tree is padded at its root to clk's mean insertion delay within 100 ps at every corner
     - ``scripts/check_clocks.sh`` on the final layouts: met in runs clean-03 (base: +0.002, -0.006 and +0.008 ns at
       slow, typical and fast) and clean-06 (highlight: +0.055, +0.001 and -0.013 ns), in ``make signoff`` of
       run release-1.0
   * - DR-5
     - the shadow position saturated at the mesh edge, so a flat mesh clamped every shadow position to (0, 0) and
       outside pixels returned edge samples
     - serious
     - each plane instance has its own bounds and an outside flag; an outside pixel gives a zero shadow key
     - ``shadow``, ``mesh``
   * - DR-6
     - ``aresetn`` falling just before a clk edge cleared a waiting mesh write inside the SRAM's setup window, and the
       frame-start copy could capture pending bits while they cleared
     - serious
     - every register read by the other domain is reset synchronously from its domain's synchronized reset; each
       side ignores the other while it is in reset; either reset cancels a memory request whole
     - ``resets``
   * - DR-7
     - the column sums were never cleared, so a random or all-ones memory start corrupted block row 0
     - serious
     - the first line of each block row writes its sum without reading
     - ``raster``, gate-level runs from random and all-ones starts
   * - DR-8
     - the 8-line last block row of a 1080-line frame was stored at half strength
     - minor
     - a short block row's total is scaled by 16 over its line count
     - ``raster`` (height 40)
   * - DR-9
     - the neighbour at column 120 or row 68 wrapped to another sample
     - minor
     - neighbours beyond the last column or row read as 0, in the RTL and the model
     - ``shadow``
   * - DR-10
     - with ``vin_valid`` high for a whole frame a mesh write waited 2,073,600 cycles
     - minor
     - a bus access takes the first cycle in which that memory is not read; the bound and the hold on a stream with no
       idle cycle are stated in the interface
     - ``memory``
   * - DR-11
     - clock trees, SRAM input hold buffers and ties add 3,500 to 7,000 cells against 2,000 planned
     - minor
     - 5,000 cells budgeted; NORMAL_BITS chosen from the first placed count
     - first synthesis and placement record in ``runs/``
   * - DR-12
     - registering raw partial products cost 1,088 to 2,048 flip-flops in the plane units
     - minor
     - two-stage multiplies register the carry-save sum and carry
     - flip-flop counts per unit in the first synthesis record
   * - R2-1
     - clk and aclk arrive on separate pins; with aclk 200 ps late a clk-to-aclk path closed at zero hold slack fails
       by 150 ps
     - serious
     - at every corner the chip must drive the aclk pin ahead of the clk pin by the lead that the integration notes
       (Clocks) give, within 100 ps, so that the registers of the two clocks are clocked within 100 ps of each other;
       the SDC adds those 100 ps to the setup and hold uncertainty of every path between the two clocks
     - ``flow/lsg_func.sdc`` and sign-off timing in func
   * - R2-2
     - ``rst_n`` alone cancelled an accepted mesh access and no response ever came
     - serious
     - the bus side answers an access cancelled by ``rst_n`` with SLVERR
     - ``resets``
   * - R2-3
     - an asynchronously asserted ``rst_n`` cleared the pixel valid flag inside the SRAM's setup window, so a waiting
       mesh write could land on the address that the pixel was reading
     - serious
     - ``rst_n`` assertion is synchronized too, and every register that drives an SRAM pin is reset synchronously, so
       address, enable and write enable change only on clock edges
     - ``resets``, gate-level runs
   * - R2-4
     - crossing registers reset synchronously from a reset whose assertion was asynchronous, so a commit copy could
       take a half-cleared pending set
     - serious
     - the reset synchronizer passes assertion and release through its two stages, and its output resets every
       register of the domain on one edge
     - ``commit`` (``aresetn`` with an armed commit)

Release 1.1
-----------

The power recovery of release 1.1 was planned against the cases below, each worked through the plan of the change
before the design work. A second review of the changed plan (Memories, Clocking, Power) followed once the RTL stood,
by a reviewer who had only the requirements and the plan; its findings are the R11 rows.

.. list-table::
   :header-rows: 1
   :widths: 7 28 9 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - a clock trunk over the macro rows on Metal5 cannot reach the south band, since Metal5 runs east to west, the
       SRAM grid straps it every 30 um and the macros block Metal1 to Metal4
     - serious
     - no trunk over the macros; clock nets cross the spine at its ends and gaps, where they count against the 55%
       bar; the clock's power is sought at the sinks by clock gating
     - power by group and unit in runs power-01 and r11-base; ``make check-spine``
   * - P-2
     - a power window read by hand from a log has no source and moves by about 20 us with one aclk cycle more per bus
       access, so a stale window drops pixels of the last frame and takes in bus loading
     - serious
     - ``[power]`` from_ns and to_ns are the first pixel in and the last pixel out of the workload run, and ``make
       check-power-window`` fails when either differs from a dump of the RTL run by more than one clk period
     - ``make check-power-window`` and its bad case, in ``make ci`` and ``make signoff``
   * - P-3
     - a skipped SRAM read returns the word of a bus read served in a bubble; with a flat plane one bus read of bank 0
       relights the rest of the frame, and the falloff table fails the same way
     - serious
     - a pixel read is skipped only when the macro's last enable was a pixel read of the same address; a bus access,
       the core reset and a key store frame swap force the next read
     - ``memory`` (frames 12 to 31, doc/verification.rst, Read skipping)
   * - P-4
     - the ECO's first round removes every wire on purpose (route-09, route-10), so its rerouted-net count cannot fall
       and the final database carries the ECO's pads and useful-skew cells
     - serious
     - clock figures are judged on the routed database before the ECO, and the ECO's change to them is reported apart
     - run records r11-base and r11-highlight
   * - P-5
     - the pending set is 752 of the 827 aclk registers, so gating it moves aclk's mean insertion by the gate's delay
       while the 75 ungated registers that carry the other crossings arrive early and the check still reports a match
     - serious
     - the aclk pads are chosen on, and the 100 ps match is checked over, the registers that launch or capture paths
       between the two clocks; ``make check-clocks`` reports the gated and ungated branches of each clock
     - ``make check-clocks`` on both revisions and its bad case
   * - P-6
     - a ``[frozen]`` start at release 1.0's base database fails in a clean checkout, which has no such database
     - minor
     - the pins come from flow/pins.tsv, written once from release 1.0's base database, and ``make check-pins`` holds
       both final databases to it; the frozen check against release 1.0 runs once and is recorded
     - ``make check-pins`` and its bad cases (run pins-01)
   * - P-7
     - regenerating the cases rewrites the locked workload files whenever a shared helper of the generator changes
     - minor
     - model/make_cases.py must reproduce the four workload files byte for byte after every change
     - the lock check of ``make ci``
   * - R11-1
     - the plan gave the read savings over the whole run beside a baseline taken in the power window, so the target
       could pass on the idle bus loading alone
     - serious
     - one window for the baseline and for release 1.1, the ``[power]`` window; the whole-run sentence is gone
     - ``make check-power-window``; the power goals of both levels
   * - R11-2
     - a single ``read_last`` flag for four key store banks could skip a bank whose last read was two frames earlier, if
       a fetch enabled only some banks
     - serious
     - the plan now states that a fetch enables the four banks of the read frame together, each compared with its own
       last address, which is what the RTL does; no design change
     - ``memory`` frames 22 to 28, ``keystore``, ``shadow``
   * - R11-3
     - the plan gave the key store data gates a frame-level enable, under which a skipped macro's register would
       reload from its output
     - minor
     - the plan's gate table gives the per-macro enable of the RTL
     - ``memory``, ``keystore``
   * - R11-4
     - gated ``clk`` registers (normal and table read data) launch paths to ``aclk``, and a match of means bounds no pair
     - minor
     - the crossing registers are found by the timer, gated ones included, and ``make check-clocks`` prints their
       earliest and latest insertion; every such path is timed with the SDC's extra 100 ps at every corner
     - sign-off slack in func; ``make check-clocks``
   * - R11-5
     - the read data registers capture on gated branches while each A_CLK stays on the register tree, and the SRAM
       reads kept only 0.22 ns at slow in release 1.0
     - minor
     - no change up front; the SRAM read slack with gated capture is read from the layout runs and repaired there
     - run records r11-base and r11-highlight
   * - R11-6
     - after a scan test the read-skip flags hold shift data, so a first pixel could skip its read
     - minor
     - the interface (Scan) requires ``rst_n`` and ``aresetn`` before functional operation after a scan test
     - interface text
   * - R11-7
     - with RTL activity, the buffers below a clock gate would be charged at the full clock rate
     - minor
     - none needed: the power check takes its activity from the final netlist, clock pins included
     - the power check of the r11 runs
