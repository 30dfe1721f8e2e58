# ============================================================================
# reset_paths.mk  Reset assertion into synchronous inputs, and its bad case
# ============================================================================

RESET_PATHS_BUILD := build/reset_paths
RESET_PATHS_BAD   := tests/cases/reset_paths_unclocked.patch
RESET_PATHS_ARGS  := $(foreach macro,$(wildcard tb/macros/*.v),--macro $(macro)) \
                     --cells tests/formal/clock_gate_cell.v

.PHONY: reset-paths reset-paths-bad

reset-paths: scripts/reset_paths.py design.json $(RTL_FILES)
	mkdir -p $(RESET_PATHS_BUILD)
	python3 scripts/reset_paths.py --design design.json $(RESET_PATHS_ARGS) \
		--report $(RESET_PATHS_BUILD)/report.txt

# The bad case takes the synchronizer's asynchronous pair straight to its
# output, as a synchronizer without the clocked stage would.
reset-paths-bad: scripts/reset_paths.py $(RESET_PATHS_BAD)
	rm -rf $(RESET_PATHS_BUILD)/bad
	mkdir -p $(RESET_PATHS_BUILD)/bad
	cp -r rtl design.json $(RESET_PATHS_BUILD)/bad/
	patch -s -d $(RESET_PATHS_BUILD)/bad -p1 < $(RESET_PATHS_BAD)
	! python3 scripts/reset_paths.py --design $(RESET_PATHS_BUILD)/bad/design.json \
		--root $(RESET_PATHS_BUILD)/bad $(RESET_PATHS_ARGS) --report $(RESET_PATHS_BUILD)/bad/report.txt
	@echo "the reset path check rejects the bad case"
