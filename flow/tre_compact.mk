# COMPACT DERIVATIVE
# Release 2.1's function at 1.0 GHz in release 1.0's width and a shorter outline, laid out
# from synthesis with the release flow's scripts and the settings below (plan, section
# Compact derivative)
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# 486 rows of 0.27 um with release 1.0's margins: die 209.034 by 133.380 um (27,881.0 um2)
export DIE_AREA  = 0 0 209.034 133.380
export CORE_AREA = 1.512 1.080 207.522 132.300

# Header strips at their least height, so that the spine keeps all the rest
export TRE_SPINE_TARGET = 39.0
export TRE_STRIP_LEAST  = 4.0

# The spine's edge strips, under the macro rows, keep their 6 um but may fill to 40%, not
# 35%. In a spine of 39 um the two strips hold a third of its rows, and at 35% they pushed
# the mouth logic and the migration buffer into the middle, where the first global route
# (at 35%) left 13 horizontal edges over by one track west of the centre.
export TRE_SPINE_EDGE_DENSITY = 40

# Spare gates and flops for metal-only ECOs, fixed after the power grid, as in the grade
export POST_PDN_TCL = $(FLOW_DIR)/tre_1100_grid.tcl

# PLACEMENT
# The placer swells cells from 0.70 of the derated capacity, a little before the grade's
# 0.72, to spread the spine, where the map, the lookup front end and the migration engine
# meet the key broadcast and the update port's wires cross the mouth of bank 3. Global
# routes with any setting near these left from none to twelve edges over the derated
# capacity by one track each (runs record, Compact derivative, section Release 3.1), so the
# zero rests on these two values.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.70

# GLOBAL ROUTE
# Estimates from the extraction rules and the constraints read again before each repair,
# as in the grade
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/tre_1100_grt.tcl
export TRE_REREAD_SDC       = 1
