# Bight-LSG

The lighting and shadow generator (LSG) lights the foreground video of one DVE channel and makes its drop-shadow key.
It takes 1080p60 video as a valid-qualified stream of 10-bit RGB and key at one pixel per 148.5 MHz clock, and returns
the lit video, the key and a 10-bit shadow key exactly 36 clocks later. Settings, a surface mesh of up to 33 by 19
normals and a specular falloff table load over AXI4-Lite. It is one flat hardened block in IHP SG13G2 with 14 SRAM
macros, in a base and a highlight revision that share one outline and one pin placement.

![routed block](runs/route-13/run2.png)

The picture is the routed block (run route-13, run 2; outline 2,640 x 1,292 um): four rows of key store and normal
macros, two logic bands between them, the falloff table at the east end of the north band and the column-sum memory at
the west end of the south band.

## Targets and results

Figures come from run route-13, run 2: the ECO and final stages of commit 5bd3d76 on the routed database that run 1
rebuilt from a clean clone of commit 22011e1 (byte for byte route-11's); RTL of commit 80faf6d. Its final database was
judged by `signoff run --only` in two parts that together hold every check but DRC and the function checks on RTL.
DRC ran on run 1's final database, which differs from run 2's by the second repair's strengthened buffers and the
nets routed again with them; it has not run on run 2's. The bench figures are from RTL.

| Target | Specification | Measured | Where |
|---|---|---|---|
| core clock | 148.5 MHz (6.734 ns), slow corner, OCV, 0.2 ns uncertainty | setup met: +0.023 ns at slow in func (sign-off) | runs/route-13.rst |
| hold | met at every corner | met in func and shift at slow, typical and fast: +0.048 ns at fast on an input, outputs +0.069 ns (sign-off) | runs/route-13.rst |
| register bus clock | 74.25 MHz, matched to clk within 100 ps | aclk - clk mean insertion +0.003 and +0.009 ns at slow and fast (flow extraction) | runs/route-13.rst |
| clock-pin slew, port skew | 150 ps at typical; port registers near the clock mean | pass: 120 ps; port skew 0.439 ns against 0.5 (sign-off) | runs/route-13.rst |
| slew, capacitance | Liberty limits | slew met; capacitance over on 1 pin (306.1 fF against 300) at slow (sign-off) | runs/route-13.rst (open) |
| throughput | 1,000 pixels per 1,000 clocks | 1000 | bench, test=workload |
| latency | exactly 36 clocks | 36 | bench, every run |
| utilization | 50% | 48.1% of the core outside the macros | runs/route-13.rst |
| band density | about 50%, at most the highlight's 55% | north 54.3%, south 50.3% | runs/route-13.rst |
| global-route overflow | none | 0 | runs/route-11.rst |
| LVS, routing, antennas | clean | clean (sign-off) | runs/route-13.rst |
| gate-level bench | passes on both netlists | passes (sign-off) | runs/route-13.rst |
| IR drop | 3% per rail | passes, ideal supplies at the TopMetal1 pins (sign-off) | runs/route-13.rst |
| DRC | clean | clean, every rule of the kit's deck, density not checked (sign-off, route-13 run 1's final database; not run on run 2's) | runs/route-13.rst |

The block is flat, so there is no hierarchy to time flat: block sign-off times the whole design.

## Status

RTL freeze: the RTL is frozen at commit 80faf6d, the last commit that changed rtl/. From here an RTL change needs a
reason from a report, a review finding or a failing test. The outline of 2,640 x 1,292 um is final.

The block is not signed off. Timing is met in both modes at every corner (route-13, run 2): setup +0.023 ns at slow,
hold +0.048 ns at fast, and the clock, port skew, LVS, routing, antenna, IR, equivalence and gate-level checks pass.
What stays open is electrical: one pin 6.1 fF over the capacitance limit, an sg13g2_inv_1 that the ECO's second repair
left. Run 1 (commit aa2f4a1) had met timing too, with one net over the slew limit behind a buffer that the second
repair added with no wire in view; commit 5bd3d76 closed that.

`make signoff` ran whole from a clean checkout of commit 4d550c2 (run clean-02, 4 hours 11 minutes at 8 threads,
SIGNOFF FAIL with slack and electrical open, every own check and bad case passing). Route-13's run 1 rebuilt every
stage from a clean clone of commit 22011e1, but ran the ECO and final stages of commit aa2f4a1 after the first ECO
failed, and ran sign-off and the own checks by their own commands; the whole target has not run since commit 4d550c2.

Closed: the specification (doc/plan.rst, doc/interface.rst), the bit-exact model, the RTL at NORMAL_BITS = 9, the
self-checking testbench (10 runs, all pass), coverage (99.7% of lines, 99.1% of branches) and mutants over the bench,
all in CI, constraints for func and shift, and the flow from synthesis to GDS: floorplan, power grid, scan
replacement, placement, shared tie cells, scan stitching, repair, clock trees with the aclk root padding, scan chains
ordered by clock leaf, the clk tree balanced on the global routes, the aclk pads chosen again there, global route with
repair on its parasitics, detailed route with antenna repair and fill, the ECO stage with its second repair on the
new routes, the final stage and the GDS stream with each SRAM tree kept as in the kit. The flow is deterministic at a
fixed thread count. Setup, hold, clock slew, port skew, the band density and the aclk/clk match are met on route-13's
final database.

Open, each with its figure in signoff/pending:
- capacitance 6.1 fF over the limit on 1 pin at slow, in both modes (an sg13g2_inv_1 driving a buffer placed far off);
- the placed cell count (69,599) is 2.3 times the plan's 30,000 (doc/plan.rst, Sizing), and 508 nets crossed the
  spine in route-07 against the plan's 250.

Not run: DRC on route-13 run 2's final database, and the whole `make signoff` target on the ECO of commit 5bd3d76.

## Building

Tools that the project needs: the `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants; the four-state reset check and its bad case; the flow through detailed placement; `signoff run --early` on the placed database; the floorplan and scan check, the GDS layer check and the GDS stream check, each on a bad input |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make pads`, `make groute`, `make route`, `make eco`, `make final` | flow stages; each saves a database under build/lsg. `make pads` chooses the aclk pads on the global routes of the trees, `make groute` routes globally and repairs on the global-route parasitics, `make route` routes in detail, `make eco` repairs on the extracted routed wires, routes again, and repairs once more on its own new routes with only the touched nets routed again, and `make final` streams the GDS (from the ECO stage's database, or from the routed one with `ECO=0`) |
| `make place-groute` | a global route of the placed design, for overflow and timing with routed wire estimates ahead of the clock trees |
| `make signoff` | every result of the base revision from the committed files to GDS, then `signoff run signoff/lsg.toml` and the own checks with their bad cases; fails if any fails. `make highlight-signoff` does the same for the highlight revision with signoff/lsg_highlight.toml, after building the base, whose final database the level's `[frozen]` table reads |
| `make signoff-all` | both revisions: `make signoff`, then `make highlight-signoff`, then `make views`, `make highlight-views`, `make compare-views` and `make compare-views-bad`; every step runs whatever an earlier one found, and the target fails if any did. `BUILD` must name the same folder as build/, since design_highlight.json reads build/highlight |
| `make check-final`, `make check-clocks` | utilization, band density and scan shift on the final database; clock insertion, spread and the aclk/clk match in both modes at three corners |
| `make views` | the hand-off views of the revision in `BUILD` from its final database: GDS, LEF abstract, Liberty at slow, typical and fast, netlist, SPEF of each corner and the SDC of each mode, in build/views/lsg (`make highlight-views` for the highlight revision, in build/highlight/views/lsg); `-j4` runs the corners side by side |
| `make compare-views`, `make compare-views-bad` | the two revisions' LEF abstracts compared pin by pin, and the comparison failing on a copy with one pin moved by one track |
| `make xcheck`, `make scan-flush` | the four-state reset check on the RTL in `RTL_DIR` and the scan shift simulation of a stitched database, both with their testbenches in `TB_DIR` (rtl/ and tb/, or the patched copy under `make highlight-xcheck` and `make highlight-scan-flush`), each with a `-bad` target that must fail |
| `make early` | `signoff run --early` on the placed database, for the level in `LEVEL` (lsg; `make highlight-early` takes lsg_highlight) |
| `python3 model/make_cases.py` | regenerates tests/cases from the model |

Stages rerun when the content of their inputs changes. `build/` may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `lsg` is the top |
| tb/ | the top-level testbench |
| model/ | the reference model and the case generator |
| tests/cases/ | generated bench cases and the bad inputs of the own checks |
| flow/ | ORFS synthesis settings, SDC by mode, the Tcl stages, and in flow/views the sessions that write the hand-off views |
| mk/ | make rules that the Makefile includes, one file each |
| scripts/ | the own checks (floorplan, clocks, GDS layers, scan shift, four-state run, LEF pins of the two revisions) and the layout picture |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | plan, interface, integration notes and design review |
| runs/ | run table and records |
