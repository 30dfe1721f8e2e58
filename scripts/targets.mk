# ============================================================================
# targets.mk  Own checks of the targets that sign-off does not measure
# ============================================================================

# The checks run in OpenROAD, which cannot read the layout tool's database,
# so each reads a DEF written from it. TARGETS_STAGE=5_route (or 4_cts)
# checks an intermediate database of the flow instead of the final one.
TARGETS_EXE      ?= openroad
TARGETS_THREADS  ?= 4
TARGETS_STAGE    ?= final
TARGETS_BUILD    ?= $(TIF_BUILD)/targets
TARGETS_RUN      := $(TARGETS_BUILD)/$(TARGETS_STAGE)
# The chain list of placement is in shift order until the tree is built, and
# the one re-ordered after the tree holds from then on.
TARGETS_CHAINS   ?= $(TIF_RESULTS)/$(if $(filter 2_% 3_%,$(TARGETS_STAGE)),scan_chains.txt,scan_chains_cts.txt)

ifeq ($(TARGETS_STAGE),final)
TARGETS_DEF      ?= $(TIF_BUILD)/final/tif.def
else
TARGETS_DEF      ?= $(TARGETS_BUILD)/$(TARGETS_STAGE).def
endif

TARGETS_PLATFORM := $(FLOW_HOME)/platforms/asap7
TARGETS_MACROS   := fakeram7_256x34 fakeram_256x64 fakeram7_256x32
TARGETS_LEFS     := $(TARGETS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,L R SL,$(TARGETS_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,$(TARGETS_MACROS),$(TARGETS_PLATFORM)/lef/$(macro).lef)

TARGETS_MODES    := func shift
TARGETS_CORNERS  := SS TT FF
TARGETS_TIMING   := $(foreach mode,$(TARGETS_MODES),$(foreach corner,$(TARGETS_CORNERS),\
	$(TARGETS_RUN)/timing_$(mode)_$(corner).rpt))
TARGETS_CHECKS   := hold-buffers hold clock slvt scan sram gating scan-enable spares

TARGETS_ENV = TARGETS_LEFS="$(TARGETS_LEFS)" TARGETS_MACROS="$(TARGETS_MACROS)" \
	TARGETS_LIBERTY_DIR=$(TARGETS_PLATFORM)/lib/NLDM
TARGETS_OPENROAD = $(TARGETS_EXE) -exit -no_init -threads $(TARGETS_THREADS)

# Runs a command into a log, prints the check's own lines and keeps the
# command's exit status.
targets_run = mkdir -p $(dir $(2)); $(1) > $(2) 2>&1; status=$$?; \
	grep -v -E '^(\[(INFO|WARNING) |OpenROAD |Features |This program |Components )' $(2); \
	exit $$status

.PHONY: targets targets-bad targets-stage-database $(addprefix targets-,$(TARGETS_CHECKS)) \
	targets-bad-hold-buffers targets-bad-hold-goal targets-bad-insertion-goal targets-bad-late-sram targets-bad-slvt targets-bad-scan \
	targets-bad-scan-enable targets-bad-unreadable \
	exception-report exception-report-bad

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

# An intermediate database is taken as it stands. Making it a prerequisite
# would let make rerun the flow up to it.
ifneq ($(TARGETS_STAGE),final)
$(TARGETS_BUILD)/$(TARGETS_STAGE).def: targets-stage-database
	@mkdir -p $(@D)
	@if [ ! -f $(TIF_RESULTS)/$(TARGETS_STAGE).odb ]; then \
		echo "no $(TIF_RESULTS)/$(TARGETS_STAGE).odb"; exit 1; \
	fi
	@if [ ! -f $@ ] || [ $(TIF_RESULTS)/$(TARGETS_STAGE).odb -nt $@ ]; then \
		DEF_DATABASE=$(TIF_RESULTS)/$(TARGETS_STAGE).odb DEF_FILE=$@ $(LAYOUT_EXE) -exit -no_init \
			flow/write_def.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }; \
	fi
endif

$(TARGETS_RUN)/tif.spef: $(TARGETS_DEF) scripts/targets/extract.tcl scripts/targets/design.tcl
	@$(call targets_run,$(TARGETS_ENV) TARGETS_DEF=$(TARGETS_DEF) \
		TARGETS_RULES=$(TARGETS_PLATFORM)/rcx_patterns.rules TARGETS_SPEF=$@ \
		$(TARGETS_OPENROAD) scripts/targets/extract.tcl,$(TARGETS_RUN)/extract.log)

