# ============================================================
# config.mk  OpenROAD flow settings for elmvale_dpd
# ============================================================

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT  := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME     = elmvale_dpd
export DESIGN_NICKNAME = elmvale_dpd
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------
# Libraries and constraints
# ------------------------------------------------------------

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds
export CORNERS              = slow fast

export SDC_FILE = $(PROJECT)/constraints/elmvale_dpd_func.sdc

# The flow drops SDC_FILE after placement; the hooks read both modes
# under names of their own.
export FUNC_SDC_FILE  = $(PROJECT)/constraints/elmvale_dpd_func.sdc
export SHIFT_SDC_FILE = $(PROJECT)/constraints/elmvale_dpd_shift.sdc
export FLOW_HOOKS     = $(FLOW_DIR)

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# PLAN_DIR holds what flow/floorplan.py derived from the synthesized area.
-include $(PLAN_DIR)/floorplan.mk
export DIE_AREA
export CORE_AREA
export FLOORPLAN_PLAN = $(PLAN_DIR)/floorplan.tcl

export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

# The SRAMs' halos are hard blockages from macros.tcl, deep on the pin
# edge only; the macro placer adds none of its own.
export MACRO_PLACE_HALO    = 0 0
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/post_floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/place_repair.tcl

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

# clock_tree.tcl lays the trunk and gives the builder its options and
# roots; cts_repair.tcl repairs both modes once the tree stands.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.1

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Plain fill only: the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
