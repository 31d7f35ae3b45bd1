BUILD ?= build
RTL_DIR ?= rtl
TB_DIR ?= tb
OPENROAD ?= openroad
SIGNOFF ?= signoff
STAGE_TIMER ?= /usr/bin/time -f 'elapsed %e s, peak %M kB'

include flow/config.mk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
# The platform appends its cells to DONT_USE_CELLS, so the list starts empty here: a make called from a recipe
# inherits the exported list, and appended to twice it changed every stamp and rebuilt the design from synthesis.
DONT_USE_CELLS :=
include $(PLATFORM_DIR)/config.mk

BLOCK := $(abspath $(BUILD))/lsg
ORFS_WORK := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
STAMPS := $(BLOCK)/stamps
LOGS := $(BLOCK)/logs
export REPORTS := $(BLOCK)/reports
export SDC_FILE

.PHONY: check-rerouting probe-rerouting probe-rerouting-bad all synth floorplan place place-groute cts pads groute route eco final signoff signoff-revision release release-revision check-clocks check-clocks-bad check-clocks-routed check-final ci ci-function xcheck xcheck-bad scan-flush scan-flush-bad ci-flow check-floorplan check-floorplan-bad check-spine check-spine-bad check-pins check-pins-bad pin-table check-gds-bad check-stream-bad check-power-window check-power-window-bad early clean FORCE
.DELETE_ON_ERROR:
all: place

# A stage runs again when the hash of its inputs changes: the previous stage's hash, its own scripts and the
# settings that it reads. The stamp keeps its date while the hash stays the same.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(foreach v,$(2),$(v)=$($(v)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# stage script, input, output: runs openroad, and fails on an SDC name that matches nothing
define openroad
	@mkdir -p $(LOGS) $(REPORTS)
	set -o pipefail; INPUT_ODB=$(2) OUTPUT_ODB=$(3) \
	    $(STAGE_TIMER) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(1) 2>&1 | tee $(LOGS)/$(basename $(notdir $(3))).log
	@if grep -E 'STA-[0-9]+.*not found' $(LOGS)/$(basename $(notdir $(3))).log | grep -v '\.spef line'; then \
	    echo "$(1): the SDC names objects that do not exist"; exit 1; fi
endef

FLOW_TCL := flow/open.tcl flow/macros.tcl $(SDC_FILE)
FLOW_SETTINGS := SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# synthesis
$(STAMPS)/synth.hash: FORCE
	$(call stamp,$(VERILOG_FILES),VERILOG_FILES SYNTH_HDL_FRONTEND ADDITIONAL_LEFS ADDITIONAL_LIBS ABC_AREA \
	    ABC_CLOCK_PERIOD_IN_PS DONT_USE_CELLS PLATFORM)

$(BLOCK)/1_synth.odb: $(STAMPS)/synth.hash
	rm -rf $(ORFS_RESULTS) $(ORFS_WORK)/logs $(ORFS_WORK)/objects
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) RTL_DIR=$(RTL_DIR) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BLOCK)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

synth: $(BLOCK)/1_synth.odb

# floorplan, scan replacement, power grid
$(STAMPS)/floorplan.hash: FORCE $(BLOCK)/1_synth.odb
	$(call stamp,$(STAMPS)/synth.hash flow/floorplan.tcl flow/pins.tcl flow/pins.tsv $(FLOW_TCL),$(FLOW_SETTINGS) \
	    LSG_OUTLINE CORE_MARGIN MACRO_GAP SPINE_GAP PIN_CORRIDOR MACRO_HALO MIN_ROW_WIDTH PLACE_SITE)

$(BLOCK)/2_1_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call openroad,flow/floorplan.tcl,$(BLOCK)/1_synth.odb,$@)

$(STAMPS)/scan.hash: FORCE $(BLOCK)/2_1_floorplan.odb
	$(call stamp,$(STAMPS)/floorplan.hash flow/scan_replace.tcl $(FLOW_TCL),$(FLOW_SETTINGS))

$(BLOCK)/2_2_scan.odb: $(STAMPS)/scan.hash
	$(call openroad,flow/scan_replace.tcl,$(BLOCK)/2_1_floorplan.odb,$@)