# One session for each mode and corner, named timing_MODE_CORNER.rpt
$(TARGETS_RUN)/timing_%.rpt: $(TARGETS_DEF) $(TARGETS_RUN)/tif.spef scripts/targets/timing.tcl \
		scripts/targets/design.tcl $(call TIF_MODE_SDC,func) $(call TIF_MODE_SDC,shift)
	@$(call targets_run,$(TARGETS_ENV) TARGETS_DEF=$(TARGETS_DEF) TARGETS_SPEF=$(TARGETS_RUN)/tif.spef \
		TARGETS_MODE=$(word 1,$(subst _, ,$*)) TARGETS_CORNER=$(word 2,$(subst _, ,$*)) \
		TARGETS_SDC=$(call TIF_MODE_SDC,$(word 1,$(subst _, ,$*))) TARGETS_REPORT=$@ \
		$(TARGETS_OPENROAD) scripts/targets/timing.tcl,$(@:.rpt=.log))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

targets:
	@failed=""; \
	for check in $(TARGETS_CHECKS); do \
		echo "== targets-$$check ($(TARGETS_DEF))"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets-$$check \
			|| failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "targets failed:$$failed"; exit 1; fi; \
	echo "targets passed"

targets-hold-buffers: $(TARGETS_DEF)
	@$(call targets_run,$(TARGETS_ENV) TARGETS_DEF=$(TARGETS_DEF) \
		$(TARGETS_OPENROAD) scripts/targets/hold_buffers.tcl,$(TARGETS_RUN)/hold_buffers.log)

targets-hold: $(TARGETS_TIMING)
	@$(call targets_run,python3 scripts/targets/timing_limits.py hold --reports $(TARGETS_RUN),\
		$(TARGETS_RUN)/hold.log)

# The 1.25 GHz grade has a goal of its own on the clk_core insertion delay
# at SS, 30 ps inside the limit, for the mesh stop's tree.
TARGETS_INSERTION_GOAL ?= $(if $(filter 1250,$(GRADE)),clk_core:SS:320)

targets-clock: $(filter %_func_SS.rpt %_func_TT.rpt %_func_FF.rpt,$(TARGETS_TIMING))
	@$(call targets_run,python3 scripts/targets/timing_limits.py clock --reports $(TARGETS_RUN) \
		--modes func $(addprefix --insertion-goal ,$(TARGETS_INSERTION_GOAL)),$(TARGETS_RUN)/clock.log)

targets-slvt: $(TARGETS_DEF)
	@$(call targets_run,$(TARGETS_ENV) TARGETS_DEF=$(TARGETS_DEF) \
		$(TARGETS_OPENROAD) scripts/targets/slvt_share.tcl,$(TARGETS_RUN)/slvt.log)

# The chain file is not a prerequisite, so that a missing one fails the
# check instead of stopping make.
targets-scan: $(TARGETS_DEF)
	@$(call targets_run,$(TARGETS_ENV) TARGETS_DEF=$(TARGETS_DEF) TARGETS_CHAINS=$(TARGETS_CHAINS) \
		$(TARGETS_OPENROAD) scripts/targets/scan_chains.tcl,$(TARGETS_RUN)/scan.log)

targets-sram: $(TARGETS_TIMING)
	@$(call targets_run,python3 scripts/targets/timing_limits.py sram --reports $(TARGETS_RUN),\
		$(TARGETS_RUN)/sram.log)

targets-gating: $(TARGETS_TIMING)
	@$(call targets_run,python3 scripts/targets/timing_limits.py gating --reports $(TARGETS_RUN),\
		$(TARGETS_RUN)/gating.log)

targets-scan-enable: $(filter %_shift_SS.rpt %_shift_TT.rpt %_shift_FF.rpt,$(TARGETS_TIMING))
	@$(call targets_run,python3 scripts/targets/timing_limits.py scan-enable --reports $(TARGETS_RUN) \
		--modes shift,$(TARGETS_RUN)/scan_enable.log)

