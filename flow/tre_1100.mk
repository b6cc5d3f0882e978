# 1.1 GHZ GRADE
# The release flow's settings, with the changes below
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# Spare gates and flops for metal-only ECOs, fixed after the power grid
export POST_PDN_TCL = $(FLOW_DIR)/tre_1100_grid.tcl

# PLACEMENT
# The grade's global route asks about 4% more of M6 than release 1.0's (164,700 against
# 158,200 tracks), and its last edges over the derated capacity lie in the spine. The
# placer's target for its route estimate is lowered by about as much (0.75), so that it
# spreads the spine's cells further. With the spare flops in the netlist, 0.75 left two
# horizontal edges over in the spine (x 64 and 161 um, one track each), so the target is
# 0.72 (runs record, Speed grade 1.1 GHz, run 5).
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.72

# GLOBAL ROUTE
# Estimates from the extraction rules and the constraints read again before each repair,
# so that the 12 ps hold margin covers the loss from the last repair to sign-off (runs
# record, Hold gap at the fast corner).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/tre_1100_grt.tcl
export TRE_REREAD_SDC       = 1
