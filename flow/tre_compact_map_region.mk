# TRIAL: MAP REGION (design review, C1)
# The compact derivative's settings, with the map's registers held during global
# placement to an inclusive region of the spine's rows west of the middle, near the bank
# select that reads them. Only make compact-map-trial uses it; no release does.
include $(dir $(lastword $(MAKEFILE_LIST)))tre_compact.mk

export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/map_region.tcl
# x1 y1 x2 y2 in um: the spine's full rows (y 49.68 to 84.24) from x 20 to 110
export TRE_MAP_REGION ?= 20 49.68 110 84.24