# The reach of the spare groups (plan, section 6.6). It reads the cells in
# place, so a revision that has used spares still shows its base's groups.
targets-spares: $(TARGETS_DEF)
	@$(call targets_run,$(SPARE_REACH_CMD) --def $(TARGETS_DEF) --reach $(SPARE_REACH),\
		$(TARGETS_RUN)/spares.log)

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# Each case edits a copy of the checked layout or chain file and must fail
# its check with the line given. The late SRAM is timed at TT in func mode
# only, with the parasitics of the unedited layout, since its wires are kept.
TARGETS_BAD := $(TARGETS_BUILD)/bad/$(TARGETS_STAGE)

# Expects a command to fail with a line that matches a pattern.
targets_expect = $(1) > $(2) 2>&1 && { echo "$(strip $(3)): passed, but must fail"; exit 1; }; \
	grep -q -E '$(strip $(4))' $(2) || { echo "$(strip $(3)): failed without '$(strip $(4))'"; tail -5 $(2); exit 1; }; \
	grep -m1 -E '$(strip $(4))' $(2) | sed 's/^/$(strip $(3)): fails as it must: /'

$(TARGETS_BAD)/%.def: $(TARGETS_DEF) tests/cases/targets_%/edit.tcl scripts/targets/design.tcl
	@$(call targets_run,$(TARGETS_ENV) TARGETS_DEF=$(TARGETS_DEF) TARGETS_EDITED=$@ \
		$(TARGETS_OPENROAD) tests/cases/targets_$*/edit.tcl,$(@:.def=.log))

$(TARGETS_BAD)/late_sram/timing_func_TT.rpt: $(TARGETS_BAD)/late_sram.def $(TARGETS_RUN)/tif.spef \
		scripts/targets/timing.tcl
	@$(call targets_run,$(TARGETS_ENV) TARGETS_DEF=$< TARGETS_SPEF=$(TARGETS_RUN)/tif.spef \
		TARGETS_MODE=func TARGETS_CORNER=TT TARGETS_SDC=$(call TIF_MODE_SDC,func) TARGETS_REPORT=$@ \
		$(TARGETS_OPENROAD) scripts/targets/timing.tcl,$(@:.rpt=.log))

$(TARGETS_BAD)/chains_%.txt: tests/cases/targets_scan_chains/edit.py $(wildcard $(TARGETS_CHAINS))
	mkdir -p $(@D)
	python3 $< $(TARGETS_CHAINS) $@ --fault $*

TARGETS_LATE_SRAM = --reports $(TARGETS_BAD)/late_sram --modes func --corners TT

targets-bad: targets-bad-hold-buffers targets-bad-hold-goal targets-bad-late-sram targets-bad-slvt \
		targets-bad-scan targets-bad-scan-enable targets-bad-unreadable targets-bad-insertion-goal \
		spare-reach-bad
	@echo "every bad case fails its check"

targets-bad-hold-buffers: $(TARGETS_BAD)/hold_buffers.def
	@$(call targets_expect,$(TARGETS_ENV) TARGETS_DEF=$< \
		$(TARGETS_OPENROAD) scripts/targets/hold_buffers.tcl,$(TARGETS_BAD)/hold_buffers.out, \
		targets_hold_buffers,^hold buffers take .* not under 8%)

targets-bad-hold-goal: $(TARGETS_BAD)/hold_goal.def
	@$(call targets_expect,$(TARGETS_ENV) TARGETS_DEF=$< \
		$(TARGETS_OPENROAD) scripts/targets/hold_buffers.tcl,$(TARGETS_BAD)/hold_goal.out, \
		targets_hold_goal,^hold buffers take .* over the goal of 3.5%)
	@if grep -q 'not under 8%' $(TARGETS_BAD)/hold_goal.out; then \
		echo "targets_hold_goal: the edit passed the limit as well, so it does not test the goal alone"; exit 1; \
	fi

targets-bad-late-sram: $(TARGETS_BAD)/late_sram/timing_func_TT.rpt
	@$(call targets_expect,python3 scripts/targets/timing_limits.py hold $(TARGETS_LATE_SRAM), \
		$(TARGETS_BAD)/hold.out,targets_late_sram hold,^func TT: hold slack -)
	@$(call targets_expect,python3 scripts/targets/timing_limits.py clock $(TARGETS_LATE_SRAM), \
		$(TARGETS_BAD)/clock.out,targets_late_sram clock,^clk_core TT: skew .* over 80)
	@$(call targets_expect,python3 scripts/targets/timing_limits.py sram $(TARGETS_LATE_SRAM), \
		$(TARGETS_BAD)/sram.out,targets_late_sram sram,^func TT: SRAM input hold slack -)

