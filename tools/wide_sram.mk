# release 1.5: release 1.4's sources (the copy that flags-src makes) with the averager on 256x256 SRAMs
# (eco/wide_sram), in a layout of its own in release 1.3's footprint, as the flow variant wide_sram with
# its own build folder. Any target of the flow runs for it as wide-TARGET (wide-synth, wide-place,
# wide-place-report, wide-gds, ...).
WIDE             := wide_sram
WIDE_DIR         := build/$(WIDE)
WIDE_SRC         := $(WIDE_DIR)/src
WIDE_PATCH       := eco/$(WIDE)/$(WIDE).patch
WIDE_MODELS      := eco/$(WIDE)/models
WIDE_SDC         := constraints/$(DESIGN)_$(WIDE).sdc
WIDE_FLOW_CONFIG := flow/config_$(WIDE).mk
WIDE_CONFIG      := signoff/$(DESIGN)_$(WIDE).toml
WIDE_RESULTS     := $(abspath $(WIDE_DIR)/flow)/orfs/results/asap7/$(DESIGN)/$(WIDE)
WIDE_FINAL_DEF   := $(WIDE_DIR)/final/$(DESIGN).def
WIDE_CHAINS      := $(abspath $(WIDE_DIR)/flow)/scan_chains.txt
WIDE_MACRO_LIBS  := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeregfile_64x64.lib
WIDE_MACRO_LEFS  := $(LEF_DIR)/fakeram7_256x256.lef $(LEF_DIR)/fakeregfile_64x64.lef
WIDE_VARS = SYNTH_DIR=$(WIDE_DIR)/synth FLOW_DIR=$(WIDE_DIR)/flow PLACE_DIR=$(WIDE_DIR)/place \
  FINAL_DIR=$(WIDE_DIR)/final FINAL_DEF=$(WIDE_FINAL_DEF) FLOW_VARIANT=$(WIDE) SDC_FUNC=$(WIDE_SDC) \
  DESIGN_CONFIG_FILE=$(WIDE_FLOW_CONFIG) CHAINS=$(WIDE_CHAINS) \
  MACRO_LIBS="$(WIDE_MACRO_LIBS)" MACRO_LEFS="$(WIDE_MACRO_LEFS)" \
  EXTRA_INPUTS_3_3_place_gp="flow/global_place_post_spares.tcl flow/spares.tcl $(WIDE_SPARE_PLAN)"
WIDE_SPARE_PLAN  := flow/spare_plan_$(WIDE).txt
WIDE_MAKE = $(MAKE) --no-print-directory $(WIDE_VARS) RTL_FILES="$$(ls $(WIDE_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

# the copy is rewritten only where its content changes
.PHONY: wide-src
wide-src: flags-src
	rm -rf $(WIDE_DIR)/src.new && mkdir -p $(WIDE_DIR) && cp -r $(FLAGS_SRC) $(WIDE_DIR)/src.new
	patch -s -p1 --no-backup-if-mismatch -d $(WIDE_DIR)/src.new < $(WIDE_PATCH)
	mkdir -p $(WIDE_SRC) && rsync -rc --delete $(WIDE_DIR)/src.new/ $(WIDE_SRC)/ && rm -rf $(WIDE_DIR)/src.new

wide-%: wide-src
	$(WIDE_MAKE) $*

# the macros' behavioural models for simulations of the derivative's RTL and netlists
WIDE_SIM_MODELS = $(abspath rtl/models/fakeregfile_64x64.sv $(WIDE_MODELS)/fakeram7_256x256.sv)

