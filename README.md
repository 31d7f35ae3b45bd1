# Bight-LSG

The lighting and shadow generator (LSG) lights the foreground video of one DVE channel and makes its drop-shadow key.
It takes 1080p60 video as a valid-qualified stream of 10-bit RGB and key at one pixel per 148.5 MHz clock, and returns
the lit video, the key and a 10-bit shadow key exactly 36 clocks later. Settings, a surface mesh of up to 33 by 19
normals and a specular falloff table load over AXI4-Lite. It is one flat hardened block in IHP SG13G2 with 14 SRAM
macros, in a base and a highlight revision that share one outline and one pin placement.

![routed block](runs/route-09/layout.png)

The picture is the routed block (run route-09, outline 2,640 x 1,292 um): four rows of key store and normal macros, two
logic bands between them, the falloff table at the east end of the north band and the column-sum memory at the west
end of the south band.

## Targets and results

Figures come from run route-09 (the flow of commit b531be1 from route-07's clock trees, RTL of commit 80faf6d) and its
whole `signoff run`, and from the bench on RTL.

| Target | Specification | Measured | Where |
|---|---|---|---|
| core clock | 148.5 MHz (6.734 ns), slow corner, OCV, 0.2 ns uncertainty | setup WNS -0.73 ns at slow, 367 of 16,605 endpoints missing, TNS -116.1 ns (sign-off) | runs/route-09.rst (open) |
| hold | met at every corner | -0.22 ns at slow (1 endpoint), -0.17 ns at typical (3), -0.15 ns at fast (7) (sign-off) | runs/route-09.rst (open) |
| register bus clock | 74.25 MHz, matched to clk within 100 ps | aclk - clk mean insertion +0.053, -0.021 and -0.038 ns at slow, typical and fast | runs/route-09.rst |
| clock-pin slew, port skew | 150 ps at typical; port registers near the clock mean | pass (sign-off) | runs/route-09.rst |
| slew, capacitance | Liberty limits | slew over on 2 pins (2.59 ns against 2.51), capacitance on 4 pins (335 fF against 300) at slow (sign-off) | runs/route-09.rst (open) |
| throughput | 1,000 pixels per 1,000 clocks | 1000 | bench, test=workload |
| latency | exactly 36 clocks | 36 | bench, every run |
| utilization | 50% | 49.3% of the core outside the macros | runs/route-09.rst |
| band density | about 50%, at most the highlight's 55% | north 56.0%, south 51.4% | runs/route-09.rst (open) |
| global-route overflow | none | 0 | runs/route-09.rst |
| LVS, routing, antennas | clean | clean (sign-off) | runs/route-09.rst |
| gate-level bench | passes on both netlists | passes (sign-off) | runs/route-09.rst |
| IR drop | 3% per rail | passes, ideal supplies at the TopMetal1 pins (sign-off) | runs/route-09.rst |
| DRC | clean | clean, every rule of the kit's deck; density not checked (sign-off) | runs/route-09.rst |

The block is flat, so there is no hierarchy to time flat: block sign-off times the whole design.

## Status

RTL freeze: the RTL is frozen at commit 80faf6d, the last commit that changed rtl/. From here an RTL change needs a
reason from a report, a review finding or a failing test. The outline of 2,640 x 1,292 um is final.

The block is not signed off. Run route-09's whole `signoff run --record` ended in SIGNOFF FAIL with 26 checks passed,
slack and electrical open on their pending rows, and clocks and record failed only on two pending rows that nothing
failed under any more. Those rows are now gone, so every failure of that run stands under a pending row. The run
wrote runs/signoff.csv.

Closed: the specification (doc/plan.rst, doc/interface.rst), the bit-exact model, the RTL at NORMAL_BITS = 9, the
self-checking testbench (10 runs, all pass), coverage (99.7% of lines, 99.1% of branches) and mutants over the bench,
all in CI, constraints for func and shift, and the flow from synthesis to GDS: floorplan, power grid, scan
replacement, placement, shared tie cells, scan stitching, repair, clock trees with the aclk root padding, the aclk
pads chosen again on the global routes, global route with repair on its parasitics, detailed route with antenna
repair and fill, the ECO stage on the extracted routed wires, the final stage and the GDS stream with each SRAM tree
kept as in the kit. The flow's extraction gives each corner sign-off's capacitance factor, and on route-08's layout
its timer gave sign-off's slack to the picosecond. The aclk/clk match, clock-pin slew and port skew pass.

Open, each with its figure in signoff/pending:
- setup misses by up to 0.73 ns at the slow corner on 367 endpoints. 344 of them are key store SRAM reads: the macro
  clock arrives 1.4 ns after the clock of the gated registers that take the data, and with no skew the read would
  meet timing by 0.7 ns (the SRAM gives its data 5.5 ns after its clock at slow). The SRAM clock pins want a tap
  ahead of those registers in the tree. 15 are the synchronous core reset, which repair at placement spread over
  chains of sg13g2_buf_1 driving up to 301 fF across the die; the ECO stage resizes on extracted wires, but its
  repair cannot place buffers on setup paths (EST-0027);
- hold misses by up to 0.22 ns on an SRAM address pin whose macro clock arrives late, on 7 endpoints at the fast
  corner in func and 9 in shift;
- slew over the limit on 2 pins and capacitance on 4 pins at the slow corner, on nets still routed round the spine;
- the north band is at 56.0%, over the highlight revision's 55%. Hold buffers on scan paths between flip-flops of
  different clock branches take about 3% of the north band (1,819 cells in route-08); a scan order that follows the
  clock tree's leaves is the next thing to try;
- the clk tree spreads over 1.31 ns at slow after routing, since its trunk nets across the spine run round the macro
  rows; the tree builder does not see those detours;
- `make signoff` has not yet run from a clean checkout; route-09 ran its stages one by one in scratch folders, with
  the same scripts;
- the placed cell count (71,253) is 2.4 times the plan's 30,000 (doc/plan.rst, Sizing), and 508 nets crossed the
  spine in route-07 against the plan's 250.

## Building

Tools that the project needs: the `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants; the four-state reset check and its bad case; the flow through detailed placement; `signoff run --early` on the placed database; the floorplan and scan check, the GDS layer check and the GDS stream check, each on a bad input |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make pads`, `make groute`, `make route`, `make eco`, `make final` | flow stages; each saves a database under build/lsg. `make pads` chooses the aclk pads on the global routes of the trees, `make groute` routes globally and repairs on the global-route parasitics, `make route` routes in detail, `make eco` repairs on the extracted routed wires and routes again, and `make final` streams the GDS (from the ECO stage's database, or from the routed one with `ECO=0`) |
| `make place-groute` | a global route of the placed design, for overflow and timing with routed wire estimates ahead of the clock trees |
| `make signoff` | every result from the committed files to GDS, then `signoff run` and the own checks with their bad cases; fails if any fails |
| `make check-final`, `make check-clocks` | utilization, band density and scan shift on the final database; clock insertion, spread and the aclk/clk match in both modes at three corners |
| `make xcheck`, `make scan-flush` | the four-state reset check and the scan shift simulation, each with a `-bad` target that must fail |
| `make early` | `signoff run --early` on the placed database |
| `python3 model/make_cases.py` | regenerates tests/cases from the model |

Stages rerun when the content of their inputs changes. `build/` may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `lsg` is the top |
| tb/ | the top-level testbench |
| model/ | the reference model and the case generator |
| tests/cases/ | generated bench cases and the bad inputs of the own checks |
| flow/ | ORFS synthesis settings, SDC by mode, and the Tcl stages |
| scripts/ | the own checks (floorplan, clocks, GDS layers, scan shift, four-state run) and the layout picture |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | plan, interface, integration notes and design review |
| runs/ | run table and records |