# An insertion goal of 300 ps at SS, under the layout's own delay
targets-bad-insertion-goal: $(filter %_func_SS.rpt %_func_TT.rpt %_func_FF.rpt,$(TARGETS_TIMING))
	@mkdir -p $(TARGETS_BAD)
	@$(call targets_expect,python3 scripts/targets/timing_limits.py clock --reports $(TARGETS_RUN) \
		--modes func --insertion-goal clk_core:SS:300, \
		$(TARGETS_BAD)/insertion_goal.out,targets_insertion_goal,^clk_core SS: insertion delay .* over the goal of 300)

targets-bad-slvt: $(TARGETS_BAD)/slvt.def
	@$(call targets_expect,$(TARGETS_ENV) TARGETS_DEF=$< \
		$(TARGETS_OPENROAD) scripts/targets/slvt_share.tcl,$(TARGETS_BAD)/slvt.out, \
		targets_slvt,^SLVT cells are .* over 28%)

targets-bad-scan: $(TARGETS_BAD)/chains_long.txt $(TARGETS_BAD)/chains_mixed.txt $(TARGETS_BAD)/chains_swapped.txt \
		$(TARGETS_DEF)
	@$(call targets_expect,$(TARGETS_ENV) TARGETS_DEF=$(TARGETS_DEF) \
		TARGETS_CHAINS=$(TARGETS_BAD)/chains_long.txt \
		$(TARGETS_OPENROAD) scripts/targets/scan_chains.tcl,$(TARGETS_BAD)/chains_long.out, \
		targets_scan_chains long,^chain 0 in the file holds 401 flops)
	@$(call targets_expect,$(TARGETS_ENV) TARGETS_DEF=$(TARGETS_DEF) \
		TARGETS_CHAINS=$(TARGETS_BAD)/chains_mixed.txt \
		$(TARGETS_OPENROAD) scripts/targets/scan_chains.tcl,$(TARGETS_BAD)/chains_mixed.out, \
		targets_scan_chains mixed,^chain 0 mixes clock domains)
	@$(call targets_expect,$(TARGETS_ENV) TARGETS_DEF=$(TARGETS_DEF) \
		TARGETS_CHAINS=$(TARGETS_BAD)/chains_swapped.txt \
		$(TARGETS_OPENROAD) scripts/targets/scan_chains.tcl,$(TARGETS_BAD)/chains_swapped.out, \
		targets_scan_chains swapped,^chain 0 differs from the file at flop 2)

# Shift reports whose scan_en hold misses at FF
targets-bad-scan-enable:
	@mkdir -p $(TARGETS_BAD)
	@$(call targets_expect,python3 scripts/targets/timing_limits.py scan-enable \
		--reports tests/cases/targets_scan_enable --modes shift, \
		$(TARGETS_BAD)/scan_enable.out,targets_scan_enable,^shift FF: scan_en hold slack -)

# A layout that names an unknown cell, and a timing report cut short
targets-bad-unreadable:
	@mkdir -p $(TARGETS_BAD)
	@$(call targets_expect,$(TARGETS_ENV) TARGETS_DEF=tests/cases/targets_unreadable/tif.def \
		$(TARGETS_OPENROAD) scripts/targets/hold_buffers.tcl,$(TARGETS_BAD)/unreadable_layout.out, \
		targets_unreadable layout,^cannot read tests/cases/targets_unreadable/tif.def)
	@$(call targets_expect,python3 scripts/targets/timing_limits.py hold \
		--reports tests/cases/targets_unreadable --modes func --corners TT, \
		$(TARGETS_BAD)/unreadable_report.out,targets_unreadable report,is incomplete)

# ----------------------------------------------------------------------------
# Exception coverage
# ----------------------------------------------------------------------------

# Endpoints under each exception of each mode, and their sum over both
# modes. No parasitics are read, since which paths an exception matches does
# not depend on delays.
EXCEPTIONS_BUILD  ?= $(TIF_BUILD)/exceptions
EXCEPTIONS_DEF    ?= $(TARGETS_DEF)
EXCEPTIONS_REPORTS := $(foreach mode,$(TARGETS_MODES),$(EXCEPTIONS_BUILD)/exceptions_$(mode).rpt)