# the spare plan made again from the derivative's floorplan rows and the released layouts' clock trunks,
# against the committed one
WIDE_FLOORPLAN_DEF := $(WIDE_DIR)/floorplan.def
WIDE_TRUNK_DEFS := $(ECO_FINAL_DEF) $(GRADE_FINAL_DEF) $(SPARES_FINAL_DEF)
.PHONY: wide-floorplan-def wide-spare-plan wide-spare-plan-check
wide-floorplan-def:
	$(WIDE_MAKE) floorplan
	FLOW_DB=$(WIDE_RESULTS)/2_floorplan.odb FLOW_OUT=$(abspath $(WIDE_FLOORPLAN_DEF)) \
	  $(LAYPNR) -exit -no_splash flow/write_def.tcl > $(WIDE_DIR)/floorplan_def.log 2>&1

wide-spare-plan: wide-floorplan-def
	$(PYTHON) scripts/spare_plan.py --unrouted --def $(WIDE_FLOORPLAN_DEF) \
	  $(addprefix --trunk-def ,$(WIDE_TRUNK_DEFS)) --out $(WIDE_SPARE_PLAN)

wide-spare-plan-check: wide-floorplan-def
	$(PYTHON) scripts/spare_plan.py --unrouted --def $(WIDE_FLOORPLAN_DEF) \
	  $(addprefix --trunk-def ,$(WIDE_TRUNK_DEFS)) --out $(WIDE_SPARE_PLAN) --check

# the spare checks on the derivative's routed layout
WIDE_DONT_TOUCH := $(WIDE_DIR)/final/spare_dont_touch.txt
.PHONY: wide-spare-check
wide-spare-check:
	FLOW_DB=$(WIDE_RESULTS)/6_final.odb FLOW_OUT=$(abspath $(WIDE_DONT_TOUCH)) \
	  $(LAYPNR) -exit -no_splash flow/spare_report.tcl > $(WIDE_DIR)/final/spare_report.log 2>&1 \
	  || { tail -20 $(WIDE_DIR)/final/spare_report.log; exit 1; }
	$(PYTHON) scripts/check_spares.py --def $(WIDE_FINAL_DEF) --netlist $(WIDE_RESULTS)/6_final.v \
	  --plan $(WIDE_SPARE_PLAN) --chains $(WIDE_CHAINS) --dont-touch $(WIDE_DONT_TOUCH)

# the project's own checks on the derivative's layout, as on release 1.3's
.PHONY: wide-own-checks
wide-own-checks: wide-src
	$(WIDE_MAKE) floorplan-check FLOORPLAN_FLAGS="--config $(WIDE_FLOW_CONFIG)"
	$(WIDE_MAKE) clock-report CLOCK_TAG=_$(WIDE)
	$(WIDE_MAKE) clock-report CLOCK_SPEF=$(abspath build/signoff/$(DESIGN)_$(WIDE)/parasitics/SS.spef) CLOCK_TAG=_signoff_$(WIDE)
	$(WIDE_MAKE) vt-share
	$(WIDE_MAKE) scan-shift-sim NETLIST=$(WIDE_RESULTS)/6_final.v SCAN_SHIFT_DIR=build/scan_shift/final-$(WIDE) \
	  SCAN_SHIFT_MODELS="$(WIDE_SIM_MODELS)"
	$(MAKE) --no-print-directory four-state-sim \
	  FOUR_STATE_RTL="$$(ls $(abspath $(WIDE_SRC))/rtl/*.sv | sort | tr '\n' ' ') $(WIDE_SIM_MODELS)"
	$(MAKE) --no-print-directory clock-mux-sim
	$(MAKE) --no-print-directory wide-spare-plan-check wide-spare-check

# The routed database that a metal-only ECO of release 1.5 starts from, with its netlist, constraints,
# parasitics, the plan and the spares' dont_touch report, and a trial of the ECO stage on it with an
# edit that leaves the function unchanged
WIDE_ECO_START := $(WIDE_DIR)/eco_start
.PHONY: wide-eco-start wide-spare-eco-test
wide-eco-start: wide-spare-check
	rm -rf $(WIDE_ECO_START) && mkdir -p $(WIDE_ECO_START)
	cp $(WIDE_RESULTS)/6_final.odb $(WIDE_RESULTS)/6_final.v $(WIDE_RESULTS)/6_final.spef \
	  $(WIDE_RESULTS)/6_1_fill.sdc $(WIDE_FINAL_DEF) $(WIDE_DIR)/final/$(DESIGN).gds \
	  $(WIDE_SPARE_PLAN) $(WIDE_DONT_TOUCH) $(WIDE_CHAINS) $(WIDE_ECO_START)/
	( cd $(WIDE_ECO_START) && sha256sum * > SHA256SUMS )
	@echo "wide-eco-start: $(WIDE_ECO_START) holds $$(ls $(WIDE_ECO_START) | wc -l) files"

