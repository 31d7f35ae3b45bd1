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

Release 1.0 is commit b334af5. Every figure below comes from run release-1.0 (runs/release-1.0.rst): `make signoff`
on a clean checkout of b334af5, on the layouts of both revisions that run clean-06 built from a clean checkout of
commit 7da4c4f with an empty build folder (no input of any stage changed between the two commits, so make rebuilt
none), then `make release`. The base's final database and GDS are byte for byte those of runs clean-03 to clean-06. RTL of
commit 80faf6d, and eco/rtl.patch for the highlight. The bench figures are from RTL.

| Target | Specification | Base, release-1.0 at b334af5 | Highlight, release-1.0 at b334af5 |
|---|---|---|---|
| core clock | 148.5 MHz (6.734 ns), slow corner, OCV, 0.2 ns uncertainty | met: +0.036 ns at slow in func (sign-off) | met: +0.152 ns at slow in func (sign-off) |
| hold | met at every corner | met: +0.051 ns at fast (sign-off) | met: +0.054 ns at fast (sign-off) |
| register bus clock | 74.25 MHz; aclk and clk registers within 100 ps, with the aclk pin leading the clk pin by the lead in doc/integration.rst (Clocks) | aclk - clk +0.002, -0.006 and +0.008 ns at slow, typical and fast with sg13g2_buf_4 drivers (make check-clocks); +0.101, +0.045 and +0.036 ns from sharp edges at the pins (doc/integration.rst, run clean-03) | aclk - clk +0.055, +0.001 and -0.013 ns at slow, typical and fast with sg13g2_buf_4 drivers (make check-clocks); +0.146, +0.041 and +0.008 ns from sharp edges at the pins (doc/integration.rst, run clean-06) |
| clock-pin slew, port skew | 150 ps at typical; port registers within 0.5 ns (func) and 0.6 ns (shift) of the clock mean | pass: 114.6 ps; port skew 0.427 ns in func and shift (sign-off) | pass: 126.6 ps; port skew 0.201 ns in func, 0.559 ns in shift (sign-off) |
| slew, capacitance, fanout | Liberty limits | met: worst slew slack 0.060 ns, capacitance 3.5 fF, at slow (sign-off) | met: worst slew slack 0.070 ns, capacitance 8.1 fF, fanout 8 of 8, at slow (sign-off) |
| throughput | 1,000 pixels per 1,000 clocks | 1000 (bench, test=workload) | 1000 (bench, test=highlight_workload) |
| latency | exactly 36 clocks | 36 (bench, every run) | 36 (bench, every run) |
| placed cells | about 70,000 (base) and 75,000 (highlight) in the plan (doc/plan.rst, Sizing) | 69,627, 1,078,187 um2 (sign-off) | 72,637, 1,118,514 um2 (sign-off) |
| utilization, band density | 50%; bands about 50%, at most 55% | 48.1%; north 54.3%, south 50.3% (make check-final) | 49.9%; north 54.6%, south 51.1% (make check-final) |
| spine track use | at most 55% of each opening's Metal2 and Metal4 tracks at global route | gap 1 50.0%, gap 2 49.5% (make check-spine) | gap 1 53.1%, gap 2 50.5% (make check-spine) |
| global-route overflow | none | 0 (global-route log of the layout) | 0 (global-route log of the layout) |
| pins and outline | the base's, in one outline of 2,640 x 1,292 um | the reference | pass: pins, pin order, outline and ports as the base's (sign-off, frozen); LEF pins alike (make compare-views) |
| LVS, routing, antennas | clean | clean (sign-off) | clean (sign-off) |
| DRC | clean | clean, 862 rules of the kit's deck, density not checked (sign-off) | clean, 862 rules, density not checked (sign-off) |
| gate-level bench | passes on both netlists | passes (sign-off) | passes (sign-off) |
| IR drop | 3% per rail | VSS 0.092%, VDD 0.091% (sign-off) | VSS 0.112%, VDD 0.091% (sign-off) |
| power | on the workload | 88.19 mW at typical: 26.18 mW clock, 15.14 mW macros (sign-off) | 90.35 mW at typical: 27.59 mW clock, 15.13 mW macros, test=highlight_workload (sign-off) |
| release bars | `signoff run --release`, nothing open | SIGNOFF PASS (make release; its DRC ran 590 rules, since signoff leaves the kit's extra rules out of a release above 10,000 cells) | SIGNOFF PASS (make release; DRC as for the base) |

The block is flat, so there is no hierarchy to time flat: block sign-off times the whole design.

## Status

Release 1.0 (commit b334af5) is the signed release, and the targets table above is release 1.0's. Main holds release
1.1's power work, which is not released, and on top of it three RTL repairs in both revisions (commit 47d422e):

- A commit copied at a frame start on the edge where the core reset takes effect is hidden from the bus side, so the
  commit stays armed and is copied at the first frame start after the reset on either aclk phase.
- The decimator's position saturates at 4,096, so a longer line or frame never comes back into the key image.
- Each key store frame keeps the key image size of the frame that filled it, so after a commit that enlarges RASTER
  a sample that the previous frame did not write reads 0.

Each repair has a case in an existing bench run that fails on the RTL before it and passes after, on both levels
(doc/verification.rst, Runs). Bench, coverage and mutants pass on both levels, and the highlight's one new survivor
(the key store's address compare stuck at 1) has a case that catches it. eco/rtl.patch applies with neither fuzz
nor offset. CI runs the early sign-off of both levels. The interface and the plan state the outcomes.

The bench's `shadow` run ends with three frames whose shadow plane reads each entry of the plane units' reciprocal
table at fraction 0 (entry 64 through index 63's slope), with positions set just under and just over a step, so that
any entry one LSB larger or smaller changes the shadow key. On the model all 130 such changes show; on the RTL each
copy with a change from the sample that the verification notes list fails `shadow` on both levels, and the committed
RTL passes every run (doc/verification.rst, Reciprocal table entries).

The clock constraint's comment and review row R2-1 state the integration notes' requirement: the aclk pin leads the
clk pin by the given lead, within 100 ps. `make check-clocks` reports the match from sharp edges at the pins beside
the judged match with sg13g2_buf_4 drivers.

The ECO stage now repairs in four rounds in both revisions, moves a failing clock gate's leading delay cells ahead of
the gate, holds port registers on functional paths within 0.45 ns of their clock's mean, splits long nets in every
round, and takes out in its first round the hold cells that the extracted routes no longer need (doc/plan.rst, the
ECO; commits 41859dc, 8f6dee6, 7e04810 and 5bf72b5). A repair of a round that stops with RSZ-0074 has the net that the
error names routed globally again (a cell on it moved away and back, since the router otherwise keeps a route that its
pins' new access points leave), and runs again; a second stop on that net holds it from the repair (dont_touch), at
most eight runs again in all, and held nets are let go when it returns (flow/hold.tcl, doc/plan.rst, `make
check-rerouting`, `make probe-rerouting`). Every stage runs at eight threads unless `NUM_CORES` is set, the count of
every recorded run.

**make signoff from a clean checkout: run clean-08 was in the ECO stage of both revisions when this was written.**
`make signoff` with no settings on a clean clone of commit 0ddbf25 at eight threads (runs/clean-08.rst) was
fast-forwarded to commit a67c048 ahead of its ECO stage; no input of an earlier stage differs between the two. Its
layouts and the ECO repairs that it reached (the base's first two, the highlight's first three) repeated clean-07's to
the figure, with no RSZ-0074 stop. A session's landing stopped the make there, so it gave no final database, sign-off
or views; a full `make signoff` takes longer than about six hours here, so it has to be resumed from saved stages, and
a resumed make starts the ECO stage again. The last finished layouts are repair-04's base (flow of commit 5bf72b5, not
signed off) and clean-07's highlight (commit 17e917b, final database and views written, not signed off). Release 1.0
(commit b334af5) stays the signed release.

**The cause of clean-07's stop is found; its mend has run on a small design only.** On a routed design each start of
an incremental global route reads every pin's grid cell again from the detailed router's access points, which each
detailed route may move, while a net keeps its route until a change to its own cells moves one of those grid cells;
the resizer then stops with RSZ-0074 when it buffers such a net along its route. In run clean-08 the base's second ECO
round started with 123 nets whose route misses a pin, store_read_enable (the net of clean-07's stop) among them, and
the highlight's with 208. Routing the changed nets again (17e917b) leaves such a route as it is, and holding the net
(803c669) keeps the repair off the path that failed. Commit a67c048 routes the named net again by moving one of its
cells away and back, which keeps the net's extracted parasitics; `make probe-rerouting` shows the stop and the mend on
the real router and resizer with ORFS's example design gcd (doc/plan.rst, the ECO). No ECO round has yet stopped with
RSZ-0074 since, so the mend has not run on the block.

**Highlight: signed off on the repaired RTL.** Run repair-04 (runs/repair-04.rst) built the highlight's final
database with the flow of commit 5bf72b5 from its routed database of repair-02, and `signoff run` of level
lsg_highlight on it gave SIGNOFF PASS (31 checks passed): setup +0.033 ns at slow, hold +0.051 ns at fast, clock-pin
slew 147.7 ps at typical, DRC (density not checked) and LVS clean, gate-level bench passed, power 77.83 mW at typical
on its workload. Every own check and bad case of the sign-off target passed, check-final among them (utilization
50.9%, north band 54.8%, south band 53.2%), and check-clocks gave aclk - clk -0.030 ns at slow at the crossing
registers with drivers (+0.119 ns from sharp edges at the pins). Its figures are recorded in runs/signoff.csv. The
setup margin is thin: +0.033 ns on the frame clock gate's enable from vin_valid. Run repair-03 (runs/repair-03.rst)
had signed the highlight's layout of the flow of commit 8f6dee6 (setup +0.155 ns) while its north band stood at 55.8%
over 55%, which the hold cells taken out in repair-04 mended.

**Base: not signed off.** Run repair-04 built the base's final database with the same flow, and `signoff run` of
level lsg failed on slack and clocks, both at the base's clock gates, and on record:

- slack: setup at slow in func misses by 0.439 ns on one endpoint, the enable of the key store's `last_gate` from
  `u_shadow.read_enable`, through two weak drivers on about 0.4 pF each (1.30 and 1.94 ns of slew) that only the
  ECO's first round would have buffered; that gate's branch also has no delay cell that the gate delay could move.
- clocks: port skew in shift at slow on clk 0.629 ns (at most 0.6), at `u_active.mesh_last_row[1]` under the frame
  clock gate.

The other 27 checks passed, DRC (density not checked), LVS, gate-level bench, IR drop, electrical and the power
goals among them (76.22 mW at typical); record failed, since the figures in runs/signoff.csv are still release 1.0's
and are renewed only from a signed layout. Of its own checks, check-final failed (north band 56.1% against at most 55%; 57.3% in repair-02)
and every other check and bad case passed, check-clocks among them (aclk - clk -0.037 ns at slow at the crossing
registers with drivers, +0.150 ns from sharp edges at the pins).

Open:
- the base's three misses of repair-04: setup -0.439 ns at slow at the key store's `last_gate` enable, shift port skew
  0.629 ns on clk at `u_active.mesh_last_row[1]` (at most 0.6) and the north band at 56.1% (at most 55%). The base
  flow of commits 570e643, 3c0304b and 2199fdb answers them (clk leaves of sg13g2_buf_4, heavy drivers buffered in
  every ECO round, a late port register moved to an earlier net of its branch; runs/repair-05.rst), and no finished
  layout of it shows them met yet;
- one `make signoff` from a clean checkout with SIGNOFF PASS on both levels and every own check passing, then the
  README's targets table, runs/signoff.csv and the integration notes' insertion delays, clock figures and power from
  that run (run clean-08 in progress; a full make signoff is longer than a session's landing window here, so it is
  resumed from saved stages);
- the RSZ-0074 mend on a real stop: clean-08's rounds so far needed no retry, so the move of a cell away and back has
  run only in `make probe-rerouting` on gcd; the base's fourth round, where clean-07 stopped, had not started when
  this was written;
- release 1.1's frozen check of the new base against release 1.0's base database, and `make release`;
- the IR-drop share of 0.5% for the block in doc/integration.rst is the project's proposal within the 3% per rail,
  not a figure of the specification; chip integration has to accept it;
- DRC ran the kit's deck without its density rules (sign-off's note: density was not checked), and the block has no
  metal fill: density is left to the chip's fill and check over the block (doc/integration.rst).

### Release 1.0

Release 1.0 is commit b334af5. Both revisions, base (level lsg) and highlight (level lsg_highlight), gave SIGNOFF
PASS in one `make signoff` on a clean checkout of that commit, and `signoff run --release` then gave SIGNOFF PASS on
both (`make release`, run release-1.0, runs/release-1.0.rst). The views for chip integration are built by `make
views` and `make highlight-views` from the final databases, and doc/integration.rst gives what the chip needs.

Release 1.0's RTL was frozen at commit 80faf6d. The highlight revision is the base's RTL with eco/rtl.patch. The
outline of 2,640 x 1,292 um is final.

Both revisions are signed off. In run release-1.0 (runs/release-1.0.rst), `make signoff` on a clean checkout of
commit b334af5 gave SIGNOFF PASS on lsg (30 checks passed) and on lsg_highlight (31 passed, the frozen pins, pin
order, outline and ports among them), with DRC and LVS clean, setup and hold met in both modes at every corner and
every electrical limit met; every own check of both revisions and every bad case passed in the same make, the views
of both were built and `make compare-views` found their LEF pins alike. The layouts that it signed were built by run
clean-06 from a clean checkout of commit 7da4c4f with an empty build folder; no input of any stage changed between
7da4c4f and b334af5, so make rebuilt none. The base's database and GDS are byte for byte those of runs clean-03 to
clean-06.

How the highlight was closed: route-15's sign-off missed setup by 0.124 ns on `u_shadow.step[7]` and `step[8]` and
the clock-pin slew at one register (158.3 ps). Commit 898a984 put both causes into the ECO's third round on the
extracted routes (useful skew at the failing capture leaf, and clock sinks over the slew limit mended again), which
met both in route-16 and missed hold at fast by 0.031 ns: that round's clock split was timed on its old wires. Commit
7da4c4f lets only the third round mend the clocks and gives the highlight a fourth round that repairs on the clock
nets' own routes; clean-06 then met hold at +0.054 ns with setup at +0.152 ns (doc/plan.rst, runs/route-16.rst,
runs/clean-06.rst).

Closed in release 1.0: the specification (doc/plan.rst, doc/interface.rst), the bit-exact model, the RTL, the self-checking
testbench (12 base runs, all pass; 12 highlight runs, all pass), coverage and mutants of both revisions in CI, the
constraints for func and shift, the flow from synthesis to GDS, deterministic at a fixed thread count, the sign-off of
both revisions, the views of both revisions with their pin comparison and the integration notes (doc/integration.rst).
Every survivor of three mutant draws has a test that catches it or a reason from the RTL (doc/verification.rst).

## Building

Tools that the project needs: the `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of both revisions (`make ci-highlight` for the highlight's, on the patched copy); the four-state reset check and its bad case; the power window check of both levels and its bad case; the flow through detailed placement; `signoff run --early` on the base's placed database and on the highlight's synthesized netlist; the floorplan and scan check, the GDS layer check and the GDS stream check, each on a bad input; the ECO's retry after RSZ-0074 against stand-ins for the router and the repair (`make check-rerouting`), and on the real router and resizer with ORFS's example design gcd, laid out in build/probe, with a copy that moves no cell away and must fail (`make probe-rerouting`, `make probe-rerouting-bad`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make pads`, `make groute`, `make route`, `make eco`, `make final` | flow stages; each saves a database under build/lsg. `make floorplan` places the signal pins from flow/pins.tsv, `make place` places the highlight with flow/place_cluster.tcl (a third pass with its lighting unit held in the north band), `make pads` chooses the aclk pads on the global routes of the trees, `make groute` routes globally and repairs on the global-route parasitics, `make route` routes in detail, `make eco` takes out the hold cells that the routed wires no longer need, repairs on the extracted routed wires, routes again, and repairs once more on its own new routes with only the touched nets routed again, and `make final` streams the GDS (from the ECO stage's database, or from the routed one with `ECO=0`) |
| `make place-groute` | a global route of the placed design, for overflow and timing with routed wire estimates ahead of the clock trees |
| `make signoff` | both revisions: every result of each from the committed files to GDS, the base's and the highlight's layouts side by side from the start, since both take their pins from flow/pins.tsv (each make one stage at a time with `NUM_CORES` threads, 8 unless set, the count of every recorded run, since a stage repeats exactly only at the same count), then each revision's sign-off and own checks side by side, then `make views`, `make highlight-views`, `make compare-views` and `make compare-views-bad`; every step runs whatever an earlier one found, and the target fails if any did. `BUILD` must name the same folder as build/, since design_highlight.json reads build/highlight |
| `make signoff-revision` | one revision: its layout, `signoff run` of its level and the own checks with their bad cases (`make highlight-signoff-revision` for the highlight, which needs the base's final database for its `[frozen]` table) |
| `make release` | `signoff run --release` on both levels side by side, in build/signoff/lsg.release and build/signoff/lsg_highlight.release |
| `make check-pins`, `make check-pins-bad` | the signal pins of the final database (or of `PINS_ODB`) against flow/pins.tsv, shape for shape with layer and placement status, and the check failing with `clk` moved by one track, with no table and with a cut row |
| `make pin-table PIN_TABLE_SOURCE=...` | writes flow/pins.tsv, the pins of both revisions, from release 1.0's base final database (flow/pin_table.tcl); it was run once and its output is committed |
| `make check-spine`, `make check-spine-bad` | the spine's Metal2 and Metal4 track use by crossing nets in each opening on the global-route guides, against SPINE_TRACK_USE_MAX, and the check failing with gap 1 crowded |
| `make check-power-window`, `make check-power-window-bad` | the power window of the level in `LEVEL` (`[power]` from_ns and to_ns) against the first pixel in and the last pixel out of its workload run on the RTL, within one clk period, and the check failing on a window that starts one and a half periods late (`make highlight-check-power-window` for the highlight) |
| `make check-final`, `make check-clocks` | utilization, band density and scan shift on the final database; clock insertion, spread and the aclk/clk match in both modes at three corners |
| `make views` | the hand-off views of the revision in `BUILD` from its final database: GDS, LEF abstract, Liberty at slow, typical and fast, netlist, SPEF of each corner and the SDC of each mode, in build/views/lsg (`make highlight-views` for the highlight revision, in build/highlight/views/lsg); `-j4` runs the corners side by side |
| `make compare-views`, `make compare-views-bad` | the two revisions' LEF abstracts compared pin by pin, and the comparison failing on a copy with one pin moved by one track |
| `make xcheck`, `make scan-flush` | the four-state reset check on the RTL in `RTL_DIR` and the scan shift simulation of a stitched database, both with their testbenches in `TB_DIR` (rtl/ and tb/, or the patched copy under `make highlight-xcheck` and `make highlight-scan-flush`), each with a `-bad` target that must fail |
| `make early` | `signoff run --early` on the placed database, for the level in `LEVEL` (lsg; `make highlight-early` takes lsg_highlight) |
| `python3 model/make_cases.py` | regenerates tests/cases from the model |

Stages rerun when the content of their inputs changes. `build/` may be a link to a folder elsewhere. OpenROAD reads a stage's main script as it runs, so a file in flow/ is not changed while a stage is running.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `lsg` is the top |
| tb/ | the top-level testbench |
| model/ | the reference model and the case generator |
| tests/cases/ | generated bench cases and the bad inputs of the own checks |
| flow/ | ORFS synthesis settings, SDC by mode, the Tcl stages, the pin table (pins.tsv) with its generator, and in flow/views the sessions that write the hand-off views |
| mk/ | make rules that the Makefile includes, one file each |
| scripts/ | the own checks (floorplan, pins, clocks, GDS layers, scan shift, four-state run, LEF pins of the two revisions) and the layout picture |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | plan, interface, integration notes and design review |
| runs/ | run table and records |
