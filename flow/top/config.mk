# ==================================================================
# config.mk
# ORFS configuration of the top level
# ==================================================================

export DESIGN_NAME     = fulnek
export DESIGN_NICKNAME = fulnek

SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_1P_256x64_c2_bm_bist

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))..
include $(FLOW_DIR)/techsetup/techsetup.mk
include $(FLOW_DIR)/common.mk

TOP_DIR := $(FLOW_DIR)/top

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT)/rtl/lane/*.sv)) \
                        $(sort $(wildcard $(PROJECT)/rtl/top/*.sv))
export SDC_FILE      ?= $(TOP_DIR)/flow.sdc

# The lane is a hardened block. Synthesis keeps it a black box from its
# RTL ports, so the top's netlist needs no lane run; the later stages
# read its abstract and one timing view per corner. The lane's views
# step writes the abstract open at its signal pins (flow/lane/lane_abstract.py),
# since the router finds no access point on a fully blocked one.
export SYNTH_BLACKBOXES       = fulnek_lane
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/synth_blackbox.tcl
export SYNTH_ARGS             = -nordff
LANE_RESULTS ?= $(PROJECT)/build/flow/lane/results/ihp-sg13g2/fulnek_lane/main
export ADDITIONAL_LEFS      += $(LANE_RESULTS)/fulnek_lane.lef
export ADDITIONAL_SLOW_LIBS += $(LANE_RESULTS)/fulnek_lane_slow.lib
export ADDITIONAL_FAST_LIBS += $(LANE_RESULTS)/fulnek_lane_fast.lib
export ADDITIONAL_GDS       += $(wildcard $(LANE_RESULTS)/6_final.gds)

# Synthesis still elaborates the lane's RTL, so it also reads the lane
# SRAM's view, though no instance of it is mapped at the top
export LIB_FILES = $(filter-out $(LANE_RESULTS)/%,$(SLOW_LIB_FILES)) \
                   $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# A 2:1 die around four lanes of 994.08 x 1553.58 um (flow/synth_size.py):
# 30.72 um margins, 29.76 um channels and a 420 um strip
export DIE_AREA  = 0 0 4127.04 2063.88
export CORE_AREA = 0 0 4127.04 2063.88

export FULNEK_EDGE_MARGIN  = 30.72
export FULNEK_LANE_CHANNEL = 29.76
export FULNEK_LANE_Y       = 30.24

export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 10 10
export FULNEK_MACRO_HALO   = $(MACRO_PLACE_HALO)
export PDN_TCL             = $(TOP_DIR)/pdn.tcl

# The AXI pins follow the SRAMs' positions, so the pin script runs after
# macro placement; the pin placer finds its constraints in the database
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/common/pin_keepout.tcl

export IO_PLACER_V      = Metal4
export IO_PLACER_H      = Metal3
export FULNEK_PIN_LAYER = $(IO_PLACER_H)

# ------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------

export PLACE_DENSITY ?= 0.60

# Design repair keeps 30% below each capacitance and slew limit. On run
# T7g the estimate passed SRAM outputs that extraction read up to 24% over
# their 64 fF (A_DOUT driving the long nets to the AXI ports), and one
# flop output at 311 fF of 300, since the fitted layer RC is low for
# long Metal2 and Metal3 wires (runs/L8.rst, section 2).
export CAP_MARGIN  = 30
export SLEW_MARGIN = 30

# SRAM read data is buffered at the pins before that repair
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/post_place.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The trunk and H-tree are built by the hook, which then gives the tree
# builder its tap nets in CTS_ARGS. The taps are balanced to the lane's
# internal latency from its slow view.
export PRE_CTS_TCL  = $(TOP_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl

export FULNEK_CLOCK_BUFFER = sg13g2_buf_16
export FULNEK_TAP_BUFFER   = sg13g2_buf_8
export FULNEK_TRUNK_SPAN   = 520
export FULNEK_DELAY_CELLS  = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2
export FULNEK_LANE_VIEW    = $(LANE_RESULTS)/fulnek_lane_slow.lib

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_global_route.tcl
