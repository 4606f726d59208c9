# ==================================================================
# common.mk
# ORFS settings shared by the lane and the top
# ==================================================================

# Included after flow/techsetup/techsetup.mk by each level's config.mk,
# which sets FLOW_DIR

export NUM_CORES ?= 6

PROJECT := $(abspath $(FLOW_DIR)/..)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

export TAPCELL_TCL = $(FLOW_DIR)/common/cut_rows.tcl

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

# Port delays follow the built tree, so the stock repair, which still
# sees the ideal-clock budgets, is replaced by the hook's
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/common/post_cts.tcl

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/common/pre_detail_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ------------------------------------------------------------------
# Hooks' own settings
# ------------------------------------------------------------------

# ORFS unsets SDC_FILE after synthesis, so the hooks read it under
# a name of their own
export FULNEK_SDC       = $(SDC_FILE)
export FULNEK_PROJECT   = $(PROJECT)
export FULNEK_FLOW_DIR  = $(abspath $(FLOW_DIR))
