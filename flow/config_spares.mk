# release 1.3: the base grade's settings (flow/config.mk) with spare cells for metal-only ECOs.
# The sources (release 1.1's) and the constraints (the base grade's) come from tools/spares.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# spares join after the scan chains are stitched, so that no chain takes one
export SPARE_PLAN            = $(FLOW_SCRIPTS)/spare_plan.txt
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post_spares.tcl
