# ============================================================================
# layout_checks.mk  Outline, pin and spare-cell checks of a layout
# ============================================================================

LAYOUT_CHECKS  ?= $(TIF_BUILD)/checks

SPARE_DEF      ?= $(TIF_BUILD)/final/tif.def
SPARE_REACH    ?= 20
SPARE_BAD      := tests/cases/spare_reach_bad

LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
SPARE_LEFS      := $(foreach flavor,L R SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,fakeram7_256x34 fakeram_256x64 fakeram7_256x32,$(LAYOUT_PLATFORM)/lef/$(macro).lef)

SPARE_REACH_CMD = python3 scripts/spare_reach.py --config flow/config.mk $(addprefix --lef ,$(SPARE_LEFS))

# Runs a command into a log, prints the log and keeps the command's status.
layout_run = mkdir -p $(LAYOUT_CHECKS); $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status

.PHONY: grade-lef-pins grade-lef-pins-bad spare-reach spare-reach-bad

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Both products keep the outline, macro places and pins of release 1.3,
# which doc/pins/abstract.txt records.
LEF_PINS_REFERENCE := doc/pins/abstract.txt
GRADE_LEF          ?= $(TIF_BUILD)/views/tif.lef
GRADE_DEF          ?= $(TIF_BUILD)/final/tif.def

grade-lef-pins:
	@$(call layout_run,python3 scripts/lef_pins.py --base $(LEF_PINS_REFERENCE) --eco $(GRADE_LEF) --def $(GRADE_DEF),$(LAYOUT_CHECKS)/grade_lef_pins.log)

spare-reach:
	@$(call layout_run,$(SPARE_REACH_CMD) --def $(SPARE_DEF) --reach $(SPARE_REACH),$(LAYOUT_CHECKS)/spare_reach.log)

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# The layout's abstract with its outline 0.048 um wider and one pin shape
# moved by 0.036 um, and its macros with the first moved by 0.048 um. Each
# must be reported.
grade-lef-pins-bad:
	mkdir -p $(LAYOUT_CHECKS)
	perl -pe 's/^(\s*SIZE\s+)([0-9.]+)/$$1 . ($$2 + 0.048)/e; $$pin = 1 if /^\s*PIN\s/ && !/PIN\s+VDD|PIN\s+VSS/; if (!$$done && $$pin && /^\s*RECT\s+([-0-9.]+)/) { my $$x = $$1 + 0.036; s/RECT\s+[-0-9.]+/RECT $$x/; $$done = 1 }' \
		$(GRADE_LEF) > $(LAYOUT_CHECKS)/grade_bad.lef
	awk '$$3 ~ /^fakeram/ && !done { $$7 += 48; done = 1 } $$3 ~ /^fakeram/ { print }' $(GRADE_DEF) > $(LAYOUT_CHECKS)/grade_bad.def
	! python3 scripts/lef_pins.py --base $(LEF_PINS_REFERENCE) --eco $(LAYOUT_CHECKS)/grade_bad.lef \
		--def $(LAYOUT_CHECKS)/grade_bad.def > $(LAYOUT_CHECKS)/grade_lef_pins_bad.log 2>&1
	grep -q '^FAIL  every pin .* (0 missing, 0 added, 1 changed)$$' $(LAYOUT_CHECKS)/grade_lef_pins_bad.log
	grep -q '^FAIL  outline ' $(LAYOUT_CHECKS)/grade_lef_pins_bad.log
	grep -q '^FAIL  every macro at its base place (1 differ)$$' $(LAYOUT_CHECKS)/grade_lef_pins_bad.log
	rm -f $(LAYOUT_CHECKS)/grade_bad.lef
	@echo "outline and pin check rejects the wider outline, the moved pin and the moved macro"

# The case is built for a reach of 20 um, whatever SPARE_REACH is set to.
spare-reach-bad:
	mkdir -p $(LAYOUT_CHECKS)
	! $(SPARE_REACH_CMD) --def $(SPARE_BAD)/placed.def --reach 20 > $(LAYOUT_CHECKS)/spare_reach_bad.log 2>&1
	grep -q 'spare_02 incomplete: lacks xor2_0$$' $(LAYOUT_CHECKS)/spare_reach_bad.log
	grep -qF 'worst distance      43.15 um  u_d2d.tx_q\[7\]$$_DFF_P_ at (57.051, 29.025)' $(LAYOUT_CHECKS)/spare_reach_bad.log
	grep -q '^FAIL  every logic cell within 20.0 um of a complete group' $(LAYOUT_CHECKS)/spare_reach_bad.log
	@echo "spare reach check rejects the case with spare_02 short of its XOR2"