wide-spare-eco-test: wide-src wide-eco-start
	$(WIDE_MAKE) spare-eco-run SPARES_ECO_START=$(WIDE_ECO_START) SPARE_ECO_EDITS=tests/spare_eco/edits_wide_sram.tcl

# CI: the cases, the lock, design and bench checks, and the flow through global placement
.PHONY: wide-cases-check wide-function
wide-cases-check: wide-src
	$(PYTHON) -m model.gen_cases --check --release 1.5 --dir $(WIDE_SRC)/tests/cases

wide-function: wide-src
	signoff run $(WIDE_CONFIG) --only lock,design,bench --out build/signoff/function_$(WIDE)

# power of release 1.5's routed layout, on the workload and idle after training, as power-6 on release 1.4's
.PHONY: wide-power
wide-power:
	$(MAKE) --no-print-directory power-report POWER_LAYOUT=$(WIDE_RESULTS) POWER_DIR=build/power-$(WIDE) \
	  POWER_MACROS="fakeram7_256x256 fakeregfile_64x64" \
	  POWER_SIM_MODELS="rtl/models/fakeregfile_64x64.sv $(WIDE_MODELS)/fakeram7_256x256.sv" \
	  POWER_LIMITS=$(abspath signoff/$(DESIGN)_$(WIDE).limits.toml) POWER_SDC=$(abspath $(WIDE_SDC))

# the rate-switch sweep's flags check against a design with that fault: eco/wide_sram/faults/flags_apart.diff
# writes the clamp flags at every finish, aborted or not, while the preset word keeps the abort's rule;
# the target passes only where the simulator ran the sweep and the bench failed it on the flags
WIDE_SWEEP_FAULT := eco/$(WIDE)/faults/flags_apart.diff
WIDE_SWEEP_DIR   := $(WIDE_DIR)/sweep_fault
.PHONY: wide-sweep-fault
wide-sweep-fault: wide-src
	rm -rf $(WIDE_SWEEP_DIR) && mkdir -p $(WIDE_SWEEP_DIR) && cp -r $(WIDE_SRC) $(WIDE_SWEEP_DIR)/src
	patch -s -p1 --no-backup-if-mismatch -d $(WIDE_SWEEP_DIR)/src < $(WIDE_SWEEP_FAULT)
	cd $(WIDE_SWEEP_DIR) && poppy sim $$(ls src/rtl/*.sv | sort) $(WIDE_SIM_MODELS) src/tb/gabbro_cle_tb.sv \
	  $(POPPY_CELL_OPTIONS) --top gabbro_cle_tb --seed 1 +test=abort_end +cases=src/tests/cases/ \
	  > sim.log 2>&1; echo "simulator exit $$?" >> sim.log
	@if grep -q "^BENCH FAIL abort_end: clamp flags" $(WIDE_SWEEP_DIR)/sim.log && \
	    ! grep -q "^BENCH PASS" $(WIDE_SWEEP_DIR)/sim.log; then \
	  grep "^BENCH FAIL" $(WIDE_SWEEP_DIR)/sim.log; \
	  echo "wide-sweep-fault: PASS (the bench fails the rate-switch sweep on the fault)"; \
	else tail -n 20 $(WIDE_SWEEP_DIR)/sim.log; echo "wide-sweep-fault: FAIL (the fault was not caught, or the simulation did not run)"; exit 1; fi