$(STAMPS)/pdn.hash: FORCE $(BLOCK)/2_2_scan.odb
	$(call stamp,$(STAMPS)/scan.hash flow/pdn.tcl $(FLOW_TCL),$(FLOW_SETTINGS) \
	    PDN_METAL5_WIDTH PDN_METAL5_PITCH PDN_METAL5_OFFSET PDN_TOPMETAL1_WIDTH PDN_TOPMETAL1_PITCH PDN_TOPMETAL1_OFFSET)

$(BLOCK)/2_3_pdn.odb: $(STAMPS)/pdn.hash
	$(call openroad,flow/pdn.tcl,$(BLOCK)/2_2_scan.odb,$@)

floorplan: $(BLOCK)/2_3_pdn.odb

# global placement, scan stitching, repair, detailed placement. PLACE_SCRIPT may be a script that runs
# flow/place.tcl and goes on, with its own settings in PLACE_EXTRA_SETTINGS (the highlight's, in mk/highlight.mk).
PLACE_SCRIPT ?= flow/place.tcl
PLACE_EXTRA_SETTINGS ?=

$(STAMPS)/global.hash: FORCE $(BLOCK)/2_3_pdn.odb
	$(call stamp,$(STAMPS)/pdn.hash flow/place.tcl $(filter-out flow/place.tcl,$(PLACE_SCRIPT)) $(FLOW_TCL),$(FLOW_SETTINGS) \
	    PLACE_DENSITY PLACE_ROUTABILITY MACRO_HALO $(PLACE_EXTRA_SETTINGS))

$(BLOCK)/3_1_global.odb: $(STAMPS)/global.hash
	$(call openroad,$(PLACE_SCRIPT),$(BLOCK)/2_3_pdn.odb,$@)

$(STAMPS)/stitch.hash: FORCE $(BLOCK)/3_1_global.odb
	$(call stamp,$(STAMPS)/global.hash flow/scan_stitch.tcl flow/scan.tcl $(FLOW_TCL),$(FLOW_SETTINGS) SCAN_CHAINS)

$(BLOCK)/3_2_stitch.odb: $(STAMPS)/stitch.hash
	$(call openroad,flow/scan_stitch.tcl,$(BLOCK)/3_1_global.odb,$@)

$(STAMPS)/repair.hash: FORCE $(BLOCK)/3_2_stitch.odb
	$(call stamp,$(STAMPS)/stitch.hash flow/repair.tcl $(FLOW_TCL),$(FLOW_SETTINGS) TIE_FANOUT TIE_BIN)

$(BLOCK)/3_3_repair.odb: $(STAMPS)/repair.hash
	$(call openroad,flow/repair.tcl,$(BLOCK)/3_2_stitch.odb,$@)

$(STAMPS)/detail.hash: FORCE $(BLOCK)/3_3_repair.odb
	$(call stamp,$(STAMPS)/repair.hash flow/detail_place.tcl flow/report.tcl $(FLOW_TCL),$(FLOW_SETTINGS) SHADING_REGION_WIDTH)

$(BLOCK)/3_4_detail.odb: $(STAMPS)/detail.hash
	$(call openroad,flow/detail_place.tcl,$(BLOCK)/3_3_repair.odb,$@)

place: $(BLOCK)/3_4_detail.odb

# global route of the placed design, for overflow and timing with routed wire estimates
$(STAMPS)/place_groute.hash: FORCE $(BLOCK)/3_4_detail.odb
	$(call stamp,$(STAMPS)/detail.hash flow/global_route.tcl $(FLOW_TCL),$(FLOW_SETTINGS) ROUTING_LAYER_ADJUSTMENT)

$(BLOCK)/3_5_groute.odb: $(STAMPS)/place_groute.hash
	$(call openroad,flow/global_route.tcl,$(BLOCK)/3_4_detail.odb,$@)

place-groute: $(BLOCK)/3_5_groute.odb

# clock trees and repair after them
CTS_SETTINGS := CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BUF_LIST CTS_SINK_BUFFER MACRO_HALO CLOCK_PAD_CELLS \
    CLOCK_PAD_LIMIT CLOCK_MATCH_TOLERANCE CLOCK_MATCH_LIMIT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN FILL_CELLS

$(STAMPS)/cts.hash: FORCE $(BLOCK)/3_4_detail.odb
	$(call stamp,$(STAMPS)/detail.hash flow/cts.tcl flow/clocks.tcl flow/scan.tcl flow/scan_order.tcl $(FLOW_TCL),$(FLOW_SETTINGS) $(CTS_SETTINGS))

