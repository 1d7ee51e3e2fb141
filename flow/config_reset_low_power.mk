# release 1.6.1: release 1.6's settings. The chains' tails are kept off synchronizers' first stages behind
# an inverter too, since the first layout ended a chain on u_rate_sync's first stage, whose D comes from
# the mux's rate_hi through an inverter (as in the 112 Gb/s grade).
include $(dir $(lastword $(MAKEFILE_LIST)))config_low_power.mk

export SCAN_SYNC_PASS_CELLS = BUF HB INV

# the sample bus's port buffers and isolation cells FIRM before the tree (cts_pre_reset_low_power.tcl)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre_reset_low_power.tcl