$(EXCEPTIONS_BUILD)/exceptions_%.rpt: $(EXCEPTIONS_DEF) scripts/exception_report.tcl \
		scripts/targets/design.tcl $(call TIF_MODE_SDC,func) $(call TIF_MODE_SDC,shift)
	@$(call targets_run,$(TARGETS_ENV) TARGETS_DEF=$(EXCEPTIONS_DEF) EXCEPTION_MODE=$* \
		EXCEPTION_SDC=$(call TIF_MODE_SDC,$*) EXCEPTION_REPORT=$@ \
		$(TARGETS_OPENROAD) scripts/exception_report.tcl,$(@:.rpt=.log))

exception-report: $(EXCEPTIONS_REPORTS)
	@grep -h -E '^(exception|total) ' $^
	@awk '/^total .* path exceptions/ { sum += $$11; distinct += $$NF } \
		/^total .* timed/ { timed += $$NF } \
		END { printf "both modes: endpoints under exceptions %d, distinct %d, timed %d\n", sum, distinct, timed }' $^

# An exception inside a loop is not seen at the top level of the file and
# must stop the report.
exception-report-bad: $(EXCEPTIONS_DEF)
	@mkdir -p $(EXCEPTIONS_BUILD)/bad
	@sed 's/^set_false_path -hold -from \$$resets$$/foreach reset $$resets { set_false_path -hold -from $$reset }/' \
		$(call TIF_MODE_SDC,func) > $(EXCEPTIONS_BUILD)/bad/tif_func.sdc
	@$(call targets_expect,$(TARGETS_ENV) TARGETS_DEF=$(EXCEPTIONS_DEF) EXCEPTION_MODE=func \
		EXCEPTION_SDC=$(EXCEPTIONS_BUILD)/bad/tif_func.sdc EXCEPTION_REPORT=$(EXCEPTIONS_BUILD)/bad/exceptions.rpt \
		$(TARGETS_OPENROAD) scripts/exception_report.tcl,$(EXCEPTIONS_BUILD)/bad/exceptions.out, \
		exception_report nested,of which 9 stand at the top level)

# ----------------------------------------------------------------------------
# Shift endpoints of the flow against sign-off
# ----------------------------------------------------------------------------

# The flow's shift analysis sets scan_en and the clock gates' test enables
# free, so that the timer passes scan_clk through the gates and times the
# change of scan_en. The endpoints it times for hold, SE pins aside, are
# listed from the final layout and compared with the hold endpoints of a
# sign-off run's shift mode at SS (ENDPOINTS_SIGNOFF, its output folder).
ENDPOINTS_BUILD    ?= $(TIF_BUILD)/endpoints
ENDPOINTS_SIGNOFF  ?= build/signoff/tif
ENDPOINTS_SDC      ?= flow/tif_flow_shift.sdc

.PHONY: shift-endpoints shift-endpoints-bad

shift-endpoints: $(TIF_BUILD)/final/tif.def scripts/shift_endpoints.tcl $(ENDPOINTS_SDC)
	@mkdir -p $(ENDPOINTS_BUILD)
	@test -f $(ENDPOINTS_SIGNOFF)/timing/shift/SS/sta.tsv || \
		{ echo "no sign-off timing of shift at SS in $(ENDPOINTS_SIGNOFF)"; exit 1; }
	@$(call targets_run,$(TARGETS_ENV) TIF_ROOT=$(CURDIR) TARGETS_DEF=$(TIF_BUILD)/final/tif.def \
		ENDPOINTS_SDC=$(ENDPOINTS_SDC) ENDPOINTS_LIST=$(ENDPOINTS_BUILD)/flow.txt \
		$(TARGETS_OPENROAD) scripts/shift_endpoints.tcl,$(ENDPOINTS_BUILD)/flow.log)
	@awk -F'\t' '$$1 == "slack" && $$3 == "hold" { print $$6 }' $(ENDPOINTS_SIGNOFF)/timing/shift/SS/sta.tsv \
		| sort -u > $(ENDPOINTS_BUILD)/signoff.txt
	@sort -u $(ENDPOINTS_BUILD)/flow.txt > $(ENDPOINTS_BUILD)/flow.sorted
	@echo "flow shift hold endpoints $$(wc -l < $(ENDPOINTS_BUILD)/flow.sorted)," \
		"sign-off shift hold endpoints $$(wc -l < $(ENDPOINTS_BUILD)/signoff.txt)"
	@comm -3 $(ENDPOINTS_BUILD)/flow.sorted $(ENDPOINTS_BUILD)/signoff.txt > $(ENDPOINTS_BUILD)/differ.txt
	@if [ -s $(ENDPOINTS_BUILD)/differ.txt ]; then \
		echo "FAIL: $$(wc -l < $(ENDPOINTS_BUILD)/differ.txt) endpoints differ, the first:"; \
		head -5 $(ENDPOINTS_BUILD)/differ.txt; exit 1; \
	fi
	@echo "PASS: the flow and sign-off time the same shift endpoints"