$(BLOCK)/4_1_cts.odb: $(STAMPS)/cts.hash
	$(call openroad,flow/cts.tcl,$(BLOCK)/3_4_detail.odb,$@)

cts: $(BLOCK)/4_1_cts.odb

# the aclk pads chosen on the global routes of the trees; then global route, repair on its parasitics, antenna
# repair and fill
$(STAMPS)/pads.hash: FORCE $(BLOCK)/4_1_cts.odb
	$(call stamp,$(STAMPS)/cts.hash flow/pads.tcl flow/balance.tcl flow/global.tcl flow/extract.tcl flow/clocks.tcl $(FLOW_TCL),\
	    $(FLOW_SETTINGS) ROUTING_LAYER_ADJUSTMENTS RC_CORNER_CAP LAYER_CAPACITANCE CLOCK_PAD_CELLS CLOCK_MATCH_TOLERANCE \
	    CLOCK_PAD_LIMIT CLOCK_BALANCE_CELLS CLOCK_BALANCE_QUANTILE CLOCK_BALANCE_MIN CLOCK_BALANCE_LIMIT)

$(BLOCK)/5_0_pads.odb: $(STAMPS)/pads.hash
	$(call openroad,flow/pads.tcl,$(BLOCK)/4_1_cts.odb,$@)

pads: $(BLOCK)/5_0_pads.odb

$(STAMPS)/groute.hash: FORCE $(BLOCK)/5_0_pads.odb
	$(call stamp,$(STAMPS)/pads.hash flow/groute.tcl flow/global.tcl flow/extract.tcl flow/clocks.tcl $(FLOW_TCL),\
	    $(FLOW_SETTINGS) \
	    ROUTING_LAYER_ADJUSTMENTS RC_CORNER_CAP LAYER_CAPACITANCE GROUTE_SLEW_MARGIN GROUTE_CAP_MARGIN SETUP_SLACK_MARGIN \
	    HOLD_SLACK_MARGIN CLOCK_PAD_CELLS CLOCK_MATCH_TOLERANCE ANTENNA_DIODE ANTENNA_RATIO_MARGIN ANTENNA_ITERATIONS \
	    FILL_CELLS)

$(BLOCK)/5_1_groute.odb: $(STAMPS)/groute.hash
	$(call openroad,flow/groute.tcl,$(BLOCK)/5_0_pads.odb,$@)

groute: $(BLOCK)/5_1_groute.odb

# detailed route and antenna repair on its routes
$(STAMPS)/route.hash: FORCE $(BLOCK)/5_1_groute.odb
	$(call stamp,$(STAMPS)/groute.hash flow/route.tcl flow/clocks.tcl $(FLOW_TCL),$(FLOW_SETTINGS) \
	    ANTENNA_DIODE ANTENNA_RATIO_MARGIN ANTENNA_ITERATIONS FILL_CELLS ROUTE_VIOLATIONS_MAX)

$(BLOCK)/5_2_route.odb: $(STAMPS)/route.hash
	$(call openroad,flow/route.tcl,$(BLOCK)/5_1_groute.odb,$@)

route: $(BLOCK)/5_2_route.odb

# timing repair on the extracted routes, and the changed nets routed again
$(STAMPS)/eco.hash: FORCE $(BLOCK)/5_2_route.odb
	$(call stamp,$(STAMPS)/route.hash flow/eco.tcl flow/hold.tcl flow/pad_pairs.tcl flow/late_clocks.tcl flow/netstate.tcl \
	    flow/extract.tcl flow/global.tcl flow/clocks.tcl $(FLOW_TCL),$(FLOW_SETTINGS) RCX_RULES RC_CORNER_CAP LAYER_CAPACITANCE \
	    ROUTING_LAYER_ADJUSTMENTS ECO_SETUP_MARGIN HOLD_SLACK_MARGIN HOLD_ECO_MARGIN HOLD_RECOVER_GUARD ECO_DESIGN_MARGIN ANTENNA_DIODE \
	    ANTENNA_RATIO_MARGIN ANTENNA_ITERATIONS \
	    FILL_CELLS CLOCK_PAD_CELLS CLOCK_PAD_PAIR_CELLS CLOCK_PAD_PAIR_TRIES LEAF_SKEW_CELLS LEAF_SKEW_GAIN \
	    CLOCK_MATCH_TOLERANCE HEAVY_NET_LOAD HEAVY_NET_BUFFER HEAVY_NET_EVERY_ROUND CLOCK_SLEW_ECO CLOCK_BUFFER_LADDER CLOCK_PORT_EARLY \
	    CLOCK_PORT_DELAY_CELL CLOCK_PORT_MAX CLOCK_PORT_EARLY_FUNC CLOCK_PORT_LATE_MOVE HEAVY_WEAK_BUFFERS HEAVY_STRONG_BUFFERS SRAM_READ_MARGIN SRAM_TAP_REACH \
	    RESET_HOLD_DELAY_CELL ECO_ROUNDS)

