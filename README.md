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

The base's figures come from its final database as run clean-03 built it (`make signoff` on a clean checkout of commit
3d7f80e), which runs clean-04, clean-05 and route-15 built again byte for byte (clean checkouts of 852c12d and da60e94,
then the ECO stage again at e5b3788); clean-05 signed it again at commit 987e5b7 (runs/clean-05.rst). The highlight's
come from its final database of run route-15 (the ECO stage at commit e5b3788 on clean-05's build), judged by a whole
`signoff run` and by the own checks (runs/route-15.rst), except setup, hold and clock-pin slew, which come from
run clean-06 (commit 7da4c4f), whose sign-off stopped during DRC (runs/clean-06.rst). RTL of commit 80faf6d, and eco/rtl.patch for the highlight.
The bench figures are from RTL.

| Target | Specification | Base (clean-03 to route-15) | Highlight (route-15, or clean-06 where named) |
|---|---|---|---|
| core clock | 148.5 MHz (6.734 ns), slow corner, OCV, 0.2 ns uncertainty | met: +0.036 ns at slow in func (sign-off) | met: +0.151 ns at slow in func (clean-06 sign-off); -0.124 ns in route-15 |
| hold | met at every corner | met: +0.051 ns at fast (sign-off) | met: +0.054 ns at fast (clean-06 sign-off) |
| register bus clock | 74.25 MHz, matched to clk within 100 ps | aclk - clk +0.002, -0.006 and +0.008 ns at slow, typical and fast (make check-clocks) | aclk - clk +0.029, -0.015 and -0.023 ns at slow, typical and fast (make check-clocks) |
| clock-pin slew, port skew | 150 ps at typical; port registers near the clock mean | pass: 114.6 ps; port skew 0.427 ns against 0.5 (sign-off) | pass (clean-06 sign-off, clocks check); 126.6 ps in route-16, 158.3 ps in route-15 |
| slew, capacitance, fanout | Liberty limits | met: worst slew slack 0.060 ns, capacitance 3.5 fF, at slow (sign-off) | met: worst slew slack 0.070 ns, capacitance 8.1 fF, fanout 8 of 8, at slow (sign-off) |
| throughput | 1,000 pixels per 1,000 clocks | 1000 (bench, test=workload) | 1000 (bench, test=highlight_workload) |
| latency | exactly 36 clocks | 36 (bench, every run) | 36 (bench, every run) |
| placed cells | about 70,000 (base) and 75,000 (highlight) in the plan (doc/plan.rst, Sizing) | 69,627, 1,078,187 um2 (sign-off) | 72,624, 1,118,305 um2 (sign-off) |
| utilization, band density | 50%; bands about 50%, at most 55% | 48.1%; north 54.3%, south 50.3% (make check-final) | 49.9%; north 54.6%, south 51.1% (make check-final) |
| spine track use | at most 55% of each opening's Metal2 and Metal4 tracks at global route | gap 1 50.0%, gap 2 49.5% (make check-spine, clean-05) | gap 1 53.1%, gap 2 50.5% (make check-spine) |
| global-route overflow | none | 0 | 0 |
| pins and outline | the base's, in one outline of 2,640 x 1,292 um | the reference | pass: pins, pin order, outline and ports as the base's (sign-off, frozen); LEF pins alike (make compare-views) |
| LVS, routing, antennas | clean | clean (sign-off) | clean (sign-off) |
| DRC | clean | clean, every rule of the kit's deck, density not checked (sign-off) | clean, 862 rules, density not checked (sign-off) |
| gate-level bench | passes on both netlists | passes (sign-off) | passes (sign-off) |
| IR drop | 3% per rail | VSS 0.092%, VDD 0.091% (sign-off) | VSS 0.11%, VDD 0.09% (sign-off) |
| power | on the workload | 88.19 mW at typical: 26.18 mW clock, 15.14 mW macros (sign-off) | 90.33 mW at typical: 27.57 mW clock, 15.13 mW macros, test=highlight_workload (sign-off) |

The block is flat, so there is no hierarchy to time flat: block sign-off times the whole design.

## Status

Release 1.0 has not been made: the highlight revision is not signed off.

RTL freeze: the base's RTL is frozen at commit 80faf6d, the last commit that changed rtl/. The highlight revision is
that RTL with eco/rtl.patch. The outline of 2,640 x 1,292 um is final.

The base revision is signed off. `signoff run` gave SIGNOFF PASS on lsg in run clean-03, with DRC and LVS clean,
setup and hold met in both modes at every corner, every electrical limit met and every own check passing. Runs clean-04
and clean-05 built the base again from clean checkouts, and route-15 ran its ECO stage again with the changed scripts;
their ECO and final databases and GDS are byte for byte clean-03's, so the flow changes made for the highlight leave
the base as it was. Signed again on clean-05's build at commit 987e5b7, `signoff run` gave SIGNOFF PASS on lsg: 30
checks passed, DRC clean in 4,149 s, LVS clean, setup +0.036 ns and hold +0.051 ns, every figure within the record,
and every own check and bad case passed in the same `make signoff-revision`.

The highlight revision is not signed off. On its final database of run route-15 (runs/route-15.rst) a whole
`signoff run` passed 29 checks, DRC and LVS clean, the frozen pins and outline, power, IR drop, the gate-level bench
and every electrical limit among them, and failed two:
- setup: -0.124 ns at slow in func on `u_shadow.step[7]` and `step[8]`, fed from `u_shadow.wait_lane` across 0.60 ns
  of clock skew. The ECO's repairs now keep a 0.15 ns setup margin, but the nets that a repair changes lose their
  extracted parasitics and are timed with no wire (EST-0027), so each route took back 0.67, 0.30 and 0.24 ns;
- clock-pin slew: 158.3 ps at typical against 150 at `u_decimate.key_slot[6]`, a register on a tree net that the
  first ECO round mended and then routed again with every other net.
The aclk/clk match that clean-05 missed is met: the ECO's later rounds now try the pads in pairs, and make
check-clocks gives +0.029, -0.015 and -0.023 ns at slow, typical and fast. Utilization, band density, scan shift, the
four-state reset check, the spine check and every bad case pass, the views of both revisions were built from their
final databases, and `make compare-views` finds the two LEF abstracts' pins alike. The highlight's sign-off figures
are in runs/signoff.csv.

Commit 898a984 puts both causes into the ECO's third round, ahead of its repair and on the extracted routes: a
failing capture leaf takes a delay cell ahead of its buffer for useful skew, chosen by timing the leaf's registers,
and clock sinks over the slew limit are mended again. In run route-16 (runs/route-16.rst) that met setup at +0.151 ns
and the clock-pin slew at 126.6 ps, and missed hold at fast by 0.031 ns on four SRAM address pins of the key store:
the round's slew mending changed a tree net that its repair then timed on the old wires, and the net's new route
brought a launch leaf 0.106 ns earlier. Commit 7da4c4f therefore mends the clocks in the third round only and gives
the highlight a fourth round that repairs on the clock nets' own routes.

Run clean-06 (runs/clean-06.rst) ran `make signoff` at commit 7da4c4f from a clean checkout. The base came out byte
for byte clean-05's, GDS included. The highlight's fourth round took hold at fast from -0.031 to +0.054 ns with 10
cells and no clock net changed; setup stays at +0.151 ns. Sign-off of both levels was stopped by the end of the
session while DRC was running: every other check of both levels had passed (slack, clocks, electrical, LVS, power, IR
drop, the gate-level bench, routing, antenna and frozen among them). DRC of both, the verdicts, the own checks after
sign-off, the views and `make release` are to be run again; the layouts are built in that checkout's build folder. The
targets table keeps route-15's whole sign-off for the figures that clean-06 did not give.

Closed: the specification (doc/plan.rst, doc/interface.rst), the bit-exact model, the RTL, the self-checking
testbench (12 base runs, all pass; 12 highlight runs, all pass), coverage and mutants of both revisions in CI, the
constraints for func and shift, the flow from synthesis to GDS, deterministic at a fixed thread count, and the views
of both revisions with their pin comparison. Every survivor of three mutant draws has a test that catches it or a
reason from the RTL (doc/verification.rst).

Open:
- the highlight revision's whole sign-off: in clean-06 setup (+0.151 ns), hold (+0.054 ns), clocks, LVS and every
  other check passed, and DRC did not end;
- `make signoff` of both revisions from one clean checkout on the release commit, and release 1.0 (`make release`);
- weaknesses found by the bench work and listed in doc/verification.rst: the decimator's 12-bit counters wrap for
  lines or frames longer than 4,096, where the interface says such pixels take no part; and the interface does not
  state the first aclk edge after rst_n at which CORE_READY reads 1.

## Building

Tools that the project needs: the `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of both revisions (`make ci-highlight` for the highlight's, on the patched copy); the four-state reset check and its bad case; the flow through detailed placement; `signoff run --early` on the placed database; the floorplan and scan check, the GDS layer check and the GDS stream check, each on a bad input |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make pads`, `make groute`, `make route`, `make eco`, `make final` | flow stages; each saves a database under build/lsg. `make pads` chooses the aclk pads on the global routes of the trees, `make groute` routes globally and repairs on the global-route parasitics, `make route` routes in detail, `make eco` repairs on the extracted routed wires, routes again, and repairs once more on its own new routes with only the touched nets routed again, and `make final` streams the GDS (from the ECO stage's database, or from the routed one with `ECO=0`) |
| `make place-groute` | a global route of the placed design, for overflow and timing with routed wire estimates ahead of the clock trees |
| `make signoff` | both revisions: every result of each from the committed files to GDS, the base's global placement first (the highlight's placement takes its pins), then the base's and the highlight's layouts side by side (each make one stage at a time with `NUM_CORES` threads), then each revision's sign-off and own checks side by side, then `make views`, `make highlight-views`, `make compare-views` and `make compare-views-bad`; every step runs whatever an earlier one found, and the target fails if any did. `BUILD` must name the same folder as build/, since design_highlight.json reads build/highlight |
| `make signoff-revision` | one revision: its layout, `signoff run` of its level and the own checks with their bad cases (`make highlight-signoff-revision` for the highlight, which needs the base's final database for its `[frozen]` table) |
| `make release` | `signoff run --release` on both levels side by side, in build/signoff/lsg.release and build/signoff/lsg_highlight.release |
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
