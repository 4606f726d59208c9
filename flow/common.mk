# ==================================================================
# common.mk
# ORFS settings shared by the lane and the top
# ==================================================================

export PLATFORM   = ihp-sg13g2
export NUM_CORES ?= 6

FLOW_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT    := $(abspath $(FLOW_DIR)/..)
TECHSETUP  := $(FLOW_DIR)/techsetup
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ------------------------------------------------------------------
# Corners and views
# ------------------------------------------------------------------

# Setup is closed at slow and hold at fast, so both are loaded in
# every stage. Synthesis maps against the slow view for the same reason.
export CORNERS = slow fast

SRAM_MASTERS ?=
export ADDITIONAL_LEFS      += $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       += $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  += $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES             = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# The technology set-up's don't-use list adds to the platform's own
include $(TECHSETUP)/dont_use.mk

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

export MAKE_TRACKS   = $(FLOW_DIR)/common/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export TAPCELL_TCL   = $(FLOW_DIR)/common/cut_rows.tcl

export LAYER_PARASITICS_FILE = $(abspath $(TECHSETUP))/rc_layers.tcl

# Scan flops go in before the grid, because scan_replace fails on a
# database that already holds the power grid.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_replace.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/common/post_floorplan.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched on the final global placement, since the placement
# after the pins are placed undoes an order taken from the rough one. The
# placer's and the resizer's buffers join the supply nets in the same hook.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/common/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/common/post_place.tcl

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree's leaves as well
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
# A hold margin of 0.03 ns left nothing at sign-off on this kit
export HOLD_SLACK_MARGIN      = 0.08

# Port delays follow the built tree, so the stock repair, which still
# sees the ideal-clock budgets, is replaced by the hook's
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/common/post_cts.tcl

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/common/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Filler cells only, since decap cells put in after routing break
# the Metal1 spacing rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ------------------------------------------------------------------
# Hooks' own settings
# ------------------------------------------------------------------

# ORFS unsets SDC_FILE after synthesis, so the hooks read it under
# a name of their own
export FULNEK_SDC       = $(SDC_FILE)
export FULNEK_PROJECT   = $(PROJECT)
export FULNEK_FLOW_DIR  = $(abspath $(FLOW_DIR))
export FULNEK_TECHSETUP = $(abspath $(TECHSETUP))