$(BLOCK)/5_3_eco.odb: $(STAMPS)/eco.hash
	$(call openroad,flow/eco.tcl,$(BLOCK)/5_2_route.odb,$@)

eco: $(BLOCK)/5_3_eco.odb

# final database, DEF, netlist and timing on extracted parasitics, from the ECO stage's database; ECO = 0 takes the
# routed database instead
ECO ?= 1
FINAL_INPUT := $(if $(filter 1,$(ECO)),$(BLOCK)/5_3_eco.odb,$(BLOCK)/5_2_route.odb)
FINAL_AFTER := $(if $(filter 1,$(ECO)),$(STAMPS)/eco.hash,$(STAMPS)/route.hash)

$(STAMPS)/final.hash: FORCE $(FINAL_INPUT)
	$(call stamp,$(FINAL_AFTER) flow/final.tcl flow/netstate.tcl flow/extract.tcl flow/clocks.tcl $(FLOW_TCL),$(FLOW_SETTINGS) \
	    FILL_CELLS \
	    RCX_RULES RC_CORNER_CAP LAYER_CAPACITANCE ECO)

$(BLOCK)/6_final.odb: $(STAMPS)/final.hash
	$(call openroad,flow/final.tcl,$(FINAL_INPUT),$@)

# GDS streamed by KLayout from the DEF; the technology file's LEF paths count from the DEF's folder, or the vias
# go missing with only a warning. The SRAM files share subcell names, so each file is read apart and each macro
# keeps its own tree.
KLAYOUT ?= klayout

$(STAMPS)/gds.hash: FORCE $(BLOCK)/6_final.odb
	$(call stamp,$(STAMPS)/final.hash scripts/stream_gds.py scripts/check_gds.py $(GDS_FILES),KLAYOUT_TECH_FILE \
	    TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES GDS_ALLOW_EMPTY)

$(BLOCK)/6_final.gds: $(STAMPS)/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) --output $(BLOCK)/klayout.lyt \
	    --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(BLOCK) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map
	set -o pipefail; $(STAGE_TIMER) $(KLAYOUT) -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BLOCK)/6_final.def \
	    -rd in_files="$(GDS_FILES)" -rd tech_file=$(BLOCK)/klayout.lyt -rd out_file=$@ \
	    -r scripts/stream_gds.py 2>&1 | tee $(LOGS)/6_gds.log
	set -o pipefail; $(KLAYOUT) -zz -rd gds=$@ -r scripts/check_gds.py 2>&1 | tee -a $(LOGS)/6_gds.log

final: $(BLOCK)/6_final.gds

# checks
# the four-state run and the scan shift read the sources from these folders, which make highlight-TARGET points at
# the patched copy
xcheck xcheck-bad scan-flush scan-flush-bad check-final: private export RTL_DIR := $(RTL_DIR)
xcheck xcheck-bad scan-flush scan-flush-bad check-final: private export TB_DIR := $(TB_DIR)

check-floorplan: $(BLOCK)/3_4_detail.odb
	set -o pipefail; INPUT_ODB=$< $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

ci-flow: $(BLOCK)/3_4_detail.odb
	$(call openroad,flow/check_flow.tcl,$<,$(BLOCK)/check_flow)
	set -o pipefail; INPUT_ODB=$< $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# the check must fail on a placed design with a bad floorplan
# spine track use on the global-route guides, and its bad case: gap 1 given 100 more crossings
check-spine: $(BLOCK)/5_1_groute.odb
	set -o pipefail; INPUT_ODB=$< $(OPENROAD) -exit -no_init scripts/check_spine.tcl 2>&1 | tee $(LOGS)/check_spine.log

