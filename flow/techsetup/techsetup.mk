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
# Long nets and ties (doc/techsetup.rst, section 3.7)
# ------------------------------------------------------------------

# Repeaters at most this far apart: with a sg13g2_buf_4 driving the wire,
# the wire then holds at most 35% of the stage delay at the slow corner
export FULNEK_MAX_WIRE_UM ?= 500
# A net whose pins span this much may route over 200 um (routed length up
# to 1.47 times the span on lane run L17, 90th percentile). Its driver is
# at least a sg13g2_buf_4.
export FULNEK_LONG_NET_UM     ?= 120
# Before detailed routing the rule takes each net's global route: the
# routed length was at most 1.10 times it for 99% of the long nets of lane
# run L18 and top run T19, and 160 um of global route covered all but one
# of their nets routed over 200 um. The lane's routed ECO applies it once
# more to the nets routed over 200 um, the specification's long nets.
export FULNEK_LONG_GUIDE_UM   ?= 160
export FULNEK_LONG_ROUTED_UM  ?= 200
export FULNEK_LONG_NET_BUFFER ?= sg13g2_buf_4
# A shared reset tie serves at most the kit's fanout limit of 8. Its pins
# lie in a square of half the reach on a side, so the tie net spans at most
# the reach: half the span of a long net, so it stays local.
export FULNEK_TIE_CELL     ?= sg13g2_tiehi
export FULNEK_TIE_FANOUT   ?= 8
export FULNEK_TIE_REACH_UM ?= 60

# ------------------------------------------------------------------
# Spare cells (doc/techsetup.rst, section 3.8)
# ------------------------------------------------------------------

# A group at most the reach from any point of the standard-cell area, so
# that a patched net routes under 200 um from an x2 spare. Each group
# holds a register-level patch of six bits (a multiplexer and a gate a
# bit), its decode, a sg13g2_buf_4 for each of two nets beyond 200 um or
# 8 loads, and diodes for spare inputs that join long nets. Inputs go on
# tie cells of their own group, at most the fanout limit on each.
export FULNEK_SPARE_REACH_UM   ?= 200
export FULNEK_SPARE_KEEPOUT_UM ?= 20
export FULNEK_SPARE_TIE_CELL   ?= sg13g2_tielo
export FULNEK_SPARE_GROUP      ?= sg13g2_buf_4 sg13g2_buf_4 \
                                  sg13g2_mux2_2 sg13g2_mux2_2 sg13g2_mux2_2 \
                                  sg13g2_mux2_2 sg13g2_mux2_2 sg13g2_mux2_2 \
                                  sg13g2_and2_2 sg13g2_and2_2 sg13g2_and2_2 \
                                  sg13g2_and2_2 sg13g2_and2_2 sg13g2_and2_2 \
                                  sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_o21ai_1 \
                                  sg13g2_nand4_1 sg13g2_nor4_1 sg13g2_inv_2 sg13g2_inv_2 \
                                  sg13g2_antennanp sg13g2_antennanp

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
