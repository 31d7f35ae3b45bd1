# Bight-LSG

The lighting and shadow generator (LSG) lights the foreground video of one DVE channel and makes its drop-shadow key.
It takes 1080p60 video as a valid-qualified stream of 10-bit RGB and key at one pixel per 148.5 MHz clock, and returns
the lit video, the key and a 10-bit shadow key exactly 36 clocks later. Settings, a surface mesh of up to 33 by 19
normals and a specular falloff table load over AXI4-Lite. It is one flat hardened block in IHP SG13G2 with 14 SRAM
macros, in a base and a highlight revision that share one outline and one pin placement.

![placed cells by unit](runs/clean-03/units.png)

The picture is the base's final database (run clean-03; outline 2,640 x 1,292 um), macros in grey and standard cells
coloured by unit with the wires left out: plane units blue, normal unit green, lighting unit olive, shader red, shadow
unit and key store purple, decimator brown, delay lines cyan, bus slave and settings orange, unassigned buffers grey.
Four rows of key store and normal macros face two logic bands. Video enters the south band's west end, where the
delay lines and the decimator with the column-sum memory stand. The north band carries the settings in its middle and
the normal, lighting and shader logic at its east end beside the falloff table, and the lit video leaves there.

## Targets and results

Figures come from run clean-03: `make signoff` on a clean checkout of commit 3d7f80e with an empty build folder, and
the same target run again on that build at commit 10fa1a2, which only empties signoff/pending (runs/clean-03.rst).
RTL of commit 80faf6d. The bench figures are from RTL.

| Target | Specification | Measured (clean-03) |
|---|---|---|
| core clock | 148.5 MHz (6.734 ns), slow corner, OCV, 0.2 ns uncertainty | setup met: +0.036 ns at slow in func (sign-off) |
| hold | met at every corner | met in func and shift at slow, typical and fast: +0.051 ns at fast (sign-off) |
| register bus clock | 74.25 MHz, matched to clk within 100 ps | aclk - clk mean insertion +0.002 and +0.008 ns at slow and fast (flow extraction) |
| clock-pin slew, port skew | 150 ps at typical; port registers near the clock mean | pass: 114.6 ps at typical; port skew 0.427 ns against 0.5 (sign-off) |
| slew, capacitance | Liberty limits | met: worst slew slack 0.060 ns (SRAM data pin, 0.595 ns limit), worst capacitance slack 3.5 fF (SRAM output, 64 fF limit), at slow (sign-off) |
| throughput | 1,000 pixels per 1,000 clocks | 1000 (bench, test=workload) |
| latency | exactly 36 clocks | 36 (bench, every run) |
| placed cells | 30,000 in the requirements' estimate; about 70,000 in the plan (doc/plan.rst, Sizing) | 69,627 placed cells, 1,078,187 um2, after routing (sign-off) |
| utilization | 50% | 48.1% of the core outside the macros (make check-final) |
| band density | about 50%, at most the highlight's 55% | north 54.3%, south 50.3% (make check-final) |
| spine track use | at most 55% of each opening's Metal2 and Metal4 tracks at global route (doc/plan.rst, Floorplan) | 452 crossing nets; gap 1 52.6%, gap 2 49.5%, west end 14.0%, east end 17.4% (make check-spine) |
| global-route overflow | none | 0 |
| LVS, routing, antennas | clean | clean (sign-off) |
| DRC | clean | clean, every rule of the kit's deck, density not checked (sign-off, 4,118 s) |
| gate-level bench | passes on both netlists | passes (sign-off) |
| IR drop | 3% per rail | passes, ideal supplies at the TopMetal1 pins (sign-off) |
| power | on the workload | 88.19 mW at typical on the workload: 26.18 mW clock, 15.14 mW macros, 0.016 mW leakage (sign-off) |

The block is flat, so there is no hierarchy to time flat: block sign-off times the whole design.

## Status

RTL freeze: the base's RTL is frozen at commit 80faf6d, the last commit that changed rtl/. The highlight revision is
that RTL with eco/rtl.patch. The outline of 2,640 x 1,292 um is final.

The base revision is signed off: `signoff run` gives SIGNOFF PASS on lsg (30 checks passed; frozen, rebuilt, levels
and faults not applicable) in run clean-03, with DRC and LVS clean, setup and hold met in both modes at every corner,
and every electrical limit met. The first `make signoff` of clean-03 on the clean checkout of commit 3d7f80e found
every check passing but one item of electrical: its pending row for the capacitance miss, which the run had just
closed, was still listed. That run was stopped in DRC, the row was removed (commit 10fa1a2, signoff/pending only),
and `make signoff` ran again on the same build folder, where nothing was out of date; its verdict is the one above.
The second `make signoff` also ran every own check and bad case, and exited 0 (83.5 minutes at 8 threads):
utilization and band density, scan shift through all 8 chains of the final netlist (SCAN PASS), clock insertion and
the aclk/clk match in both modes at three corners (CLOCK CHECK PASS, aclk - clk +0.002, -0.006 and +0.008 ns), the
four-state reset check, the floorplan, spine (SPINE CHECK PASS) and GDS layer checks, and each check's bad case.
signoff/pending holds nothing.

