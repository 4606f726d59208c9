# ==================================================================
# techsetup.mk
# IHP SG13G2 flow defaults for a hardened block
# ==================================================================

TECHSETUP := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = ihp-sg13g2

# ------------------------------------------------------------------
# Corners and views
# ------------------------------------------------------------------

# Setup is closed at slow and hold at fast, so both are loaded in
# every stage. Synthesis maps against the slow view for the same reason.
export CORNERS = slow fast

# SRAM_MASTERS, set by the block before this file, names the kit's SRAMs
# whose LEF, GDS and Liberty views join the flow
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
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

# The don't-use list adds to the platform's own
include $(TECHSETUP)/dont_use.mk

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

export MAKE_TRACKS           = $(TECHSETUP)/make_tracks.tcl
export FASTROUTE_TCL         = $(TECHSETUP)/fastroute.tcl
export LAYER_PARASITICS_FILE = $(TECHSETUP)/rc_layers.tcl

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree's leaves as well
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 100
# A hold margin of 0.03 ns left nothing at sign-off on this kit
export HOLD_SLACK_MARGIN = 0.08

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Per-layer capacity for the router and the repair margin after it. A
# block that has its own hook sources this script from it.
export PRE_GLOBAL_ROUTE_TCL = $(TECHSETUP)/pre_global_route.tcl

# Filler cells only, since decap cells put in after routing break
# the Metal1 spacing rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ------------------------------------------------------------------
# Hooks' own settings
# ------------------------------------------------------------------

# Hooks find margins.tcl, record_stage.tcl and rc_layers.tcl here
export FULNEK_TECHSETUP = $(TECHSETUP)
