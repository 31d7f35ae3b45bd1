# highlight revision in CI: its bench, coverage and mutants on the patched copy
.PHONY: ci-highlight early-highlight

ci: ci-highlight highlight-check-power-window highlight-check-power-window-bad

ci-highlight: check-highlight-build highlight-rtl
	$(SIGNOFF) run signoff/lsg_highlight.toml -j $(NUM_CORES) -D build=$(BUILD) \
	    --out $(abspath $(BUILD))/signoff/lsg_highlight.function --only lock,design,bench,coverage,mutants

# Left out of ci: synthesis and this run take about four minutes together, which CI's 20 minutes do not leave.
early-highlight: highlight-synth
	$(SIGNOFF) run signoff/lsg_highlight.toml -j $(NUM_CORES) -D build=$(BUILD) \
	    --out $(abspath $(BUILD))/signoff/lsg_highlight.early --early $(abspath $(BUILD))/highlight/lsg/1_synth.v
