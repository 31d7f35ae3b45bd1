# hand-off views of the revision in BUILD, from its final database alone
VIEWS := $(abspath $(BUILD))/views/lsg
VIEWS_WORK := $(abspath $(BUILD))/views/work
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lsg.$(firstword $(subst _, ,$(corner))).spef)
VIEW_FILES := $(VIEWS)/lsg.gds $(VIEWS)/lsg.lef $(VIEWS)/lsg.v $(VIEW_SPEFS) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lsg_$(corner).lib) $(VIEWS)/lsg_func.sdc $(VIEWS)/lsg_shift.sdc

.PHONY: views compare-views compare-views-bad
views: $(VIEW_FILES)

# The final files are read, never made here, so that a revision built by other rules (or copied in) gives its views
# without its earlier stages.
VIEW_SOURCES := $(BLOCK)/6_final.odb $(BLOCK)/6_final.gds $(BLOCK)/6_final.v $(BLOCK)/6_final.spef

$(VIEWS_WORK)/views.hash: FORCE
	@for file in $(VIEW_SOURCES); do [ -f $$file ] || { echo "$$file is missing: run make final first"; exit 1; }; done
	$(call stamp,$(VIEW_SOURCES) mk/views.mk flow/views/abstract.tcl flow/views/model.tcl flow/views/sdc.tcl \
	    flow/clocks.tcl flow/lsg_func.sdc flow/lsg_shift.sdc,\
	    SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES RC_CORNER_CAP SDC_FILE)

$(VIEWS)/lsg.gds: $(VIEWS_WORK)/views.hash
	@mkdir -p $(@D)
	cp $(BLOCK)/6_final.gds $@

$(VIEWS)/lsg.v: $(VIEWS_WORK)/views.hash
	@mkdir -p $(@D)
	cp $(BLOCK)/6_final.v $@

# one thread a session; make -j runs the sessions side by side
$(VIEWS)/lsg.lef: $(VIEWS_WORK)/views.hash
	@mkdir -p $(@D)
	set -o pipefail; INPUT_ODB=$(BLOCK)/6_final.odb OUTPUT_LEF=$@ \
	    $(OPENROAD) -exit -no_init -threads 1 flow/views/abstract.tcl 2>&1 | tee $(VIEWS_WORK)/lsg.lef.log

# Each corner's SPEF is the nominal extraction with its capacitance unit scaled by the corner's factor in
# RC_CORNER_CAP, as flow/extract.tcl scales it. A corner that RC_CORNER_CAP does not name (typical) stays nominal.
$(VIEWS)/lsg.%.spef: $(VIEWS_WORK)/views.hash
	@mkdir -p $(@D)
	awk -v corner=$* -v factors='$(RC_CORNER_CAP)' ' \
	    BEGIN { count = split(factors, word, " "); factor = 1; \
	        for (i = 1; i < count; i += 2) if (word[i] == corner) factor = word[i + 1] } \
	    !scaled && /^\*C_UNIT / { $$2 = $$2 * factor; scaled = 1 } \
	    { print } \
	    END { if (!scaled) { print "no *C_UNIT line to scale" > "/dev/stderr"; exit 1 } }' \
	    $(BLOCK)/6_final.spef > $@

# write_timing_model counts an input's driving cell into every arc from it, so the models take the func SDC without
# set_driving_cell. It sets port delays, loads and derates aside itself.
$(VIEWS_WORK)/lsg_func_model.sdc: $(VIEWS_WORK)/views.hash
	sed '/^set_driving_cell/d' $(SDC_FILE) > $@
	if grep -n set_driving_cell $@; then echo "$@ still sets a driving cell"; exit 1; fi

# Each corner is written in a session of its own with only its libraries, since with several corners loaded the
# fast model takes the slow corner's delays.
$(VIEWS)/lsg_%.lib: $(VIEW_SPEFS) $(VIEWS_WORK)/lsg_func_model.sdc
	set -o pipefail; corner=$(firstword $(subst _, ,$*)); \
	    CORNER=$$corner INPUT_ODB=$(BLOCK)/6_final.odb SPEF=$(VIEWS)/lsg.$$corner.spef \
	    MODEL_SDC=$(VIEWS_WORK)/lsg_func_model.sdc LIBRARY=lsg_$* OUTPUT_LIB=$@ \
	    $(OPENROAD) -exit -no_init -threads 1 flow/views/model.tcl 2>&1 | tee $(VIEWS_WORK)/lsg_$*.log
	grep -q '^VIEWS .* aclk insertion' $(VIEWS_WORK)/lsg_$*.log

# each mode's constraints as sign-off reads them, resolved on the slow corner's wires
$(VIEWS)/lsg_%.sdc: $(VIEWS)/lsg.slow.spef
	set -o pipefail; INPUT_ODB=$(BLOCK)/6_final.odb SPEF=$< MODE_SDC=flow/lsg_$*.sdc OUTPUT_SDC=$@ \
	    $(OPENROAD) -exit -no_init -threads 1 flow/views/sdc.tcl 2>&1 | tee $(VIEWS_WORK)/lsg_$*_sdc.log
	@if grep -E 'STA-[0-9]+.*not found' $(VIEWS_WORK)/lsg_$*_sdc.log; then \
	    echo "flow/lsg_$*.sdc names objects that do not exist"; exit 1; fi

# the two revisions' abstracts must place every pin alike
VIEWS_BASE ?= $(abspath $(BUILD))/views/lsg
VIEWS_HIGHLIGHT ?= $(abspath $(BUILD))/highlight/views/lsg

compare-views:
	python3 scripts/compare_lef_pins.py $(VIEWS_BASE)/lsg.lef $(VIEWS_HIGHLIGHT)/lsg.lef

# and the comparison must fail on a copy with one pin moved by one track
compare-views-bad:
	@mkdir -p $(VIEWS_WORK)/bad
	python3 tests/cases/bad_lef_pins.py $(VIEWS_BASE)/lsg.lef $(VIEWS_WORK)/bad/lsg.lef vin_valid
	if python3 scripts/compare_lef_pins.py $(VIEWS_BASE)/lsg.lef $(VIEWS_WORK)/bad/lsg.lef \
	    > $(VIEWS_WORK)/bad/compare.log 2>&1; then echo "compare_lef_pins passed a moved pin"; exit 1; fi
	cat $(VIEWS_WORK)/bad/compare.log
	grep -q '^vin_valid: Metal3 shape' $(VIEWS_WORK)/bad/compare.log
