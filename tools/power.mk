# power of the routed layout in each rate mode, on the workload and idle after training (target power-report)
POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# routed layout: the flow's results, or any folder that holds 6_final.odb, 6_final.v and 6_final.spef
POWER_LAYOUT  ?= $(RESULTS)
POWER_DIR     ?= build/power
POWER_THREADS ?= 4
POWER_SEED    ?= 1
POWER_CASE    ?= workload
POWER_KIT     ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
POWER_SDC     ?= $(POWER_ROOT)/constraints/gabbro_cle.sdc
POWER_LAYPNR  ?= $(or $(LAYPNR),laypnr)

# typical corner, as the sign-off's power check; a layout on other macros names them
# (POWER_MACROS, and their behavioural models in POWER_SIM_MODELS)
POWER_MACROS     ?= fakeram_256x128 fakeregfile_64x64
POWER_SIM_MODELS ?= rtl/models/*.sv
POWER_CORNER ?= TT
POWER_LIBS = $(foreach vt,RVT LVT SLVT, \
                $(POWER_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(POWER_CORNER)_nldm_211120.lib.gz \
                $(POWER_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(POWER_CORNER)_nldm_220122.lib.gz \
                $(POWER_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(POWER_CORNER)_nldm_211120.lib.gz \
                $(POWER_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(POWER_CORNER)_nldm_220123.lib \
                $(POWER_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(POWER_CORNER)_nldm_211120.lib.gz) \
              $(addprefix $(POWER_KIT)/lib/NLDM/,$(addsuffix .lib,$(POWER_MACROS)))

# plusargs added to every bench run, for example a speed grade's clk_hi: POWER_PLUSARGS=+period_hi_ns=0.857142
POWER_PLUSARGS ?=

# flat allowance per macro instance, read from [power.macro_mw] of the locked limits
# (a speed grade names its own: POWER_LIMITS=signoff/gabbro_cle_112g.limits.toml)
POWER_LIMITS ?= $(POWER_ROOT)/signoff/gabbro_cle.limits.toml
POWER_MACRO_MW := $(shell sed -n '/^\[power\.macro_mw\]/,/^\[/{s/ //g;/^[A-Za-z0-9_]*=[0-9.]*$$/p}' \
                    $(POWER_LIMITS))

# kit models of the regular cells, and renamed copies of them for the low and super-low thresholds
POWER_MODELS := $(addprefix $(POWER_KIT)/verilog/stdcell/asap7sc7p5t_, \
                  SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v \
                  SEQ_RVT_TT_220101.v)
POWER_VT_MODELS := $(foreach vt,lvt slvt,$(patsubst $(POWER_KIT)/verilog/stdcell/%.v,$(POWER_DIR)/cells/%.$(vt).v,$(POWER_MODELS)))

$(POWER_DIR)/cells/%.lvt.v: $(POWER_KIT)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed 's/^\(module [A-Za-z0-9_]*_ASAP7_75t_\)R\b/\1L/' $< > $@

$(POWER_DIR)/cells/%.slvt.v: $(POWER_KIT)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed 's/^\(module [A-Za-z0-9_]*_ASAP7_75t_\)R\b/\1SL/' $< > $@

# runs: the workload case at each rate, then either every result fetched over the ring (as the
# testbench's workload run does) or an idle window with the ring clock running, the sample bus
# streaming or held
POWER_RUNS := func_hi_workload func_lo_workload func_hi_idle func_lo_idle func_hi_idle_held func_lo_idle_held
POWER_IDLE_NS      ?= 20000
POWER_IDLE_FROM_HI ?= 55000
POWER_IDLE_FROM_LO ?= 105000

POWER_MODE_func_hi_workload  := func_hi
POWER_BENCH_func_hi_workload := +rate_hi=1 +after=fetch
POWER_FROM_func_hi_workload  := 0
POWER_SHUT_func_hi_workload  := 0

POWER_MODE_func_lo_workload  := func_lo
POWER_BENCH_func_lo_workload := +rate_hi=0 +after=fetch
POWER_FROM_func_lo_workload  := 0
POWER_SHUT_func_lo_workload  := 0

POWER_MODE_func_hi_idle  := func_hi
POWER_BENCH_func_hi_idle := +rate_hi=1 +after=idle +idle_from_ns=$(POWER_IDLE_FROM_HI) \
                            +idle_to_ns=$(shell echo $$(($(POWER_IDLE_FROM_HI) + $(POWER_IDLE_NS))))
POWER_FROM_func_hi_idle  := $(POWER_IDLE_FROM_HI)000000
POWER_SHUT_func_hi_idle  := 1

POWER_MODE_func_lo_idle  := func_lo
POWER_BENCH_func_lo_idle := +rate_hi=0 +after=idle +idle_from_ns=$(POWER_IDLE_FROM_LO) \
                            +idle_to_ns=$(shell echo $$(($(POWER_IDLE_FROM_LO) + $(POWER_IDLE_NS))))
POWER_FROM_func_lo_idle  := $(POWER_IDLE_FROM_LO)000000
POWER_SHUT_func_lo_idle  := 1

$(foreach rate,hi lo,$(eval POWER_MODE_func_$(rate)_idle_held  := $(POWER_MODE_func_$(rate)_idle)))
$(foreach rate,hi lo,$(eval POWER_BENCH_func_$(rate)_idle_held := $(POWER_BENCH_func_$(rate)_idle) +idle_bus=held))
$(foreach rate,hi lo,$(eval POWER_FROM_func_$(rate)_idle_held  := $(POWER_FROM_func_$(rate)_idle)))
$(foreach rate,hi lo,$(eval POWER_SHUT_func_$(rate)_idle_held  := 1))

# activity of the routed netlist, in four states from a random start of the flops
# The bench runs at 1 fs, so the start of the window is given in fs.
$(POWER_DIR)/%/activity.saif: $(POWER_LAYOUT)/6_final.v $(POWER_ROOT)/tests/power/power_tb.sv $(POWER_VT_MODELS)
	@mkdir -p $(@D)
	@rm -f $@ $@.tmp
	@echo "power $*: simulating $(POWER_LAYOUT)/6_final.v"
	@cd $(POWER_ROOT) && poppy sim $(abspath $<) $(POWER_SIM_MODELS) tests/power/power_tb.sv \
	  $(addprefix -v ,$(POWER_MODELS) $(abspath $(POWER_VT_MODELS))) \
	  -nospecify --timescale 1ns/1ps -initreg random:$(POWER_SEED) --threads $(POWER_THREADS) \
	  --top power_tb +case=$(POWER_CASE) $(POWER_BENCH_$*) $(POWER_PLUSARGS) \
	  --activity $(abspath $@).tmp --activity-scope power_tb.dut --activity-from $(POWER_FROM_$*) \
	  > $(abspath $(@D))/sim.log 2>&1; status=$$?; \
	grep '^power bench' $(abspath $(@D))/sim.log; \
	if [ $$status -ne 0 ] || grep -q '^power bench: FAIL' $(abspath $(@D))/sim.log || \
	   ! grep -q '^power bench: PASS' $(abspath $(@D))/sim.log; then \
	  echo "power $*: FAIL, simulation log in $(@D)/sim.log"; exit 1; fi
	@mv $@.tmp $@

# power of the routed layout with the flow's parasitics, one session a run
$(POWER_DIR)/%/figures.tsv: $(POWER_DIR)/%/activity.saif $(POWER_ROOT)/flow/power_report.tcl \
                            $(POWER_LAYOUT)/6_final.odb $(POWER_LAYOUT)/6_final.spef
	@rm -f $@
	@window=$$(sed -n 's/^power bench: window from \([0-9.]*\) ns to \([0-9.]*\) ns.*/\1 \2/p' $(@D)/sim.log | \
	  awk 'NF == 2 { print $$2 - $$1 }'); \
	POWER_RUN=$* POWER_OUT=$(abspath $(@D)) POWER_SAIF=$(abspath $<) POWER_SCOPE=power_tb/dut \
	POWER_WINDOW_NS="$$window" POWER_MODE=$(POWER_MODE_$*) POWER_GATES_SHUT=$(POWER_SHUT_$*) \
	POWER_LIBS="$(POWER_LIBS)" POWER_DB=$(abspath $(POWER_LAYOUT))/6_final.odb \
	POWER_SPEF=$(abspath $(POWER_LAYOUT))/6_final.spef POWER_SDC=$(POWER_SDC) \
	POWER_MIN_ANNOTATED=95 POWER_MACRO_MW="$(POWER_MACRO_MW)" \
	  $(POWER_LAYPNR) -threads $(POWER_THREADS) -exit -no_splash $(POWER_ROOT)/flow/power_report.tcl \
	  > $(@D)/power.log 2>&1; status=$$?; \
	grep -E '^power $*:|^Error' $(@D)/power.log; \
	if [ $$status -ne 0 ] || [ ! -s $@ ]; then echo "power $*: FAIL, log in $(@D)/power.log"; exit 1; fi

