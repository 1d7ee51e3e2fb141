# release 1.6: release 1.5's settings (flow/config_wide_sram.mk) on the sources with the capture's clock
# gates and the sample bus's isolation (doc/plan.rst, section Idle power). The sources and the
# constraints come from tools/low_power.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))config_wide_sram.mk

# the isolation cells stand behind the sample bus pins' port buffers, and the capture's two
# clock gates and their enable register beside the clock root (isolation.tcl, cts_pre.tcl)
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post_low_power.tcl
export CAPTURE_GATES_AT_ROOT = 1

# spares, with the plan derived again from this variant's floorplan
export SPARE_PLAN = $(FLOW_SCRIPTS)/spare_plan_low_power.txt
