export DESIGN_NAME     = gabbro_cle
export DESIGN_NICKNAME = gabbro_cle
export PLATFORM        = asap7

FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT      := $(abspath $(FLOW_SCRIPTS)/..)

# the synthesized netlist and the constraints (mode func_hi unless CLE_MODE says otherwise)
export SYNTH_NETLIST_FILES ?= $(PROJECT)/build/synth/$(DESIGN_NAME).synth.v
export SDC_FILE            ?= $(PROJECT)/constraints/$(DESIGN_NAME).sdc

# cells: RVT first (flops, taps, fill), LVT and SLVT for repair
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# outline: a 3:2 rectangle with its bottom-right corner (0.4 W by 0.45 H) cut out;
# widths are whole sites (0.054 um) and heights whole rows (0.27 um)
DIE_WIDTH   ?= 310.23
DIE_HEIGHT  ?= 206.82
CORE_MARGIN ?= 1.08
NOTCH_X := $(shell awk 'BEGIN { printf "%.3f", int(0.6 * $(DIE_WIDTH) / 0.054 + 0.5) * 0.054 }')
NOTCH_Y := $(shell awk 'BEGIN { printf "%.3f", int(0.45 * $(DIE_HEIGHT) / 0.27 + 0.5) * 0.27 }')
export DIE_AREA  := $(shell awk 'BEGIN { w = $(DIE_WIDTH); h = $(DIE_HEIGHT); x = $(NOTCH_X); y = $(NOTCH_Y); \
  printf "0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f", x, x, y, w, y, w, h, h }')
export CORE_AREA := $(shell awk 'BEGIN { w = $(DIE_WIDTH); h = $(DIE_HEIGHT); x = $(NOTCH_X); y = $(NOTCH_Y); m = $(CORE_MARGIN); \
  printf "%.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f", m, m, x - m, m, x - m, y + m, w - m, y + m, w - m, h - m, m, h - m }')

# floorplan
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TAP_DISTANCE        = 25

# averager SRAM row: facing pairs with a channel between them, backs 2 um apart
export SRAM_CHANNEL  = 12.0
export SRAM_BACK_GAP = 2.0

# scan
export SCAN_CHAINS           = 16
export SCAN_CLOCKS           = clk_core clk_ring
export SCAN_ASYNC_INPUTS     = rst_n ring_rst_n train_rate_hi
export SCAN_CHAIN_FILE      ?= $(RESULTS_DIR)/scan_chains.txt
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl

# placement; repair before the clock tree sizes cells but leaves their Vt
export PLACE_DENSITY       = 0.60
export SKIP_VT_SWAP        = 1
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export SKIP_REPORT_METRICS = 1

# clock tree: one tree from the test mux, SRAM clocks hung on it afterwards (cts_pre.tcl, cts_post.tcl),
# and the repair after it in every mode, from the project's SDC
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export CLE_SDC               := $(SDC_FILE)
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_inverters -max_skew 40 \
                                -buf_list "$(foreach size,24 16f 12f 8 6f 4f 2,BUFx$(size)_ASAP7_75t_SL)"
export MIN_CLK_ROUTING_LAYER  = M5
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 15
# hold repair may use the delay cells (HB*xp67), which the platform bars elsewhere
export HOLD_DELAY_CELLS      ?= 1
# SRAM clock pins hang this many levels above their nearest leaf (cts_post.tcl); two levels took
# hold buffers off the SRAM inputs but put as many on other paths
export SRAM_CLOCK_TAP_LEVELS ?= 1
# 0 keeps the tree builder's trunk through the left arm; 1 runs it up the notch's left face
# (cts_post.tcl), which cost 36 ps of insertion on the same placement
export CTS_TRUNK_ON_NOTCH    ?= 0

# global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl
