# release 1.4.1: release 1.3's settings on release 1.4's sources with the reset mends. Its first layout
# left 72 scan enable pins over the slew limit, as release 1.5's did, so the same repair runs with scan_en
# free in every mode after global routing (grt_post.tcl).
include $(dir $(lastword $(MAKEFILE_LIST)))config_spares.mk

export REPAIR_SCAN_ENABLE = 1

# the trunk's first branch point inside the spare plan's keepout (cts_post_reset_spares.tcl)
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post_reset_spares.tcl
