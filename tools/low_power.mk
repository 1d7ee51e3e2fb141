# release 1.6: release 1.5's sources (the copy that wide-src makes) with the idle-power measures
# (eco/low_power), in a layout of its own in release 1.3's footprint, as the flow variant low_power with
# its own build folder. Any target of the flow runs for it as lp-TARGET (lp-synth, lp-place,
# lp-place-report, lp-gds, ...).
LP             := low_power
LP_DIR         := build/$(LP)
LP_SRC         := $(LP_DIR)/src
LP_PATCH       := eco/$(LP)/$(LP).patch
# patches applied after LP_PATCH, in order, and the sign-off's folder, which release 1.6.2 sets
LP_MEND_PATCH  :=
LP_SIGNOFF_OUT := build/signoff/$(DESIGN)_$(LP)
LP_FUNCTION_OUT := build/signoff/function_$(LP)
LP_RESET_RUNS_LO :=
LP_SDC         := $(WIDE_SDC)
LP_FLOW_CONFIG := flow/config_$(LP).mk
LP_CONFIG      := signoff/$(DESIGN)_$(LP).toml
LP_RESULTS     := $(abspath $(LP_DIR)/flow)/orfs/results/asap7/$(DESIGN)/$(LP)
LP_FINAL_DEF   := $(LP_DIR)/final/$(DESIGN).def
LP_CHAINS      := $(abspath $(LP_DIR)/flow)/scan_chains.txt
LP_SPARE_PLAN  := flow/spare_plan_$(LP).txt
LP_VARS = SYNTH_DIR=$(LP_DIR)/synth FLOW_DIR=$(LP_DIR)/flow PLACE_DIR=$(LP_DIR)/place \
  FINAL_DIR=$(LP_DIR)/final FINAL_DEF=$(LP_FINAL_DEF) FLOW_VARIANT=$(LP) SDC_FUNC=$(LP_SDC) \
  DESIGN_CONFIG_FILE=$(LP_FLOW_CONFIG) CHAINS=$(LP_CHAINS) \
  MACRO_LIBS="$(WIDE_MACRO_LIBS)" MACRO_LEFS="$(WIDE_MACRO_LEFS)" \
  EXTRA_INPUTS_3_3_place_gp="flow/global_place_post_low_power.tcl flow/isolation.tcl flow/global_place_post_spares.tcl flow/spares.tcl $(LP_SPARE_PLAN)"
LP_MAKE = $(MAKE) --no-print-directory $(LP_VARS) RTL_FILES="$$(ls $(LP_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

# the copy is rewritten only where its content changes
.PHONY: lp-src
lp-src: wide-src
	rm -rf $(LP_DIR)/src.new && mkdir -p $(LP_DIR) && cp -r $(WIDE_SRC) $(LP_DIR)/src.new
	patch -s -p1 --no-backup-if-mismatch -d $(LP_DIR)/src.new < $(LP_PATCH)
	$(foreach patch,$(LP_MEND_PATCH),patch -s -p1 --no-backup-if-mismatch -d $(LP_DIR)/src.new < $(patch) &&) true
	mkdir -p $(LP_SRC) && rsync -rc --delete $(LP_DIR)/src.new/ $(LP_SRC)/ && rm -rf $(LP_DIR)/src.new

lp-%: lp-src
	$(LP_MAKE) $*

# the macros' behavioural models for simulations of the release's RTL and netlists
LP_SIM_MODELS = $(WIDE_SIM_MODELS)

# the spare plan made again from the release's floorplan rows and the released layouts' clock trunks,
# against the committed one
LP_FLOORPLAN_DEF := $(LP_DIR)/floorplan.def
.PHONY: lp-floorplan-def lp-spare-plan lp-spare-plan-check
lp-floorplan-def: lp-src
	$(LP_MAKE) floorplan
	FLOW_DB=$(LP_RESULTS)/2_floorplan.odb FLOW_OUT=$(abspath $(LP_FLOORPLAN_DEF)) \
	  $(LAYPNR) -exit -no_splash flow/write_def.tcl > $(LP_DIR)/floorplan_def.log 2>&1

lp-spare-plan: lp-floorplan-def
	$(PYTHON) scripts/spare_plan.py --unrouted --def $(LP_FLOORPLAN_DEF) \
	  $(addprefix --trunk-def ,$(WIDE_TRUNK_DEFS)) --out $(LP_SPARE_PLAN)

lp-spare-plan-check: lp-floorplan-def
	$(PYTHON) scripts/spare_plan.py --unrouted --def $(LP_FLOORPLAN_DEF) \
	  $(addprefix --trunk-def ,$(WIDE_TRUNK_DEFS)) --out $(LP_SPARE_PLAN) --check

