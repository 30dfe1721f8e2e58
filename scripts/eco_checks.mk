# ============================================================================
# eco_checks.mk  Metal-only ECO and spare-cell checks
# ============================================================================

ECO_PYTHON     ?= $(PYTHON_EXE)
ECO_BASE_DEF   ?= $(TIF_BUILD)/final/tif.def
ECO_BASE_GDS   ?= $(TIF_BUILD)/final/tif.gds
ECO_DEF        ?= $(TIF_BUILD)/metal/tif.def
ECO_GDS        ?= $(TIF_BUILD)/metal/tif.gds
ECO_CHECKS     ?= $(TIF_BUILD)/metal/checks
ECO_THREADS    ?= 4
ECO_LAYERS_BAD := tests/cases/eco_layers_bad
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

.PHONY: eco-components eco-layers eco-lef-pins spare-reach spare-map eco-components-bad eco-layers-bad \
	eco-lef-pins-bad spare-reach-bad

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The checks read finished layouts and never start the flow, so the DEF and
# GDS are not prerequisites. A missing file fails the check.
eco-components:
	@$(call eco_run,python3 scripts/eco_components.py --base $(ECO_BASE_DEF) --eco $(ECO_DEF),$(ECO_CHECKS)/components.log)

eco-layers:
	@test -n "$(ECO_PYTHON)" || { echo "ECO_PYTHON: no Python with the klayout module"; exit 1; }
	@$(call eco_run,$(ECO_LAYERS) --base $(ECO_BASE_GDS) --eco $(ECO_GDS),$(ECO_CHECKS)/layers.log)

# The revision's abstract keeps base B's pins. Base B's abstract is built
# here, since a release run builds only the revision's views.
eco-lef-pins:
	$(MAKE) --no-print-directory VIEWS_FROM= $(ECO_BASE_LEF)
	@$(call eco_run,python3 scripts/lef_pins.py --base $(ECO_BASE_LEF) --eco $(ECO_LEF),$(ECO_CHECKS)/lef_pins.log)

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

# The first spare_* instance of the ECO DEF is moved right by one site, the
# STEP of the first ROW. The edited copy is removed once the check has
# rejected it.
eco-components-bad:
	mkdir -p $(ECO_CHECKS)
	awk '/^ROW / && !step { for (i = 1; i < NF; i++) if ($$i == "STEP") step = $$(i + 1) } \
		/^COMPONENTS / { inside = 1 } \
		/^END COMPONENTS/ { inside = 0 } \
		inside && !done && $$1 == "-" && $$2 ~ /^spare_/ { name = $$2 } \
		inside && !done && name != "" { \
			for (i = 2; i < NF; i++) if ($$i == "(" && $$(i - 1) ~ /^(PLACED|FIXED|FIRM|COVER)$$/) { \
				$$(i + 1) += step; done = 1; print name > "$(ECO_CHECKS)/components_bad.name"; break } } \
		{ print } \
		END { if (!done) { print "no placed spare_* instance in $(ECO_DEF)" > "/dev/stderr"; exit 1 } }' \
		$(ECO_DEF) > $(ECO_CHECKS)/components_bad.def
	! python3 scripts/eco_components.py --base $(ECO_DEF) --eco $(ECO_CHECKS)/components_bad.def \
		> $(ECO_CHECKS)/components_bad.log 2>&1
	grep -A1 '^FAIL  moved  *1$$' $(ECO_CHECKS)/components_bad.log | grep -qF "$$(cat $(ECO_CHECKS)/components_bad.name) ("
	rm -f $(ECO_CHECKS)/components_bad.def
	@echo "component check rejects $$(cat $(ECO_CHECKS)/components_bad.name) moved by one site"

# One gate polygon of the ECO GDS is moved by 10 nm. The edited copy is
# removed once the check has rejected it.
eco-layers-bad:
	@test -n "$(ECO_PYTHON)" || { echo "ECO_PYTHON: no Python with the klayout module"; exit 1; }
	mkdir -p $(ECO_CHECKS)
	$(ECO_PYTHON) $(ECO_LAYERS_BAD)/edit.py $(ECO_GDS) $(ECO_CHECKS)/layers_bad.gds
	! $(ECO_LAYERS) --base $(ECO_GDS) --eco $(ECO_CHECKS)/layers_bad.gds > $(ECO_CHECKS)/layers_bad.log 2>&1
	grep -q '^FAIL  layers below M1 and markers unchanged: 7/0 Gate drawing$$' $(ECO_CHECKS)/layers_bad.log
	rm -f $(ECO_CHECKS)/layers_bad.gds
	@echo "layer check rejects the moved gate polygon"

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

# The case is built for a reach of 20 um, whatever SPARE_REACH is set to.
spare-reach-bad:
	mkdir -p $(ECO_CHECKS)
	! $(SPARE_REACH_CMD) --def $(SPARE_BAD)/placed.def --reach 20 > $(ECO_CHECKS)/spare_reach_bad.log 2>&1
	grep -q 'spare_02 incomplete: lacks xor2_0$$' $(ECO_CHECKS)/spare_reach_bad.log
	grep -qF 'worst distance      43.15 um  u_d2d.tx_q\[7\]$$_DFF_P_ at (57.051, 29.025)' $(ECO_CHECKS)/spare_reach_bad.log
	grep -q '^FAIL  every logic cell within 20.0 um of a complete group' $(ECO_CHECKS)/spare_reach_bad.log
	@echo "spare reach check rejects the case with spare_02 short of its XOR2"