check-spine-bad: $(BLOCK)/5_1_groute.odb
	INPUT_ODB=$< OUTPUT_ODB=$(BLOCK)/bad_spine.odb $(OPENROAD) -exit -no_init tests/cases/bad_spine.tcl
	if INPUT_ODB=$(BLOCK)/bad_spine.odb $(OPENROAD) -exit -no_init scripts/check_spine.tcl \
	    > $(LOGS)/check_spine_bad.log 2>&1; then \
	    echo "check_spine passed a crowded spine gap"; exit 1; fi
	grep 'FAIL: spine gap 1:' $(LOGS)/check_spine_bad.log

check-floorplan-bad: $(BLOCK)/3_4_detail.odb
	INPUT_ODB=$< OUTPUT_ODB=$(BLOCK)/bad_floorplan.odb $(OPENROAD) -exit -no_init tests/cases/bad_floorplan.tcl
	if INPUT_ODB=$(BLOCK)/bad_floorplan.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	    > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep 'FAIL: u_normal.bank0 is MX' $(LOGS)/check_floorplan_bad.log

# signal pins of a database against flow/pins.tsv, by default the final one; the bad cases move clk by one Metal4
# track, and take a table that is missing or has a cut row
PINS_ODB ?= $(BLOCK)/6_final.odb

check-pins: $(PINS_ODB)
	@mkdir -p $(LOGS)
	set -o pipefail; INPUT_ODB=$< PIN_TABLE=flow/pins.tsv $(OPENROAD) -exit -no_init scripts/check_pins.tcl 2>&1 \
	    | tee $(LOGS)/check_pins_$(basename $(notdir $<)).log

check-pins-bad: $(PINS_ODB)
	@mkdir -p $(LOGS)
	INPUT_ODB=$< OUTPUT_ODB=$(BLOCK)/bad_pins.odb $(OPENROAD) -exit -no_init tests/cases/bad_pins.tcl
	if INPUT_ODB=$(BLOCK)/bad_pins.odb PIN_TABLE=flow/pins.tsv $(OPENROAD) -exit -no_init scripts/check_pins.tcl \
	    > $(LOGS)/check_pins_bad.log 2>&1; then echo "check_pins passed a pin moved by one track"; exit 1; fi
	grep '^PINS FAIL' $(LOGS)/check_pins_bad.log
	grep -c '^MISMATCH clk: ' $(LOGS)/check_pins_bad.log | grep -qx 2
	rm -f $(BLOCK)/missing_pins.tsv
	if INPUT_ODB=$< PIN_TABLE=$(BLOCK)/missing_pins.tsv $(OPENROAD) -exit -no_init scripts/check_pins.tcl \
	    > $(LOGS)/check_pins_missing.log 2>&1; then echo "check_pins passed without a table"; exit 1; fi
	grep '^PINS FAIL' $(LOGS)/check_pins_missing.log
	awk -F '\t' -v OFS='\t' '$$1 == "rst_n" {NF = 6} {print}' flow/pins.tsv > $(BLOCK)/cut_pins.tsv
	if INPUT_ODB=$< PIN_TABLE=$(BLOCK)/cut_pins.tsv $(OPENROAD) -exit -no_init scripts/check_pins.tcl \
	    > $(LOGS)/check_pins_cut.log 2>&1; then echo "check_pins passed a table with a cut row"; exit 1; fi
	grep '^PINS FAIL' $(LOGS)/check_pins_cut.log
	grep '^MISMATCH .*does not read' $(LOGS)/check_pins_cut.log

# the pin table, written once from release 1.0's base final database, which PIN_TABLE_SOURCE names
pin-table:
	@[ -f "$(PIN_TABLE_SOURCE)" ] || { echo "PIN_TABLE_SOURCE must name release 1.0's base 6_final.odb"; exit 1; }
	INPUT_ODB=$(PIN_TABLE_SOURCE) PIN_TABLE=flow/pins.tsv $(OPENROAD) -exit -no_init flow/pin_table.tcl

# the GDS check must fail on wide TopMetal2 lines 3 um apart, and measure no TM2.bR place at 6 um
GDS_BAD := $(BUILD)/gds_bad