# power of the release's routed layout, on the workload and idle after training, with power-7's method
LP_POWER_DIR ?= build/power-$(LP)
.PHONY: lp-power
lp-power:
	$(MAKE) --no-print-directory power-report POWER_LAYOUT=$(LP_RESULTS) POWER_DIR=$(LP_POWER_DIR) \
	  POWER_MACROS="fakeram7_256x256 fakeregfile_64x64" \
	  POWER_SIM_MODELS="rtl/models/fakeregfile_64x64.sv $(WIDE_MODELS)/fakeram7_256x256.sv" \
	  POWER_LIMITS=$(abspath signoff/$(DESIGN)_$(LP).limits.toml) POWER_SDC=$(abspath $(LP_SDC))

# the spare checks on the release's routed layout
LP_DONT_TOUCH := $(LP_DIR)/final/spare_dont_touch.txt
.PHONY: lp-spare-check
lp-spare-check:
	FLOW_DB=$(LP_RESULTS)/6_final.odb FLOW_OUT=$(abspath $(LP_DONT_TOUCH)) \
	  $(LAYPNR) -exit -no_splash flow/spare_report.tcl > $(LP_DIR)/final/spare_report.log 2>&1 \
	  || { tail -20 $(LP_DIR)/final/spare_report.log; exit 1; }
	$(PYTHON) scripts/check_spares.py --def $(LP_FINAL_DEF) --netlist $(LP_RESULTS)/6_final.v \
	  --plan $(LP_SPARE_PLAN) --chains $(LP_CHAINS) --dont-touch $(LP_DONT_TOUCH)

# every sample bus pin with one load, its isolation cell, at the pin (ISOLATION_LAYOUT: another layout's
# results folder)
ISOLATION_LAYOUT ?= $(LP_RESULTS)
.PHONY: lp-isolation-check
lp-isolation-check:
	ISOLATION_DB=$(ISOLATION_LAYOUT)/6_final.odb ISOLATION_MAX_UM=5 \
	  $(LAYPNR) -exit -no_splash flow/isolation_check.tcl > $(LP_DIR)/isolation_check.log 2>&1; status=$$?; \
	grep '^isolation check' $(LP_DIR)/isolation_check.log; \
	if [ $$status -ne 0 ] || ! grep -q '^isolation check: PASS' $(LP_DIR)/isolation_check.log; then exit 1; fi

# the project's own checks on the release's layout, as on release 1.5's, and the isolation check
.PHONY: lp-own-checks
lp-own-checks: lp-src
	$(MAKE) --no-print-directory lp-isolation-check
	$(LP_MAKE) floorplan-check FLOORPLAN_FLAGS="--config $(LP_FLOW_CONFIG)"
	$(LP_MAKE) clock-report CLOCK_TAG=_$(LP)
	$(LP_MAKE) clock-report CLOCK_SPEF=$(abspath $(LP_SIGNOFF_OUT)/parasitics/SS.spef) CLOCK_TAG=_signoff_$(LP)
	$(LP_MAKE) vt-share
	$(LP_MAKE) scan-shift-sim NETLIST=$(LP_RESULTS)/6_final.v SCAN_SHIFT_DIR=build/scan_shift/final-$(LP) \
	  SCAN_SHIFT_MODELS="$(LP_SIM_MODELS)"
	$(MAKE) --no-print-directory four-state-sim \
	  FOUR_STATE_RTL="$$(ls $(abspath $(LP_SRC))/rtl/*.sv | sort | tr '\n' ' ') $(LP_SIM_MODELS)"
	$(MAKE) --no-print-directory clock-mux-sim CLOCK_MUX_RTL=$(abspath $(LP_SRC))/rtl \
	  CLOCK_MUX_WORK=$(abspath $(LP_DIR))/clock_mux CLOCK_MUX_RESET_RUNS_LO=$(LP_RESET_RUNS_LO)
	$(MAKE) --no-print-directory lp-spare-plan-check lp-spare-check

# The routed database that a metal-only ECO of release 1.6 starts from, with its netlist, constraints,
# parasitics, the plan and the spares' dont_touch report, and a trial of the ECO stage on it with an
# edit that leaves the function unchanged
LP_ECO_START := $(LP_DIR)/eco_start
.PHONY: lp-eco-start lp-spare-eco-test
lp-eco-start: lp-spare-check
	rm -rf $(LP_ECO_START) && mkdir -p $(LP_ECO_START)
	cp $(LP_RESULTS)/6_final.odb $(LP_RESULTS)/6_final.v $(LP_RESULTS)/6_final.spef \
	  $(LP_RESULTS)/6_1_fill.sdc $(LP_FINAL_DEF) $(LP_DIR)/final/$(DESIGN).gds \
	  $(LP_SPARE_PLAN) $(LP_DONT_TOUCH) $(LP_CHAINS) $(LP_ECO_START)/
	( cd $(LP_ECO_START) && sha256sum * > SHA256SUMS )
	@echo "lp-eco-start: $(LP_ECO_START) holds $$(ls $(LP_ECO_START) | wc -l) files"