.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/activity.saif)

.PHONY: power-report
power-report: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/figures.tsv)
	@head -n 1 $< > $(POWER_DIR)/figures.tsv
	@for file in $^; do tail -n +2 $$file; done >> $(POWER_DIR)/figures.tsv
	@echo "power of $(POWER_LAYOUT), typical corner, in mW ($(POWER_DIR)/figures.tsv)"
	@column -t $(POWER_DIR)/figures.tsv

# leakage of the routed layout at the slow and fast corners, from a typical run's activity (the idle run
# with the bus held), one session a corner; the macros' views are typical only
POWER_LEAKAGE_RUN ?= func_hi_idle_held
.PHONY: leakage-corners
leakage-corners:
	@for corner in SS FF; do \
	  mkdir -p $(POWER_DIR)/leakage_$$corner; \
	  window=$$(sed -n 's/^power bench: window from \([0-9.]*\) ns to \([0-9.]*\) ns.*/\1 \2/p' $(POWER_DIR)/$(POWER_LEAKAGE_RUN)/sim.log | \
	    awk 'NF == 2 { print $$2 - $$1 }'); \
	  POWER_RUN=$(POWER_LEAKAGE_RUN)_$$corner POWER_OUT=$(abspath $(POWER_DIR))/leakage_$$corner \
	  POWER_SAIF=$(abspath $(POWER_DIR))/$(POWER_LEAKAGE_RUN)/activity.saif POWER_SCOPE=power_tb/dut \
	  POWER_WINDOW_NS="$$window" POWER_MODE=$(POWER_MODE_$(POWER_LEAKAGE_RUN)) POWER_GATES_SHUT=1 \
	  POWER_LIBS="$$($(MAKE) --no-print-directory -s power-libs POWER_CORNER=$$corner)" \
	  POWER_DB=$(abspath $(POWER_LAYOUT))/6_final.odb POWER_SPEF=$(abspath $(POWER_LAYOUT))/6_final.spef \
	  POWER_SDC=$(POWER_SDC) POWER_MIN_ANNOTATED=95 POWER_MACRO_MW="$(POWER_MACRO_MW)" \
	    $(POWER_LAYPNR) -threads $(POWER_THREADS) -exit -no_splash $(POWER_ROOT)/flow/power_report.tcl \
	    > $(POWER_DIR)/leakage_$$corner/power.log 2>&1 || { tail -5 $(POWER_DIR)/leakage_$$corner/power.log; exit 1; }; \
	  grep '^power ' $(POWER_DIR)/leakage_$$corner/power.log | tail -1; \
	done

.PHONY: power-libs
power-libs:
	@echo $(POWER_LIBS)
