# Bight-LSG

The lighting and shadow generator (LSG) lights the foreground video of one DVE channel and makes its drop-shadow key.
It takes 1080p60 video as a valid-qualified stream of 10-bit RGB and key at one pixel per 148.5 MHz clock, and returns
the lit video, the key and a 10-bit shadow key exactly 36 clocks later. Settings, a surface mesh of up to 33 by 19
normals and a specular falloff table load over AXI4-Lite. It is one flat hardened block in IHP SG13G2 with 14 SRAM
macros, in a base and a highlight revision that share one outline and one pin placement.

![routed block](runs/route-11/layout.png)

The picture is the routed block (run route-11, outline 2,640 x 1,292 um): four rows of key store and normal macros, two
logic bands between them, the falloff table at the east end of the north band and the column-sum memory at the west
end of the south band.

## Targets and results

Figures come from run route-11 (placement of the clean build of commit 3e9c789, then the flow of commits 04802d0 to
b420d86; RTL of commit 80faf6d). Its final database, after the ECO stage, was judged by `signoff run --only` in two
parts that together hold every check but DRC and the function checks on RTL; its routed database before the ECO had
a whole `signoff run`, whose DRC stands in the table. The bench figures are from RTL.

| Target | Specification | Measured | Where |
|---|---|---|---|
| core clock | 148.5 MHz (6.734 ns), slow corner, OCV, 0.2 ns uncertainty | setup WNS -0.052 ns at slow, 3 of 16,605 endpoints missing, TNS -0.065 ns (sign-off, final database) | runs/route-11.rst (open) |
| hold | met at every corner | -0.268 ns at slow (17 endpoints), -0.196 ns at typical (19), -0.195 ns at fast (26); output hold -0.021 ns on 15 outputs at fast (sign-off, final database) | runs/route-11.rst (open) |
| register bus clock | 74.25 MHz, matched to clk within 100 ps | aclk - clk mean insertion -0.035 and -0.011 ns at slow and fast (flow extraction, final database) | runs/route-11.rst |
| clock-pin slew, port skew | 150 ps at typical; port registers near the clock mean | pass (sign-off, final database) | runs/route-11.rst |
| slew, capacitance | Liberty limits | slew over on 9 pins (1.28 ns against 0.60 at an SRAM data pin), capacitance on 7 pins (315 fF against 300) at slow (sign-off, final database) | runs/route-11.rst (open) |
| throughput | 1,000 pixels per 1,000 clocks | 1000 | bench, test=workload |
| latency | exactly 36 clocks | 36 | bench, every run |
| utilization | 50% | 48.0% of the core outside the macros (final database) | runs/route-11.rst |
| band density | about 50%, at most the highlight's 55% | north 54.2%, south 50.2% (final database) | runs/route-11.rst |
| global-route overflow | none | 0 (after a full reroute when the incremental one after repair left 2 edges) | runs/route-11.rst |
| LVS, routing, antennas | clean | clean (sign-off, final database) | runs/route-11.rst |
| gate-level bench | passes on both netlists | passes (sign-off, final database) | runs/route-11.rst |
| IR drop | 3% per rail | passes, ideal supplies at the TopMetal1 pins (sign-off, final database) | runs/route-11.rst |
| DRC | clean | clean, every rule of the kit's deck; density not checked (sign-off, routed database); not run on the final database | runs/route-11.rst |

The block is flat, so there is no hierarchy to time flat: block sign-off times the whole design.

## Status

RTL freeze: the RTL is frozen at commit 80faf6d, the last commit that changed rtl/. From here an RTL change needs a
reason from a report, a review finding or a failing test. The outline of 2,640 x 1,292 um is final.

The block is not signed off. Route-11's final database misses setup by 0.052 ns on 3 endpoints and hold on up to 26,
and breaks the slew or capacitance limit on 16 pins; every other sign-off check passed on it except DRC, which was
not run there (it passed on the routed database, 4,403 s). `make signoff` ran from a clean checkout of commit
3e9c789 (run clean-01) through synthesis, every stage, the GDS and the whole sign-off (SIGNOFF OPEN, 28 checks
passed, slack and electrical open on their rows, route-09's figures to the last digit); its loop over the own checks
then rebuilt the design from synthesis, since the recursive make appended the platform's DONT_USE_CELLS a second
time, and was stopped. The Makefile is fixed, and the loop then ran on route-11's final build without rebuilding: every own check and
every bad case passed, the scan flush through all eight reordered chains on the final netlist among them. A clean
run of the whole target with the fix is still to come.

Closed: the specification (doc/plan.rst, doc/interface.rst), the bit-exact model, the RTL at NORMAL_BITS = 9, the
self-checking testbench (10 runs, all pass), coverage (99.7% of lines, 99.1% of branches) and mutants over the bench,
all in CI, constraints for func and shift, and the flow from synthesis to GDS: floorplan, power grid, scan
replacement, placement, shared tie cells, scan stitching, repair, clock trees with the aclk root padding, scan chains
ordered by clock leaf, the clk tree balanced on the global routes, the aclk pads chosen again there, global route with
repair on its parasitics, detailed route with antenna repair and fill, the ECO stage on the extracted routed wires,
the final stage and the GDS stream with each SRAM tree kept as in the kit. The flow is deterministic: the clean build
gave route-09's figures to the last digit. The band density (north 54.2%) and the aclk/clk match are met on
route-11's final database.

Open, each with its figure in signoff/pending:
- setup misses by 0.052 ns on 3 endpoints at the slow corner (an SRAM enable from the active settings);
- hold misses by up to 0.27 ns on 17 to 26 endpoints per corner, most of them scan inputs, and output hold by
  0.021 ns on 15 outputs at fast. The ECO stage routes the clock nets again, since kept clock wires did not converge
  in the detailed router (run route-10), and the clk spread at slow grew from 0.685 to 0.994 ns after its hold
  repair was made on the old routes. Keeping the tree's routes through the ECO is the next thing to solve;
- slew over the limit on 9 pins (key store SRAM data inputs) and capacitance on 7 pins at the slow corner;
- DRC has not been run on route-11's final database;
- `make signoff` has not yet run whole from a clean checkout with the DONT_USE_CELLS fix;
- the placed cell count (69,497) is 2.3 times the plan's 30,000 (doc/plan.rst, Sizing), and 508 nets crossed the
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