lp-spare-eco-test: lp-src lp-eco-start
	$(LP_MAKE) spare-eco-run SPARES_ECO_START=$(LP_ECO_START) SPARE_ECO_EDITS=tests/spare_eco/edits_low_power.tcl

# CI: the cases, the lock, design and bench checks, and the flow through global placement
.PHONY: lp-cases-check lp-function
lp-cases-check: lp-src
	$(PYTHON) -m model.gen_cases --check --release 1.5 --dir $(LP_SRC)/tests/cases

lp-function: lp-src
	signoff run $(LP_CONFIG) --only lock,design,bench --out $(LP_FUNCTION_OUT)

# the instance classes of a routed layout and the idle power of its power runs by class
# (CLASS_LAYOUT: the layout's results folder, CLASS_POWER: its power runs)
CLASS_LAYOUT ?= $(LP_RESULTS)
CLASS_POWER  ?= $(LP_POWER_DIR)
CLASS_DIR    ?= $(LP_DIR)/idle_breakdown
CLASS_RUNS   := func_hi_idle,func_hi_idle_held,func_lo_idle,func_lo_idle_held,func_hi_workload,func_lo_workload
.PHONY: idle-breakdown
idle-breakdown:
	mkdir -p $(CLASS_DIR)
	CLASS_DB=$(CLASS_LAYOUT)/6_final.odb CLASS_OUT=$(abspath $(CLASS_DIR))/classes.tsv \
	  $(LAYPNR) -exit -no_splash flow/review/idle_classes.tcl > $(CLASS_DIR)/classes.log 2>&1 \
	  || { tail -20 $(CLASS_DIR)/classes.log; exit 1; }
	$(PYTHON) scripts/review/idle_breakdown.py --classes $(CLASS_DIR)/classes.tsv --power-dir $(CLASS_POWER) \
	  --runs $(CLASS_RUNS) --out $(CLASS_DIR)/breakdown.tsv

# clk_core's tree sink by sink on release 1.5's and release 1.6's layouts at the slow corner with the
# sign-off's extraction, in both rate modes, and where their insertion and skew differ
TRACE_DIR          ?= $(LP_DIR)/clock_trace
TRACE_LP_SPEF      ?= $(abspath build/signoff/$(DESIGN)_$(LP)/parasitics/SS.spef)
TRACE_WIDE_RESULTS ?= $(WIDE_RESULTS)
TRACE_WIDE_SPEF    ?= $(abspath build/signoff/$(DESIGN)_$(WIDE)/parasitics/SS.spef)
.PHONY: lp-clock-trace
lp-clock-trace: lp-src
	mkdir -p $(TRACE_DIR)
	for mode in func_hi func_lo; do \
	  $(LP_MAKE) clock-trace TRACE_MODE=$$mode TRACE_SPEF=$(TRACE_LP_SPEF) \
	    TRACE_OUT=$(abspath $(TRACE_DIR))/$(LP)_$$mode.tsv || exit 1; \
	  $(WIDE_MAKE) clock-trace TRACE_MODE=$$mode TRACE_DB=$(TRACE_WIDE_RESULTS)/6_final.odb TRACE_SPEF=$(TRACE_WIDE_SPEF) \
	    TRACE_OUT=$(abspath $(TRACE_DIR))/$(WIDE)_$$mode.tsv || exit 1; \
	  $(PYTHON) scripts/review/clock_trace.py --before $(TRACE_DIR)/$(WIDE)_$$mode.tsv \
	    --after $(TRACE_DIR)/$(LP)_$$mode.tsv > $(TRACE_DIR)/compare_$$mode.txt \
	    || { cat $(TRACE_DIR)/compare_$$mode.txt; exit 1; }; \
	  cat $(TRACE_DIR)/compare_$$mode.txt; \
	done

# leakage at the slow and fast corners of release 1.5's and release 1.6's layouts, from each one's
# power runs (wide-power, lp-power)
LP_POWER_VARS = POWER_MACROS="fakeram7_256x256 fakeregfile_64x64" \
  POWER_LIMITS=$(abspath signoff/$(DESIGN)_$(LP).limits.toml) POWER_SDC=$(abspath $(LP_SDC))
.PHONY: lp-leakage wide-leakage
lp-leakage:
	$(MAKE) --no-print-directory leakage-corners POWER_LAYOUT=$(LP_RESULTS) POWER_DIR=$(LP_POWER_DIR) $(LP_POWER_VARS)

wide-leakage:
	$(MAKE) --no-print-directory leakage-corners POWER_LAYOUT=$(WIDE_RESULTS) POWER_DIR=build/power-$(WIDE) $(LP_POWER_VARS)
