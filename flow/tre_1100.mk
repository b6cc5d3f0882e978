# 1.1 GHZ GRADE
# The release flow's settings, with the changes below
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# Spare gates for metal-only ECOs, fixed after the power grid
export POST_PDN_TCL = $(FLOW_DIR)/tre_1100_grid.tcl
