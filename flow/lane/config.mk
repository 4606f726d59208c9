# ==================================================================
# config.mk
# ORFS configuration of the lane partition
# ==================================================================

export DESIGN_NAME     = fulnek_lane
export DESIGN_NICKNAME = fulnek_lane

SRAM_MASTERS = RM_IHPSG13_1P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))..
include $(FLOW_DIR)/techsetup/techsetup.mk
include $(FLOW_DIR)/common.mk

LANE_DIR := $(FLOW_DIR)/lane

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT)/rtl/lane/*.sv))
export SDC_FILE      ?= $(LANE_DIR)/flow.sdc

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# Registers keep their RTL names and places. -nordff leaves the
# dequantizer's input_band register in front of its band table, where
# the memory pass would otherwise move it behind the table as band_add.
export SYNTH_ARGS             = -nordff
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/common/synth_keep.tcl

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Outline from synthesis and the cell growth measured in run L4
# (flow/synth_size.py): macros and routed cells fill 53% of the core
LANE_WIDTH  ?= 994.08
LANE_HEIGHT ?= 1553.58
export DIE_AREA  = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)

export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 10 10
export FULNEK_MACRO_HALO   = $(MACRO_PLACE_HALO)
export IO_CONSTRAINTS      = $(LANE_DIR)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/common/pin_keepout.tcl
export PDN_TCL             = $(LANE_DIR)/pdn.tcl

export IO_PLACER_V     = Metal4
export IO_PLACER_H     = Metal3
export FULNEK_PIN_LAYER = $(IO_PLACER_V)

# ------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------

export PLACE_DENSITY ?= 0.60
export PRE_GLOBAL_PLACE_TCL = $(LANE_DIR)/sram_interface.tcl

# One spare of each kind a group: the 53% limit left about 3,600 um2 at
# run L19, and the full group of the set-up would need 10,600 um2
export FULNEK_SPARE_GROUP = sg13g2_buf_4 sg13g2_mux2_2 sg13g2_nand2_2 sg13g2_nor2_2 \
                            sg13g2_a21oi_1 sg13g2_inv_2 sg13g2_antennanp

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Diodes at the SRAM inputs before global routing (flow/common/sram_diodes.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(LANE_DIR)/pre_global_route.tcl
