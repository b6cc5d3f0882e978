export DESIGN_NAME = tre
export PLATFORM    = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

# Run-time copy of the kit without the withdrawn macro (scripts/setup_platform.sh)
export PLATFORM_DIR ?= $(REPO_DIR)/build/platform/asap7

# LIBRARIES
# LVT first: it gives the registers, ties, taps and hold buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list unconditionally, so it is overridden here.
# DFFHQx4 and DFFLQx4 have no scan twin, and FAx1 is too weak behind the SRAM.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* FAx1_ASAP7*

# FLOORPLAN
# Outline from the synthesized area until RTL freeze: 52% of cells and macros, width 1.4 times height.
export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 0.7143
export CORE_MARGIN       = 1.08

export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/taps.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)/fixed_registers.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.55
export SKIP_REPORT_METRICS    = 1
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/release_channels.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_report.tcl