# The mode's own constraints, read by the flow's timer with scan_en held at 1
# by case analysis, lose every register behind a gate and must fail.
shift-endpoints-bad:
	! $(MAKE) --no-print-directory shift-endpoints ENDPOINTS_SDC=$(call TIF_MODE_SDC,shift) \
		ENDPOINTS_BUILD=$(ENDPOINTS_BUILD)/bad
	@echo "the comparison rejects the mode's constraints as the flow's timer reads them"

# ----------------------------------------------------------------------------
# Hold buffers by class
# ----------------------------------------------------------------------------

# Each hold buffer is put in a class by the worst path at FF into the pins
# that it serves, in either mode, and the worst path of each class is
# reported in full. The two modes run side by side.
HOLD_RUN := $(TARGETS_RUN)/hold_classes
HOLD_ENV  = $(TARGETS_ENV) TARGETS_DEF=$(TARGETS_DEF) TARGETS_SPEF=$(TARGETS_RUN)/tif.spef TARGETS_CORNER=FF

.PHONY: hold-classes

hold-classes: $(TARGETS_DEF) $(TARGETS_RUN)/tif.spef scripts/hold_paths.tcl scripts/hold_classes.py
	@mkdir -p $(HOLD_RUN)
	@for mode in func shift; do \
		$(HOLD_ENV) TARGETS_MODE=$$mode TARGETS_SDC=$(call TIF_MODE_SDC,$$mode) \
			HOLD_PATHS=$(HOLD_RUN)/paths_$$mode.tsv $(TARGETS_OPENROAD) scripts/hold_paths.tcl \
			> $(HOLD_RUN)/paths_$$mode.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -5 $(HOLD_RUN)/paths_*.log; exit 1; fi
	@python3 scripts/hold_classes.py --func $(HOLD_RUN)/paths_func.tsv --shift $(HOLD_RUN)/paths_shift.tsv \
		--report $(HOLD_RUN)/classes.rpt --worst $(HOLD_RUN)/worst
	@for mode in func shift; do \
		$(HOLD_ENV) TARGETS_MODE=$$mode TARGETS_SDC=$(call TIF_MODE_SDC,$$mode) \
			HOLD_REPORT_PATHS=$(HOLD_RUN)/worst_$$mode.txt HOLD_PATHS=$(HOLD_RUN)/worst_$$mode.rpt \
			$(TARGETS_OPENROAD) scripts/hold_paths.tcl > $(HOLD_RUN)/worst_$$mode.log 2>&1 || exit 1; \
	done
	@echo "hold buffer classes in $(HOLD_RUN)/classes.rpt, worst paths in $(HOLD_RUN)/worst_*.rpt"

# ----------------------------------------------------------------------------
# Capture between the two trees
# ----------------------------------------------------------------------------

# Hold and setup in capture of the paths between the link and core
# registers, with scan_clk on both trees, at SS and FF. A report for the
# integration notes, which passes or fails nothing but its own reading.
.PHONY: capture-crossings

capture-crossings: $(TARGETS_DEF) $(TARGETS_RUN)/tif.spef scripts/capture_crossings.tcl
	@for corner in SS FF; do \
		$(TARGETS_ENV) TARGETS_DEF=$(TARGETS_DEF) TARGETS_SPEF=$(TARGETS_RUN)/tif.spef TARGETS_CORNER=$$corner \
			TARGETS_SDC=$(call TIF_MODE_SDC,shift) \
			CROSSINGS_REPORT=$(TARGETS_RUN)/crossings_$$corner.rpt \
			$(TARGETS_OPENROAD) scripts/capture_crossings.tcl > $(TARGETS_RUN)/crossings_$$corner.log 2>&1 \
			|| { tail -5 $(TARGETS_RUN)/crossings_$$corner.log; exit 1; }; \
		cat $(TARGETS_RUN)/crossings_$$corner.rpt; \
	done
