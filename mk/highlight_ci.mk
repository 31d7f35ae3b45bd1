# highlight revision in CI: its bench, coverage and mutants on the patched copy, and the early sign-off of its
# synthesized netlist
.PHONY: ci-highlight early-highlight

ci: ci-highlight highlight-check-power-window highlight-check-power-window-bad early-highlight

ci-highlight: check-highlight-build highlight-rtl
	$(SIGNOFF) run signoff/lsg_highlight.toml -j $(NUM_CORES) -D build=$(BUILD) \
	    --out $(abspath $(BUILD))/signoff/lsg_highlight.function --only lock,design,bench,coverage,mutants

early-highlight: highlight-synth
	$(SIGNOFF) run signoff/lsg_highlight.toml -j $(NUM_CORES) -D build=$(BUILD) \
	    --out $(abspath $(BUILD))/signoff/lsg_highlight.early --early $(abspath $(BUILD))/highlight/lsg/1_synth.v
