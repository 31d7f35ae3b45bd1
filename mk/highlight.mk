# highlight revision: rtl/ and tb/ with the patches of eco/ applied, in a build folder of its own
HIGHLIGHT := $(abspath $(BUILD))/highlight
HIGHLIGHT_SOURCES := $(sort $(shell find rtl tb eco -type f) mk/highlight.mk)
HIGHLIGHT_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: highlight-rtl check-highlight-build

$(HIGHLIGHT)/stamps/sources.hash: FORCE
	$(call stamp,$(HIGHLIGHT_SOURCES))

# Every hunk must apply with neither fuzz nor offset, so that the copy is the frozen RTL changed exactly as the
# patch shows. The copy is made aside and moved in whole, so a patch that fails leaves no half-patched folder.
$(HIGHLIGHT)/stamps/copy: $(HIGHLIGHT)/stamps/sources.hash
	rm -rf $(HIGHLIGHT)/staging
	mkdir -p $(HIGHLIGHT)/staging
	cp -r rtl tb $(HIGHLIGHT)/staging
	for file in $(HIGHLIGHT_PATCHES); do \
	    if ! patch -d $(HIGHLIGHT)/staging -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        < $$file > $(HIGHLIGHT)/patch.log 2>&1; then \
	        cat $(HIGHLIGHT)/patch.log; echo "$$file does not apply to the frozen sources"; exit 1; fi; \
	    cat $(HIGHLIGHT)/patch.log; \
	    if grep -q 'offset' $(HIGHLIGHT)/patch.log; then \
	        echo "$$file applies only at an offset: make it again against the frozen sources"; exit 1; fi; \
	done
	rm -rf $(HIGHLIGHT)/rtl $(HIGHLIGHT)/tb
	mv $(HIGHLIGHT)/staging/rtl $(HIGHLIGHT)/staging/tb $(HIGHLIGHT)
	rmdir $(HIGHLIGHT)/staging
	touch $@

highlight-rtl: $(HIGHLIGHT)/stamps/copy

# Each of the highlight's three ECO rounds repaired the shadow unit's step counter to zero slack on estimates, and each
# detailed route after it took back 0.45, 0.08 and 0.13 ns, leaving -0.132 ns at sign-off (run clean-05); its repairs
# on the routed design keep 0.15 ns.
HIGHLIGHT_ECO_SETUP_MARGIN := 0.15

# The third round mends the clocks, and the fourth repairs on their routes: with three, the last round's clock
# mending was timed on the old wires and its route took hold at fast to -0.031 ns (route-16).
HIGHLIGHT_ECO_ROUNDS := 4

# The channel below the falloff table, where the supply vias under the TopMetal1 strap at x = 2,410 um leave 17 to
# 18 horizontal tracks per gcell, takes the highlight's lit video to its east pins, and with Metal3 held back 35% the
# pads stage's global route overflowed 32 edges there (11 on Metal3, 19 on Metal5, run repair-01). Metal3 is held
# back 25% in the highlight.
HIGHLIGHT_ROUTING_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.25 Metal4 0.15 Metal5 0

# The lighting unit's logic is held in the north band between the settings and the falloff table, where release 1.0's
# highlight had it (flow/place_cluster.tcl).
HIGHLIGHT_PLACE := PLACE_SCRIPT=flow/place_cluster.tcl PLACE_CLUSTER=u_light "PLACE_CLUSTER_BOX=1600 775 2380 1150" \
    "PLACE_EXTRA_SETTINGS=PLACE_CLUSTER PLACE_CLUSTER_BOX"

# The highlight's layout of run repair-04 passed sign-off and every own check with sg13g2_buf_8 at every level of its
# clk tree, heavy drivers buffered in the ECO's first round only and no late port register moved, and it keeps all
# three; the base takes smaller leaf buffers for its north band, the heavy-driver buffering in every round for its key
# store's gate and the late port registers' move for its frame gate's branch (flow/config.mk, flow/eco.tcl).
HIGHLIGHT_CTS_SINK_BUFFER :=
HIGHLIGHT_HEAVY_NET_EVERY_ROUND := 0
HIGHLIGHT_CLOCK_PORT_LATE_MOVE := 0

# any target of the flow on the patched copy, for example make highlight-synth, make highlight-place or make
# highlight-signoff-revision, with the highlight's sign-off level and settings. Its pins come from flow/pins.tsv as
# the base's do, so its layout needs nothing of the base's until sign-off.
highlight-%: $(HIGHLIGHT)/stamps/copy FORCE
	$(MAKE) BUILD=$(abspath $(BUILD))/highlight RTL_DIR=$(abspath $(BUILD))/highlight/rtl \
	    TB_DIR=$(abspath $(BUILD))/highlight/tb LEVEL=lsg_highlight SIGNOFF_BUILD=$(BUILD) ECO_ROUNDS=$(HIGHLIGHT_ECO_ROUNDS) \
	    ECO_SETUP_MARGIN=$(HIGHLIGHT_ECO_SETUP_MARGIN) CTS_SINK_BUFFER=$(HIGHLIGHT_CTS_SINK_BUFFER) \
	    HEAVY_NET_EVERY_ROUND=$(HIGHLIGHT_HEAVY_NET_EVERY_ROUND) CLOCK_PORT_LATE_MOVE=$(HIGHLIGHT_CLOCK_PORT_LATE_MOVE) \
	    "ROUTING_LAYER_ADJUSTMENTS=$(HIGHLIGHT_ROUTING_LAYER_ADJUSTMENTS)" \
	    $(HIGHLIGHT_PLACE) $*

# A design file takes no entry of [vars], so design_highlight.json names the patched copy under build/highlight.
# Another build folder would leave the level reading a stale copy, or none.
check-highlight-build:
	@if [ "$$(realpath build)" != "$$(realpath $(BUILD))" ]; then \
	    echo "design_highlight.json reads build/highlight, so BUILD must be the folder at build"; exit 1; fi

# The highlight's sign-off holds its outline and pins to the base's final database, so the base is built first.
highlight-signoff-revision highlight-release-revision: check-highlight-build $(BLOCK)/6_final.gds
highlight-early highlight-ci-function: check-highlight-build
