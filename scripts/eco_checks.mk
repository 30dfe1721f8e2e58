# ============================================================================
# eco_checks.mk  Metal-only ECO reports and spare-cell checks
# ============================================================================

ECO_PYTHON     ?= $(PYTHON_EXE)
ECO_BASE_DEF   ?= $(TIF_BUILD)/final/tif.def
ECO_BASE_GDS   ?= $(TIF_BUILD)/final/tif.gds
ECO_DEF        ?= $(TIF_BUILD)/metal/tif.def
ECO_GDS        ?= $(TIF_BUILD)/metal/tif.gds
ECO_CHECKS     ?= $(TIF_BUILD)/metal/checks
ECO_THREADS    ?= 4
ECO_BASE_LEF   ?= $(TIF_BUILD)/views/tif.lef
ECO_LEF        ?= $(TIF_BUILD)/metal/views/tif.lef

SPARE_DEF      ?= $(TIF_BUILD)/final/tif.def
SPARE_MAP      ?= $(TIF_BUILD)/metal/views/spare_map.txt
SPARE_REACH    ?= 20
SPARE_BAD      := tests/cases/spare_reach_bad

ECO_PLATFORM   := $(FLOW_HOME)/platforms/asap7
SPARE_LEFS     := $(foreach flavor,L R SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,fakeram7_256x34 fakeram_256x64 fakeram7_256x32,$(ECO_PLATFORM)/lef/$(macro).lef)

ECO_LAYERS      = $(ECO_PYTHON) scripts/eco_layers.py --platform $(ECO_PLATFORM) --threads $(ECO_THREADS)
SPARE_REACH_CMD = python3 scripts/spare_reach.py --config flow/config.mk $(addprefix --lef ,$(SPARE_LEFS))

# Runs a command into a log, prints the log and keeps the command's status.
eco_run = mkdir -p $(ECO_CHECKS); $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status

.PHONY: eco-components eco-layers eco-lef-pins spare-reach spare-map eco-lef-pins-bad spare-reach-bad \
	lef-pins-reference grade-lef-pins grade-lef-pins-bad

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# What the revision changed against base B: its components, and its layers
# by XOR. They give no verdict, since the frozen check of sign-off judges
# the same placement and base layers. They read finished layouts and never
# start the flow, so a missing file fails the report.
eco-components:
	@$(call eco_run,python3 scripts/eco_components.py --base $(ECO_BASE_DEF) --eco $(ECO_DEF),$(ECO_CHECKS)/components.log)

