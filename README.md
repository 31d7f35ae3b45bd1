# Bight-LSG

The lighting and shadow generator (LSG) lights the foreground video of one DVE channel and makes its drop-shadow key.
It takes 1080p60 video as a valid-qualified stream of 10-bit RGB and key at one pixel per 148.5 MHz clock, and returns
the lit video, the key and a 10-bit shadow key exactly 36 clocks later. Settings, a surface mesh of up to 33 by 19
normals and a specular falloff table load over AXI4-Lite. It is one flat hardened block in IHP SG13G2 with 14 SRAM
macros, in a base and a highlight revision that share one outline and one pin placement.

![placed trial](runs/trial-03/placement.png)

The picture is the placed trial (run trial-03, outline 2,560 x 1,292 um): four rows of key store and normal macros, two logic bands between them,
the falloff table at the east end of the north band and the column-sum memory at the west end of the south band.

## Targets and results

Figures come from commit 48a7eef: the bench on RTL, and run trial-03 (placement at the slow corner with OCV, ideal clocks).

| Target | Specification | Measured | Where |
|---|---|---|---|
| core clock | 148.5 MHz (6.734 ns), slow corner, OCV, 0.2 ns uncertainty | WNS +0.017 ns after placement; -3.84 ns with global-route parasitics before post-route repair | runs/trial-03.rst |
| register bus clock | 74.25 MHz | met after placement | runs/trial-03.rst |
| throughput | 1,000 pixels per 1,000 clocks | 1000 | bench, test=workload |
| latency | exactly 36 clocks | 36 | bench, every run |
| size | about 30,000 placed cells | 73,413 placed cells | runs/trial-03.rst (open) |
| utilization | 50% | 49.4% in 2,560 x 1,292 um | runs/trial-03.rst |
| global-route overflow | none | 0 | runs/trial-03.rst |
| hold, fast corner | met | +0.049 ns after the clock tree, before routing | runs/cts-04.rst |
| IR drop | 3% per rail | not run | open |
| DRC, LVS | clean | not run | open |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the bit-exact model, the full RTL at NORMAL_BITS = 9, the
self-checking testbench (10 runs, all pass), coverage and mutants over the bench, constraints for func and shift, and
the flow through synthesis, floorplan, power grid, scan replacement, placement, scan stitching, repair, detailed
placement and global route, with setup met after placement and no global-route overflow.

Open:
- the placed cell count is 2.4 times the plan's 30,000, because the multiplier trees of the plane, normal and lighting
  units came out at 1.5 to 3 times their estimates, and every flip-flop without a reset needs a tie cell; the outline
  was therefore moved from the trial's 2,330 x 1,130 um to 2,560 x 1,292 um, which holds the placement at 50%, and
  is set finally at RTL freeze;
- 503 nets cross the spine against the plan's 250, since units are not yet held to their bands; gap 2 is counted at
  110% of its tracks, although the global route has no overflow;
- timing with global-route parasitics is 3.8 ns short until the routing stage repairs it;
- clock trees are built (`make cts`, run cts-04): the aclk tree matches clk's mean insertion delay within 72 ps at the
  slow and fast corners, and repair after the tree leaves slow setup at -0.008 ns and fast hold at +0.049 ns; the
  global route after the tree overflows on 14 edges at the east end of the north band, so detailed routing, the GDS
  and the full sign-off run (`make signoff`, not written yet) have not run, and no check that needs a routed database
  has run; signoff/pending lists them.

## Building

Tools that the project needs: the `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants; the four-state reset check and its bad case; the flow through detailed placement; `signoff run --early` on the placed database; the floorplan and scan check, and that check on a bad input |
| `make synth`, `make floorplan`, `make place`, `make groute`, `make cts`, `make route`, `make final` | flow stages; each saves a database under build/lsg |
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
| tests/cases/ | generated bench cases and the bad floorplan input |
| flow/ | ORFS synthesis settings, SDC by mode, and the Tcl stages |
| scripts/ | the floorplan check and the layout picture |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | plan, interface, integration notes and design review |
| runs/ | run table and records |
