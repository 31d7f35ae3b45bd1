# Bight-LSG

The lighting and shadow generator (LSG) lights the foreground video of one DVE channel and makes its drop-shadow key.
It takes 1080p60 video as a valid-qualified stream of 10-bit RGB and key at one pixel per 148.5 MHz clock, and returns
the lit video, the key and a 10-bit shadow key exactly 36 clocks later. Settings, a surface mesh of up to 33 by 19
normals and a specular falloff table load over AXI4-Lite. It is one flat hardened block in IHP SG13G2 with 14 SRAM
macros, in a base and a highlight revision that share one outline and one pin placement.

![routed block](runs/route-12/layout.png)

The picture is the routed block (run route-12, outline 2,640 x 1,292 um): four rows of key store and normal macros, two
logic bands between them, the falloff table at the east end of the north band and the column-sum memory at the west
end of the south band.

## Targets and results

Figures come from run route-12, run 1 (route-11's routed database, then the ECO and final stages of commit 3e3d880;
RTL of commit 80faf6d). Its final database was judged by `signoff run --only` in two parts that together hold every
check but DRC and the function checks on RTL. DRC stands from run clean-02, the whole `make signoff` of commit
4d550c2, whose final database differs from route-12's by the ECO's second repair (67 cells, 133 nets). The bench
figures are from RTL.

| Target | Specification | Measured | Where |
|---|---|---|---|
| core clock | 148.5 MHz (6.734 ns), slow corner, OCV, 0.2 ns uncertainty | setup WNS -0.342 ns at slow, 2 of 16,605 endpoints missing, TNS -0.402 ns, on the vin_valid input (sign-off) | runs/route-12.rst (open) |
| hold | met at every corner | met in func at slow, typical and fast; in shift -0.029 ns at fast on 1 endpoint (aresetn); output hold -0.023 ns on 15 outputs at fast (sign-off) | runs/route-12.rst (open) |
| register bus clock | 74.25 MHz, matched to clk within 100 ps | aclk - clk mean insertion -0.037 and -0.012 ns at slow and fast (flow extraction) | runs/route-12.rst |
| clock-pin slew, port skew | 150 ps at typical; port registers near the clock mean | pass (sign-off) | runs/route-12.rst |
| slew, capacitance | Liberty limits | slew over on 5 pins (1.23 ns against 0.60 at an SRAM data pin), capacitance on 6 pins (315 fF against 300) at slow (sign-off) | runs/route-12.rst (open) |
| throughput | 1,000 pixels per 1,000 clocks | 1000 | bench, test=workload |
| latency | exactly 36 clocks | 36 | bench, every run |
| utilization | 50% | 48.0% of the core outside the macros | runs/route-12.rst |
| band density | about 50%, at most the highlight's 55% | north 54.3%, south 50.2% | runs/route-12.rst |
| global-route overflow | none | 0 | runs/route-11.rst |
| LVS, routing, antennas | clean | clean (sign-off) | runs/route-12.rst |
| gate-level bench | passes on both netlists | passes (sign-off) | runs/route-12.rst |
| IR drop | 3% per rail | passes, ideal supplies at the TopMetal1 pins (sign-off) | runs/route-12.rst |
| DRC | clean | clean, every rule of the kit's deck, density not checked (sign-off, clean-02's final database); not run on route-12's | runs/clean-02.rst |

The block is flat, so there is no hierarchy to time flat: block sign-off times the whole design.

## Status

RTL freeze: the RTL is frozen at commit 80faf6d, the last commit that changed rtl/. From here an RTL change needs a
reason from a report, a review finding or a failing test. The outline of 2,640 x 1,292 um is final.

The block is not signed off. `make signoff` ran whole from a clean checkout of commit 4d550c2 (run clean-02, 4 hours
11 minutes at 8 threads): every stage from synthesis to GDS, the whole sign-off (SIGNOFF FAIL with 27 checks passed:
slack and electrical open on their rows, and record failed, since runs/signoff.csv then held route-09's figures),
and every own check with its bad case, all passing; the target exited non-zero, as it must. Its final database
equals route-11's to the last digit, and DRC passed on it.

The ECO stage has changed since: it now repairs a second time on its own new routes in the same session and routes
again only what that repair touched (run route-12). In run 1 that met hold in func at every corner, where route-11
missed on up to 26 endpoints a corner, but its repair used port budgets from a reference register chosen before the
extracted wires were read, and sign-off found an input 0.342 ns short of setup. Commit c5e03c5 reads the SDC again
after each extraction (on run 1's final database the flow then gave sign-off's -0.342 ns of setup to the digit), renames nets that share a cell's name (their
parasitics were lost in the ECO's own extraction), and strengthens the drivers of nets still over a limit. Its run
(route-12, run 2) stopped at a guard that refused a clock leaf net whose register the setup repair had resized;
commit 7f0a24e lets such a net be routed again. The ECO of commit 7f0a24e has not run, and neither has the whole
`make signoff` since commit 4d550c2.

Closed: the specification (doc/plan.rst, doc/interface.rst), the bit-exact model, the RTL at NORMAL_BITS = 9, the
self-checking testbench (10 runs, all pass), coverage (99.7% of lines, 99.1% of branches) and mutants over the bench,
all in CI, constraints for func and shift, and the flow from synthesis to GDS: floorplan, power grid, scan
replacement, placement, shared tie cells, scan stitching, repair, clock trees with the aclk root padding, scan chains
ordered by clock leaf, the clk tree balanced on the global routes, the aclk pads chosen again there, global route with
repair on its parasitics, detailed route with antenna repair and fill, the ECO stage with its second repair on the
new routes, the final stage and the GDS stream with each SRAM tree kept as in the kit. The flow is deterministic at a
fixed thread count. The band density, the aclk/clk match and hold in func are met on route-12's final database.

Open, each with its figure in signoff/pending:
- setup misses by 0.342 ns on 2 endpoints at slow (the vin_valid input, through a hold buffer that the second repair
  added on the stale port reference); the ECO of commit 7f0a24e is meant to close it and has not run;
- output hold misses by 0.023 ns on 15 outputs at fast, and shift-mode hold by 0.029 ns on aresetn into the bus
  reset synchronizer, which the flow does not time (it repairs with the func SDC, where that path has no hold check);
- slew over the limit on 5 pins (a key store SRAM data net that repair_design gave an sg13g2_buf_1) and capacitance
  on 6 pins at slow;
- DRC has not been run on route-12's final database;
- the placed cell count (69,565) is 2.3 times the plan's 30,000 (doc/plan.rst, Sizing), and 508 nets crossed the
  spine in route-07 against the plan's 250.

## Building

Tools that the project needs: the `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants; the four-state reset check and its bad case; the flow through detailed placement; `signoff run --early` on the placed database; the floorplan and scan check, the GDS layer check and the GDS stream check, each on a bad input |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make pads`, `make groute`, `make route`, `make eco`, `make final` | flow stages; each saves a database under build/lsg. `make pads` chooses the aclk pads on the global routes of the trees, `make groute` routes globally and repairs on the global-route parasitics, `make route` routes in detail, `make eco` repairs on the extracted routed wires, routes again, and repairs once more on its own new routes with only the touched nets routed again, and `make final` streams the GDS (from the ECO stage's database, or from the routed one with `ECO=0`) |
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
