CLOCK_MUX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# kit cell models
# poppy reads the kit's own Verilog models in place as libraries (-v), so no
# kit file is copied into the repository. -nospecify turns off their
# zero-limit timing checks, whose notifiers would otherwise drive the zero
# delay RTL to X, for example in the latch of ICGx1_ASAP7_75t_R.
KIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_LIBRARIES := $(addprefix -v $(KIT_CELL_MODELS)/,\
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v)

POPPY_CELL_OPTIONS := $(KIT_CELL_LIBRARIES) -nospecify --timescale 1ps/1fs

# switching simulation
# each seed runs from the unknown state with the RTL synchronizers, again with
# a model that resolves a change near the sampling edge to either value, and
# again from a random start state of the mux
CLOCK_MUX_SEEDS ?= 1 2 3 4
CLOCK_MUX_ITERATIONS ?= 20000
CLOCK_MUX_LISTS ?= files files_metastable
# plusargs added to every run, for example a speed grade's clk_hi and created-phase bound:
# CLOCK_MUX_PLUSARGS="+hi_half_fs=428571 +min_phase_fs=428600"
CLOCK_MUX_PLUSARGS ?=
# the mux's sources (the lists name rtl/), and where the lists are written with them
CLOCK_MUX_RTL ?= $(CLOCK_MUX_ROOT)/rtl
CLOCK_MUX_WORK ?= $(CLOCK_MUX_ROOT)/build/clock_mux
# set to 1 for a mux whose clk_lo chain runs through rst_n: every reset must then give the core edges,
# and the resets after a select change reach past the switch's stop
CLOCK_MUX_RESET_RUNS_LO ?=
CLOCK_MUX_RUN_PLUSARGS = $(CLOCK_MUX_PLUSARGS) $(if $(CLOCK_MUX_RESET_RUNS_LO),+reset_runs_lo=1 +reset_after_change_ns=32)

.PHONY: clock-mux-sim
clock-mux-sim:
	@status=0; mkdir -p $(CLOCK_MUX_WORK); \
	for list in $(sort $(CLOCK_MUX_LISTS) files); do \
	  sed -e 's#^\.\./\.\./rtl/#$(CLOCK_MUX_RTL)/#' -e t -e 's#^#$(CLOCK_MUX_ROOT)/tests/clock_mux/#' \
	    $(CLOCK_MUX_ROOT)/tests/clock_mux/$$list.f > $(CLOCK_MUX_WORK)/$$list.f || status=1; \
	done; \
	for list in $(CLOCK_MUX_LISTS); do \
	  for seed in $(CLOCK_MUX_SEEDS); do \
	    echo "clock mux switching, $$list.f, seed $$seed"; \
	    poppy sim -f $(CLOCK_MUX_WORK)/$$list.f $(POPPY_CELL_OPTIONS) \
	      --top tb --seed $$seed +iterations=$(CLOCK_MUX_ITERATIONS) $(CLOCK_MUX_RUN_PLUSARGS) || status=1; \
	  done; \
	done; \
	for seed in $(CLOCK_MUX_SEEDS); do \
	  echo "clock mux switching, random start state, seed $$seed"; \
	  poppy sim -f $(CLOCK_MUX_WORK)/files.f $(POPPY_CELL_OPTIONS) \
	    --two-state=random:$$seed --two-state-module cle_clock_mux \
	    --top tb --seed $$seed +iterations=$(CLOCK_MUX_ITERATIONS) $(CLOCK_MUX_RUN_PLUSARGS) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock-mux-sim: FAIL"; else echo "clock-mux-sim: PASS"; fi; \
	exit $$status

# four-state reset simulation of the whole block
FOUR_STATE_RTL ?= \
  $(sort $(wildcard $(CLOCK_MUX_ROOT)/rtl/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(CLOCK_MUX_ROOT)/rtl/*.sv))) \
  $(sort $(wildcard $(CLOCK_MUX_ROOT)/rtl/models/*.sv $(CLOCK_MUX_ROOT)/rtl/models/*.v))
FOUR_STATE_SEED ?= 1
# plusargs added to both runs, for example a speed grade's clk_hi: FOUR_STATE_PLUSARGS=+hi_half_fs=428571
FOUR_STATE_PLUSARGS ?=

.PHONY: four-state-sim
four-state-sim:
	@status=0; \
	for rate in 0 1; do \
	  poppy sim $(FOUR_STATE_RTL) -F $(CLOCK_MUX_ROOT)/tests/four_state/files.f $(POPPY_CELL_OPTIONS) \
	    --top tb --seed $(FOUR_STATE_SEED) +rate_hi=$$rate $(FOUR_STATE_PLUSARGS) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "four-state-sim: FAIL"; else echo "four-state-sim: PASS"; fi; \
	exit $$status
