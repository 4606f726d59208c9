# ==================================================================
# config.mk
# ORFS configuration of the lane partition
# ==================================================================

export DESIGN_NAME     = fulnek_lane
export DESIGN_NICKNAME = fulnek_lane

SRAM_MASTERS = RM_IHPSG13_1P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

LANE_DIR := $(FLOW_DIR)/lane

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT)/rtl/lane/*.sv))
export SDC_FILE      ?= $(PROJECT)/constraints/fulnek_lane.func.sdc

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Outline from the first synthesis (flow/synth_size.py, run L1):
# macros and the grown scan netlist fill 53% of the core
LANE_WIDTH  ?= 963.84
LANE_HEIGHT ?= 1493.10
export DIE_AREA  = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)

export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 10 10
export IO_CONSTRAINTS      = $(LANE_DIR)/pins.tcl
export PDN_TCL             = $(LANE_DIR)/pdn.tcl

export IO_PLACER_V     = Metal4
export IO_PLACER_H     = Metal3
export FULNEK_PIN_LAYER = $(IO_PLACER_V)

# ------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------

export PLACE_DENSITY ?= 0.60

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