check-gds-bad:
	mkdir -p $(GDS_BAD)
	$(KLAYOUT) -zz -rd out=$(GDS_BAD)/wide_close.gds -rd case=wide_close -r tests/cases/bad_gds.py
	if $(KLAYOUT) -zz -rd gds=$(GDS_BAD)/wide_close.gds -r scripts/check_gds.py > $(GDS_BAD)/wide_close.log 2>&1; then \
	    echo "check_gds passed TopMetal2 lines 3 um apart"; exit 1; fi
	grep '^TM2.bR: [1-9][0-9]* places under 5.00 um' $(GDS_BAD)/wide_close.log
	$(KLAYOUT) -zz -rd out=$(GDS_BAD)/wide_far.gds -rd case=wide_far -r tests/cases/bad_gds.py
	if $(KLAYOUT) -zz -rd gds=$(GDS_BAD)/wide_far.gds -r scripts/check_gds.py > $(GDS_BAD)/wide_far.log 2>&1; then \
	    echo "check_gds passed shapes on TopMetal2"; exit 1; fi
	grep '^TM2.bR: 0 places under 5.00 um' $(GDS_BAD)/wide_far.log
	grep '^chip layers: [1-9][0-9]* shapes' $(GDS_BAD)/wide_far.log

# the stream check must fail on SRAM trees merged by cell name
check-stream-bad:
	KLAYOUT=$(KLAYOUT) tests/cases/bad_stream.sh $(BUILD)/stream_bad

# sign-off level; make highlight-TARGET sets lsg_highlight. Both configurations name their files from the top build
# folder, so the highlight's make passes that folder as SIGNOFF_BUILD.
LEVEL ?= lsg
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
SIGNOFF_BUILD ?= $(BUILD)

early: $(BLOCK)/3_4_detail.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(NUM_CORES) -D build=$(SIGNOFF_BUILD) --out $(abspath $(SIGNOFF_BUILD))/signoff/$(LEVEL).early --early $<

# the test command of CI: function checks, the flow through placement, its checks and the early sign-off
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(abspath $(SIGNOFF_BUILD))/signoff/$(LEVEL).function \
	    --only lock,design,bench,coverage,mutants

# four-state run: no control output may be unknown after reset, and the check must fail without one
xcheck:
	BUILD=$(BUILD) scripts/xcheck.sh

xcheck-bad:
	if BUILD=$(BUILD) scripts/xcheck.sh --skip-reset > /dev/null; then \
	    echo "xcheck passed a run without reset"; exit 1; fi
	grep -q '^XCHECK FAIL' $(BUILD)/xcheck/xcheck.log

# shift through every chain of the stitched design; the bad case expects chain 0 one register longer than it is
scan-flush: $(BLOCK)/3_4_detail.odb
	BUILD=$(BUILD) scripts/scan_flush.sh $< $(LOGS)/check_floorplan.log

scan-flush-bad: $(BLOCK)/3_4_detail.odb
	awk '/^scan chain 0:/ {$$4 = $$4 + 1} {print}' $(LOGS)/check_floorplan.log > $(LOGS)/check_floorplan_bad_length.log
	if BUILD=$(BUILD) scripts/scan_flush.sh $< $(LOGS)/check_floorplan_bad_length.log > /dev/null; then \
	    echo "scan_flush passed a wrong chain length"; exit 1; fi
	grep -q '^SCAN FAIL' $(BUILD)/scan_flush/scan.log

# clock insertion and match on the final layout; the bad case takes the aclk root pads out at one corner
check-clocks: $(BLOCK)/6_final.gds
	scripts/check_clocks.sh $(BLOCK)/6_final.odb $(BLOCK)/6_final.spef $(LOGS)/check_clocks.log

# the same figures on the routed database ahead of the ECO, whose first round takes every wire out and whose pads
# and useful-skew cells stand in the final database, so the tree as built is judged here
check-clocks-routed: $(BLOCK)/5_3_eco.odb
	scripts/check_clocks.sh $(BLOCK)/5_2_route.odb $(BLOCK)/5_3_eco_routed.spef $(LOGS)/check_clocks_routed.log

check-clocks-bad: $(BLOCK)/6_final.gds
	INPUT_ODB=$(BLOCK)/6_final.odb OUTPUT_ODB=$(BLOCK)/bad_clocks.odb $(OPENROAD) -exit -no_init tests/cases/bad_clocks.tcl
	if CLOCK_MODES=func CLOCK_CORNERS=slow scripts/check_clocks.sh $(BLOCK)/bad_clocks.odb $(BLOCK)/6_final.spef \
	    $(LOGS)/check_clocks_bad.log > /dev/null; then echo "check_clocks passed a tree without its aclk pads"; exit 1; fi
	grep -q '^CLOCK FAIL: aclk and clk mean insertion differ' $(LOGS)/check_clocks_bad.log

