SCAN_SHIFT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# netlist with stitched chains and the chain file of the same run
# tools/flow.mk sets NETLIST to the synthesis netlist, which has no chains, so only a
# NETLIST given on the command line replaces the one after global placement.
ifeq ($(origin NETLIST),command line)
SCAN_SHIFT_NETLIST := $(NETLIST)
else
SCAN_SHIFT_NETLIST := build/flow/eqcheck/in/placed.v
endif
CHAINS ?= build/flow/scan_chains.txt
SCAN_SHIFT_DIR ?= build/scan_shift
SCAN_SHIFT_KIT_MODELS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SCAN_SHIFT_THREADS ?= 4

# kit cell models read in place, the macros' behavioural models, and shells for the
# low and super-low threshold cells, which the kit models only in their regular form
SCAN_SHIFT_MODELS ?= $(sort $(wildcard $(SCAN_SHIFT_ROOT)/rtl/models/*.sv))
SCAN_SHIFT_SOURCES := \
  $(SCAN_SHIFT_MODELS) \
  $(SCAN_SHIFT_ROOT)/tests/scan_shift/tb.sv
SCAN_SHIFT_LIBRARIES := \
  $(addprefix -v $(SCAN_SHIFT_KIT_MODELS)/,\
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v \
    asap7sc7p5t_SEQ_RVT_TT_220101.v) \
  -v $(SCAN_SHIFT_DIR)/threshold_cells.v

.PHONY: scan-shift-sim
scan-shift-sim:
	@test -f $(SCAN_SHIFT_NETLIST) || { echo "scan-shift-sim: FAIL, no netlist $(SCAN_SHIFT_NETLIST)"; exit 1; }
	@test -f $(CHAINS) || { echo "scan-shift-sim: FAIL, no chain file $(CHAINS)"; exit 1; }
	@mkdir -p $(SCAN_SHIFT_DIR)
	@python3 $(SCAN_SHIFT_ROOT)/tests/scan_shift/prepare.py $(SCAN_SHIFT_NETLIST) $(CHAINS) \
	  $(SCAN_SHIFT_KIT_MODELS) $(SCAN_SHIFT_DIR) $(SCAN_SHIFT_MODELS)
	@echo "scan shift of $(SCAN_SHIFT_NETLIST) with $(CHAINS)"
	@poppy sim $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_SOURCES) $(SCAN_SHIFT_LIBRARIES) \
	  -I $(SCAN_SHIFT_DIR) -nospecify --timescale 1ps/1fs --threads $(SCAN_SHIFT_THREADS) \
	  --top tb +chains=$(SCAN_SHIFT_DIR)/chains.txt > $(SCAN_SHIFT_DIR)/sim.log 2>&1; status=$$?; \
	grep -E '^scan[ -]shift|rror|atal' $(SCAN_SHIFT_DIR)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^scan-shift-sim: PASS' $(SCAN_SHIFT_DIR)/sim.log; then \
	  echo "scan-shift-sim: FAIL, log in $(SCAN_SHIFT_DIR)/sim.log"; exit 1; fi