eco-layers:
	@test -n "$(ECO_PYTHON)" || { echo "ECO_PYTHON: no Python with the klayout module"; exit 1; }
	@$(call eco_run,$(ECO_LAYERS) --base $(ECO_BASE_GDS) --eco $(ECO_GDS),$(ECO_CHECKS)/layers.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The revision's abstract keeps base B's pins. Base B's abstract is built
# here, since a release run builds only the revision's views.
eco-lef-pins:
	$(MAKE) --no-print-directory VIEWS_FROM= $(ECO_BASE_LEF)
	@$(call eco_run,python3 scripts/lef_pins.py --base $(ECO_BASE_LEF) --eco $(ECO_LEF),$(ECO_CHECKS)/lef_pins.log)

# A grade keeps the outline, macro places and pins of release 1.3, which
# doc/pins/abstract.txt records from the revision's abstract and DEF.
LEF_PINS_REFERENCE := doc/pins/abstract.txt
GRADE_LEF          ?= $(TIF_BUILD)/views/tif.lef
GRADE_DEF          ?= $(TIF_BUILD)/final/tif.def

lef-pins-reference:
	python3 scripts/lef_pins.py --write $(LEF_PINS_REFERENCE) --eco $(ECO_LEF) --def $(ECO_DEF)

grade-lef-pins:
	@$(call eco_run,python3 scripts/lef_pins.py --base $(LEF_PINS_REFERENCE) --eco $(GRADE_LEF) --def $(GRADE_DEF),$(ECO_CHECKS)/grade_lef_pins.log)

# The spare map of the integration notes, rebuilt by sign-off's view check
spare-map:
	mkdir -p $(dir $(SPARE_MAP))
	$(SPARE_REACH_CMD) --def $(SPARE_DEF) --reach $(SPARE_REACH) --map $(SPARE_MAP) > $(SPARE_MAP).log 2>&1 \
		|| { cat $(SPARE_MAP).log; exit 1; }

spare-reach:
	@$(call eco_run,$(SPARE_REACH_CMD) --def $(SPARE_DEF) --reach $(SPARE_REACH),$(ECO_CHECKS)/spare_reach.log)

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# The first shape of the first pin of the revision's abstract is moved by
# 0.036 um.
eco-lef-pins-bad:
	mkdir -p $(ECO_CHECKS)
	perl -pe '$$pin = 1 if /^\s*PIN\s/; if (!$$done && $$pin && /^\s*RECT\s+([-0-9.]+)/) { my $$x = $$1 + 0.036; s/RECT\s+[-0-9.]+/RECT $$x/; $$done = 1 }' \
		$(ECO_LEF) > $(ECO_CHECKS)/lef_pins_bad.lef
	! cmp -s $(ECO_LEF) $(ECO_CHECKS)/lef_pins_bad.lef
	! python3 scripts/lef_pins.py --base $(ECO_LEF) --eco $(ECO_CHECKS)/lef_pins_bad.lef > $(ECO_CHECKS)/lef_pins_bad.log 2>&1
	grep -q '^FAIL  every pin .* (0 missing, 0 added, 1 changed)$$' $(ECO_CHECKS)/lef_pins_bad.log
	rm -f $(ECO_CHECKS)/lef_pins_bad.lef
	@echo "pin check rejects $$(awk '$$1 == "changed" { print $$2 }' $(ECO_CHECKS)/lef_pins_bad.log) moved by 0.036 um"

# The grade's abstract with its outline 0.048 um wider and one pin shape
# moved by 0.036 um, and its macros with the first moved by 0.048 um. Each
# must be reported.
grade-lef-pins-bad:
	mkdir -p $(ECO_CHECKS)
	perl -pe 's/^(\s*SIZE\s+)([0-9.]+)/$$1 . ($$2 + 0.048)/e; $$pin = 1 if /^\s*PIN\s/ && !/PIN\s+VDD|PIN\s+VSS/; if (!$$done && $$pin && /^\s*RECT\s+([-0-9.]+)/) { my $$x = $$1 + 0.036; s/RECT\s+[-0-9.]+/RECT $$x/; $$done = 1 }' \
		$(GRADE_LEF) > $(ECO_CHECKS)/grade_bad.lef
	awk '$$3 ~ /^fakeram/ && !done { $$7 += 48; done = 1 } $$3 ~ /^fakeram/ { print }' $(GRADE_DEF) > $(ECO_CHECKS)/grade_bad.def
	! python3 scripts/lef_pins.py --base $(LEF_PINS_REFERENCE) --eco $(ECO_CHECKS)/grade_bad.lef \
		--def $(ECO_CHECKS)/grade_bad.def > $(ECO_CHECKS)/grade_lef_pins_bad.log 2>&1
	grep -q '^FAIL  every pin .* (0 missing, 0 added, 1 changed)$$' $(ECO_CHECKS)/grade_lef_pins_bad.log
	grep -q '^FAIL  outline ' $(ECO_CHECKS)/grade_lef_pins_bad.log
	grep -q '^FAIL  every macro at its base place (1 differ)$$' $(ECO_CHECKS)/grade_lef_pins_bad.log
	rm -f $(ECO_CHECKS)/grade_bad.lef
	@echo "outline and pin check rejects the wider outline, the moved pin and the moved macro"

# The case is built for a reach of 20 um, whatever SPARE_REACH is set to.
spare-reach-bad:
	mkdir -p $(ECO_CHECKS)
	! $(SPARE_REACH_CMD) --def $(SPARE_BAD)/placed.def --reach 20 > $(ECO_CHECKS)/spare_reach_bad.log 2>&1
	grep -q 'spare_02 incomplete: lacks xor2_0$$' $(ECO_CHECKS)/spare_reach_bad.log
	grep -qF 'worst distance      43.15 um  u_d2d.tx_q\[7\]$$_DFF_P_ at (57.051, 29.025)' $(ECO_CHECKS)/spare_reach_bad.log
	grep -q '^FAIL  every logic cell within 20.0 um of a complete group' $(ECO_CHECKS)/spare_reach_bad.log
	@echo "spare reach check rejects the case with spare_02 short of its XOR2"
