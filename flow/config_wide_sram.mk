# release 1.5: the base grade's settings (flow/config.mk) on the averager's 256x256 SRAMs, in release
# 1.3's footprint, with spare cells. The sources and the constraints come from tools/wide_sram.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# three facing pairs; each channel holds two slices and faces 1,046 pins (doc/plan.rst)
export SRAM_CHANNEL = 24.0
# the ring pins stand where release 1.3 has them
export RING_PINS_RIGHT = 24.51

# electrical repair of the scan enable's nets, which every mode holds constant (grt_post.tcl): without
# it, branches of the scan enable in the channels came out up to 12% over the 320 ps slew limit
export REPAIR_SCAN_ENABLE = 1

# spares join after the scan chains are stitched, so that no chain takes one
export SPARE_PLAN            = $(FLOW_SCRIPTS)/spare_plan_wide_sram.txt
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post_spares.tcl
