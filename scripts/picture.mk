# ============================================================================
# picture.mk  Pictures of the block for the documents
# ============================================================================

PICTURE_PYTHON   ?= $(PYTHON_EXE)
PICTURE_DEF      ?= $(TIF_BUILD)/final/tif.def
PICTURE_GDS      ?= $(TIF_BUILD)/final/tif.gds
PICTURE_DIR      ?= doc/images
PICTURE_NAME     ?= tif$(if $(GRADE),_$(GRADE))

PICTURE_PLATFORM := $(FLOW_HOME)/platforms/asap7
PICTURE_LEFS     := $(PICTURE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,L R SL,$(PICTURE_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,fakeram7_256x34 fakeram_256x64 fakeram7_256x32,$(PICTURE_PLATFORM)/lef/$(macro).lef)

.PHONY: picture layout-picture

# The pictures read a finished build and never start the flow, so the DEF and
# GDS are checked for rather than made.
picture:
	@test -n "$(PICTURE_PYTHON)" || { echo "PICTURE_PYTHON: no Python with the klayout module"; exit 1; }
	@test -f $(PICTURE_DEF) || { echo "$(PICTURE_DEF) is missing: route the block first"; exit 1; }
	mkdir -p $(PICTURE_DIR)
	$(PICTURE_PYTHON) scripts/floorplan_picture.py --def $(PICTURE_DEF) \
		$(addprefix --lef ,$(PICTURE_LEFS)) --png $(PICTURE_DIR)/$(PICTURE_NAME)_floorplan.png

layout-picture:
	@test -n "$(PICTURE_PYTHON)" || { echo "PICTURE_PYTHON: no Python with the klayout module"; exit 1; }
	@test -f $(PICTURE_GDS) || { echo "$(PICTURE_GDS) is missing: route the block first"; exit 1; }
	mkdir -p $(PICTURE_DIR)
	PICTURE_GDS=$(PICTURE_GDS) PICTURE_PNG=$(PICTURE_DIR)/$(PICTURE_NAME)_layout.png FLOW_HOME=$(FLOW_HOME) \
		$(PICTURE_PYTHON) scripts/layout_picture.py
