# ============================================================================
# config.mk  Flow settings for tif on ASAP7
# ============================================================================

TIF_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export TIF_ROOT

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = tif
export DESIGN_NICKNAME = tif
export PLATFORM        = asap7
export VERILOG_FILES   = $(SYNTH_NETLIST_FILES)
export SDC_FILE        = $(TIF_ROOT)/flow/tif_flow.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT comes first, so taps, ties, fill and the clock tree are LVT.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
TIF_MACROS             = fakeram7_256x34 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(TIF_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TIF_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Setup is repaired at SS and hold at SS and FF.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(TIF_ROOT)/flow/parasitics.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze (plan, section 6.1): a 5:1 core at 52%
# of the scan-size cells and macros, 2.16 um inside the die.
export DIE_AREA           = 0 0 350.622 73.44
export CORE_AREA          = 2.16 2.16 348.462 71.28
export PRE_FLOORPLAN_TCL  = $(TIF_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TIF_ROOT)/flow/scan_swap.tcl

# Pins
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5
export TIF_PIN_LAYER      = M5
# Pins stand on fixed M5 tracks, with clk_core and clk_d2d at x = 175.308.
export TIF_SOUTH_PIN_FIRST = 9.708
export TIF_SOUTH_PIN_PITCH = 0.720
export TIF_NORTH_PIN_FIRST = 130.956
export TIF_NORTH_PIN_PITCH = 0.336
export FOOTPRINT_TCL      = $(TIF_ROOT)/flow/pins.tcl

# Macros
export TIF_MACRO_GAP      = 90.0
export TIF_PIN_CHANNEL    = 8.0
export TIF_MACRO_SPACING  = 2.0
export TIF_MACRO_TRACK    = 0.048
export MACRO_PLACEMENT_TCL = $(TIF_ROOT)/flow/macros.tcl

# Rows and taps
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.08
export TIF_TAP_DISTANCE   = 25
export TAPCELL_TCL        = $(TIF_ROOT)/flow/tapcell.tcl

# Power grid
export PDN_TCL            = $(TIF_ROOT)/flow/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.55
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The layout tool's prices of power and area are set ahead of the first
# global placement (place_pre.tcl), with each product's own below.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TIF_ROOT)/flow/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TIF_ROOT)/flow/scan_stitch.tcl

# Spare groups (plan, section 6.6) go in after repair, so the global
# placement stays that of release 1.2, and are fixed before detailed
# placement legalizes the rest around them.
export TIF_SPARE_CELLS       = SDFHx1_ASAP7_75t_R:sdfh:1 NAND2x1_ASAP7_75t_R:nand2:4 \
                               NOR2x1_ASAP7_75t_R:nor2:4 INVx1_ASAP7_75t_R:inv:3 \
                               AOI21x1_ASAP7_75t_R:aoi21:1 OAI21x1_ASAP7_75t_R:oai21:1 \
                               AOI22x1_ASAP7_75t_R:aoi22:1 OAI22x1_ASAP7_75t_R:oai22:1 \
                               XOR2x1_ASAP7_75t_R:xor2:1 BUFx2_ASAP7_75t_R:buf:1
# The spare flops are sinks of the ungated clk_core tree, the clock of the
# register named here, since sign-off takes an unclocked flop as a fault.
export TIF_SPARE_CLOCK_REGISTER = u_ingress.error_flag
export TIF_SPARE_TIE_HIGH    = TIEHIx1_ASAP7_75t_R
export TIF_SPARE_TIE_LOW     = TIELOx1_ASAP7_75t_R
export TIF_SPARE_PITCH       = 27
export TIF_SPARE_HALO_X      = $(MACRO_ROWS_HALO_X)
export TIF_SPARE_HALO_Y      = $(MACRO_ROWS_HALO_Y)
export PRE_DETAIL_PLACE_TCL  = $(TIF_ROOT)/flow/spares.tcl

# Repair keeps a fifth of the slew and capacitance limits in hand, since the
# extracted wires of the final layout load the long nets more than estimated.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is built of LVT buffers with no delay cells. Its own skew is held
# to 40 ps, which leaves room in the 80 ps budget for the early SRAM clocks.
# Its leaves aim at 50 ps of slew at the registers at the slow corner. Left
# to the libraries, the aim and the size of the leaves followed whatever
# wire estimate an earlier step had left, and the tree took 922 to 1,295
# buffers for the same sinks. At 55 ps the skew at SS came to 84.8 ps (plan,
# section 11.2).
export CTS_ARGS               = -repair_clock_nets -max_skew 40 -apply_ndr half -max_slew 50 \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The SRAM clocks are tapped from the tree by arrival, 50 ps ahead of the
# earliest register at the slow corner, with the latest register at most
# 60 ps after them, which leaves 20 ps of the skew limit to routing. With
# 70 ps, routing put the latest register of a 1.25 GHz layout 9 ps later
# than the tree stage had it, and the skew at SS came to 82.0 ps.
export TIF_SRAM_CLOCK_OFFSET  = 50
export TIF_SRAM_CLOCK_SKEW    = 60
export TIF_SRAM_CLOCK_BUFFER  = BUFx3_ASAP7_75t_L
export TIF_CLOCK_PORT_BUFFER  = BUFx12f_ASAP7_75t_L
export TIF_PORT_BUFFER        = BUFx4_ASAP7_75t_L
# scan_clk is delayed to the link tree by a chain of these (scan_clock.tcl).
export TIF_SCAN_CLOCK_BUFFER  = BUFx4_ASAP7_75t_L
export TIF_SDC                = $(SDC_FILE)
export TIF_SHIFT_SDC          = $(TIF_ROOT)/flow/tif_flow_shift.sdc
export PRE_CTS_TCL            = $(TIF_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(TIF_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to 15 ps, since the crossings between the two trees that
# scan shift times came out of routing up to 5 ps worse than estimated.
export HOLD_SLACK_MARGIN      = 15
# Setup is repaired to 15 ps up to placement and after the tree (modes.tcl).
# Placement reads the margin too, and larger margins drew placements whose
# trees and repair cost power: at 30 and 40 ps the 1.25 GHz grade took
# 0.28 mW more at the workload than at 15 and 20 ps. The margin after the
# tree covers the gap between the flow's estimate and sign-off's
# extraction, which grows with the length of a path rather than its slack.
# At 800 ps sign-off read 7.2 ps more than the margin, and paths at 888.9 ps
# are at most 11% longer, so the 1.125 GHz product takes the same margins.
# The 1.25 GHz grade repairs to 5 ps after the tree (grade_1250.mk).
export SETUP_SLACK_MARGIN     = 15
export TIF_REPAIR_SETUP_MARGIN = 15
# Every reset synchronizer is moved to its reset pin before the tree
# (cts_pre.tcl), since its first flop samples the pin within one core
# period of the pin's budget. Where placement left the clk_core
# synchronizer of the core reset, repair after the tree could not meet that
# bound (-43 ps) and re-drew the block's repair around it, 8,402 um2 at
# 1.25 GHz against 8,239 um2 with every synchronizer at its pin (run 34).
export TIF_RESET_SYNC_AT_PIN  = u_rst_core_core:rst_core_n u_rst_core_d2d:rst_core_n \
                                u_rst_d2d_core:rst_d2d_n u_rst_d2d_d2d:rst_d2d_n

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Repair after global routing also runs over both modes.
export PRE_GLOBAL_ROUTE_TCL  = $(TIF_ROOT)/flow/modes.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# The product's own settings, those of 1.125 GHz unless a grade is named
TIF_GRADE ?= 1125
include $(TIF_ROOT)/flow/grade_$(TIF_GRADE).mk