Closed for the base: the specification (doc/plan.rst, doc/interface.rst), the bit-exact model, the RTL at
NORMAL_BITS = 9, the self-checking testbench (11 runs, all pass; the keystore run was added at commit 9e744fd, after
clean-03, which ran the other 10), coverage (99.7% of lines, 99.1% of branches) and mutants, all in CI, constraints
for func and shift, and the flow from synthesis to GDS, deterministic at a fixed thread count (clean-03's routed
database is byte for byte route-11's). The capacitance miss of route-13 is closed at its cause: the ECO's second repair
gives a strong driver to every net within 10% of a slew or capacitance limit on the extracted routes. The planned size
is the measured one, and the spine is held to a track-use bar at global route in place of the old count of nets.

Highlight revision (runs/trial-04.rst): eco/rtl.patch, its bench (12 runs, coverage 99.8% of lines and 99.2% of
branches, mutants 28 of 30 and 18 of 20, in CI), the level lsg_highlight with its `[frozen]` table, and the make
targets that build and judge it have landed. Its layout is open: placed in the base's outline it stands at 46.0%
after placement, and its global route overflowed below the falloff table until routability-driven placement and a
Metal5 adjustment of 0.05 (set in mk/highlight.mk) were added. With them both global routes converge, repair at
global route reaches -0.215 ns, and the spine gaps take 54.2% of their tracks. Its detailed route, ECO, sign-off,
views and release have not run.

The commits after 10fa1a2 change flow scripts only behind settings that the base leaves at their former values
(PLACE_ROUTABILITY = 0, LAYER_CAPACITANCE empty), so that make at the newest commit should build clean-03's database
again; no whole run has checked that yet.

Open:
- the highlight revision's layout and sign-off (above), `make signoff-all`, the views of both revisions from their
  final databases (`make views` was built on route-13 run 2's database in a scratch folder only), and release 1.0;
- flow run time: the routed base misses setup by 1.354 ns before the ECO because the platform's Metal5 capacitance is
  half of what extraction finds. With the fitted layer capacitances (LAYER_CAPACITANCE, run route-14) the routed
  design stands at -0.208 ns. The setting is in the flow but empty, so that the flow still builds the signed-off base;
  it waits for the next whole run of both revisions, which must be signed off again;
- four mutants of the second mutant draw survive and have not been read (doc/verification.rst).

Not run: `make signoff-all`, `make highlight-signoff`, and any stage of the highlight after its global route.

## Building

Tools that the project needs: the `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of both revisions (`make ci-highlight` for the highlight's, on the patched copy); the four-state reset check and its bad case; the flow through detailed placement; `signoff run --early` on the placed database; the floorplan and scan check, the GDS layer check and the GDS stream check, each on a bad input |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make pads`, `make groute`, `make route`, `make eco`, `make final` | flow stages; each saves a database under build/lsg. `make pads` chooses the aclk pads on the global routes of the trees, `make groute` routes globally and repairs on the global-route parasitics, `make route` routes in detail, `make eco` repairs on the extracted routed wires, routes again, and repairs once more on its own new routes with only the touched nets routed again, and `make final` streams the GDS (from the ECO stage's database, or from the routed one with `ECO=0`) |
| `make place-groute` | a global route of the placed design, for overflow and timing with routed wire estimates ahead of the clock trees |
| `make signoff` | every result of the base revision from the committed files to GDS, then `signoff run signoff/lsg.toml` and the own checks with their bad cases; fails if any fails. `make highlight-signoff` does the same for the highlight revision with signoff/lsg_highlight.toml, after building the base, whose final database the level's `[frozen]` table reads |
| `make signoff-all` | both revisions: `make signoff`, then `make highlight-signoff`, then `make views`, `make highlight-views`, `make compare-views` and `make compare-views-bad`; every step runs whatever an earlier one found, and the target fails if any did. `BUILD` must name the same folder as build/, since design_highlight.json reads build/highlight |
| `make check-spine`, `make check-spine-bad` | the spine's Metal2 and Metal4 track use by crossing nets in each opening on the global-route guides, against SPINE_TRACK_USE_MAX, and the check failing with gap 1 crowded |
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