# the power window against the sustained video of the workload run on the RTL; the bad case moves the window's start
# by one and a half clk periods and reads the dump of the last check-power-window
WORKLOAD_TEST = $(if $(filter lsg_highlight,$(LEVEL)),highlight_workload,workload)
POWER_WINDOW := $(abspath $(BUILD))/power_window

check-power-window:
	RTL_DIR=$(RTL_DIR) TB_DIR=$(TB_DIR) scripts/power_window.sh $(SIGNOFF_CONFIG) $(WORKLOAD_TEST) $(POWER_WINDOW)

check-power-window-bad:
	python3 -c 'import sys, re; text = open(sys.argv[1]).read(); \
	    print(re.sub(r"^from_ns = (\S+)", lambda m: f"from_ns = {float(m.group(1)) + 1.5 * 6.734:.3f}", text, count=1, flags=re.M))' \
	    $(SIGNOFF_CONFIG) > $(POWER_WINDOW)/bad_window.toml
	if python3 scripts/power_window.py $(POWER_WINDOW)/bad_window.toml $(POWER_WINDOW)/window.vcd 6.734 \
	    > $(POWER_WINDOW)/bad_window.log; then echo "power_window passed a window that starts late"; exit 1; fi
	grep -q '^WINDOW FAIL: .*not the workload' $(POWER_WINDOW)/bad_window.log

# floorplan figures, scan chains and their shift on the final database
# The scan flush runs whatever the floorplan figures found, since it needs only the chain lengths from their log.
check-final: $(BLOCK)/6_final.gds
	status=0; set -o pipefail; INPUT_ODB=$(BLOCK)/6_final.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	    2>&1 | tee $(LOGS)/check_floorplan_final.log || status=1; \
	grep -q '^scan chain 0:' $(LOGS)/check_floorplan_final.log || { echo "no scan chain lengths in the log"; exit 1; }; \
	BUILD=$(BUILD) scripts/scan_flush.sh $(BLOCK)/6_final.odb $(LOGS)/check_floorplan_final.log || status=1; \
	exit $$status

# One revision, the one in BUILD: every result from the committed files to GDS, the whole sign-off of its level and
# the project's own checks. Each step runs whatever an earlier one found, and the target fails if any did.
signoff-revision: $(BLOCK)/6_final.gds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(NUM_CORES) -D build=$(SIGNOFF_BUILD) --out $(abspath $(SIGNOFF_BUILD))/signoff/$(LEVEL) || status=1; \
	for check in check-final check-clocks xcheck check-floorplan check-floorplan-bad check-spine check-spine-bad \
	    check-pins check-pins-bad check-clocks-bad check-gds-bad check-stream-bad xcheck-bad scan-flush-bad check-power-window check-power-window-bad; do $(MAKE) --no-print-directory BUILD=$(BUILD) $$check || { echo "$$check failed"; status=1; }; done; \
	$(KLAYOUT) -zz -rd gds=$(BLOCK)/6_final.gds -r scripts/check_gds.py || status=1; \
	exit $$status

# Both revisions: the base's and the highlight's layouts side by side, each from the pin table and each make running
# one stage at a time with NUM_CORES threads, then the sign-off and own checks of each side by side, then the hand-off
# views of both and their pin comparison. The highlight's sign-off reads the base's final database ([frozen]), so it
# runs only once the base's layout is built; a revision whose layout failed is not signed, and -o keeps a failed base
# from being built again. The target fails if any step fails.
signoff: check-highlight-build
	status=0; base=0; highlight=0; \
	$(MAKE) --no-print-directory final & base_job=$$!; \
	$(MAKE) --no-print-directory highlight-final & highlight_job=$$!; \
	wait $$base_job || { echo "the base's layout failed"; base=1; status=1; }; \
	wait $$highlight_job || { echo "the highlight's layout failed"; highlight=1; status=1; }; \
	if [ $$base = 0 ]; then $(MAKE) --no-print-directory -o $(BLOCK)/6_final.gds signoff-revision & base_job=$$!; fi; \
	if [ $$base = 0 ] && [ $$highlight = 0 ]; then \
	    $(MAKE) --no-print-directory -o $(BLOCK)/6_final.gds highlight-signoff-revision & highlight_job=$$!; fi; \
	if [ $$base = 0 ]; then wait $$base_job || { echo "the base's sign-off failed"; status=1; }; fi; \
	if [ $$base = 0 ] && [ $$highlight = 0 ]; then wait $$highlight_job || { echo "the highlight's sign-off failed"; status=1; }; \
	else echo "the highlight is not signed: its layout or the base's failed"; status=1; fi; \
	for target in views highlight-views compare-views compare-views-bad; do \
	    $(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; done; \
	exit $$status

# Release bars of both levels on the signed layouts ('nothing may be open'), side by side, each in a folder of its own
release-revision:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(NUM_CORES) -D build=$(SIGNOFF_BUILD) --out $(abspath $(SIGNOFF_BUILD))/signoff/$(LEVEL).release --release

release: check-highlight-build
	status=0; \
	$(MAKE) --no-print-directory release-revision & base_job=$$!; \
	$(MAKE) --no-print-directory highlight-release-revision & highlight_job=$$!; \
	wait $$base_job || { echo "the base's release run failed"; status=1; }; \
	wait $$highlight_job || { echo "the highlight's release run failed"; status=1; }; \
	exit $$status

ci: ci-function xcheck xcheck-bad check-power-window check-power-window-bad ci-flow check-floorplan-bad check-gds-bad check-stream-bad early \
    check-rerouting probe-rerouting probe-rerouting-bad

# the ECO's retry after RSZ-0074 against stand-ins for the router and the repair
check-rerouting:
	tclsh scripts/test_rerouting.tcl

# The retry on the real router and resizer (scripts/probe_rerouting.tcl): ORFS's example design gcd, laid out by the
# flow in $(FLOW_HOME) with its own settings alone (env -i) at four threads in a folder of its own, up to its routed
# database. probe-rerouting-bad runs the probe on a copy of flow/hold.tcl that moves no cell away, and must fail.
PROBE := $(abspath $(BUILD))/probe
PROBE_RESULTS := $(PROBE)/results/ihp-sg13g2/gcd/base
PROBE_RUN = PROBE_ODB=$(PROBE_RESULTS)/5_2_route.odb PROBE_SDC=$(PROBE_RESULTS)/4_cts.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
    RCX_RULES=$(RCX_RULES) REPORTS=$(PROBE)/reports OUTPUT_ODB=$(PROBE)/probe.odb

$(PROBE_RESULTS)/5_2_route.odb:
	rm -rf $(PROBE)
	mkdir -p $(PROBE)
	env -i PATH="$$PATH" HOME="$(PROBE)" TMPDIR=/tmp $(MAKE) --no-print-directory -C $(PROBE) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(FLOW_HOME)/designs/ihp-sg13g2/gcd/config.mk WORK_HOME=$(PROBE) NUM_CORES=4 route > $(PROBE)/orfs.log 2>&1 \
	    || { tail -n 40 $(PROBE)/orfs.log; exit 1; }

probe-rerouting: $(PROBE_RESULTS)/5_2_route.odb
	@mkdir -p $(PROBE)/reports
	set -o pipefail; $(PROBE_RUN) $(OPENROAD) -exit -no_init -threads 4 scripts/probe_rerouting.tcl 2>&1 \
	    | tee $(PROBE)/probe.log
	grep -q '^probe: PASS$$' $(PROBE)/probe.log

probe-rerouting-bad: $(PROBE_RESULTS)/5_2_route.odb
	@mkdir -p $(PROBE)/bad/reports
	sed 's/^    \$$inst setLocation \[expr {\$$x + \$$step}\] \$$y$$/    # no move away/' flow/hold.tcl > $(PROBE)/bad/hold.tcl
	if cmp -s flow/hold.tcl $(PROBE)/bad/hold.tcl; then echo "the bad copy of flow/hold.tcl is unchanged"; exit 1; fi
	if $(PROBE_RUN) REPORTS=$(PROBE)/bad/reports HOLD_TCL=$(PROBE)/bad/hold.tcl $(OPENROAD) -exit -no_init -threads 4 \
	    scripts/probe_rerouting.tcl > $(PROBE)/bad/probe.log 2>&1; then echo "the probe passed a retry that moves no cell away"; exit 1; fi
	grep '^probe: FAIL' $(PROBE)/bad/probe.log

clean:
	rm -rf $(BLOCK) $(ORFS_WORK)

FORCE:

# rules of the highlight revision and the hand-off views, one file each
include $(wildcard mk/*.mk)
