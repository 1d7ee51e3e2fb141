# release 1.3: release 1.1's sources (the copy that eco-src makes) at the base grade's clocks, in a layout
# of its own with spare cells for metal-only ECOs, as the flow variant spares with its own build folder.
# Any target of the flow runs for it as spares-TARGET (spares-place, spares-place-report, spares-gds, ...).
SPARES             := spares
SPARES_DIR         := build/spares
SPARES_FLOW_CONFIG := flow/config_$(SPARES).mk
SPARES_CONFIG      := signoff/$(DESIGN)_$(SPARES).toml
SPARES_PLAN        := flow/spare_plan.txt
SPARES_RESULTS     := $(abspath $(SPARES_DIR)/flow)/orfs/results/asap7/$(DESIGN)/$(SPARES)
SPARES_FINAL_DEF   := $(SPARES_DIR)/final/$(DESIGN).def
SPARES_CHAINS      := $(abspath $(SPARES_DIR)/flow)/scan_chains.txt
# the sources, their make target, the netlist's folder and the sign-off's folder, which release 1.4.2 sets
SPARES_SRC         := $(ECO_SRC)
SPARES_SRC_TARGET  := eco-src
SPARES_SYNTH_DIR   := $(ECO_SYNTH_DIR)
SPARES_SIGNOFF_OUT := build/signoff/$(DESIGN)_$(SPARES)
SPARES_RESET_RUNS_LO :=
SPARES_POWER_DIR   := build/power-$(SPARES)
SPARES_VARS = SYNTH_DIR=$(SPARES_SYNTH_DIR) FLOW_DIR=$(SPARES_DIR)/flow PLACE_DIR=$(SPARES_DIR)/place \
  FINAL_DIR=$(SPARES_DIR)/final FINAL_DEF=$(SPARES_FINAL_DEF) FLOW_VARIANT=$(SPARES) \
  DESIGN_CONFIG_FILE=$(SPARES_FLOW_CONFIG) CHAINS=$(SPARES_CHAINS) \
  EXTRA_INPUTS_3_3_place_gp="flow/global_place_post_spares.tcl flow/spares.tcl $(SPARES_PLAN)"
SPARES_MAKE = $(MAKE) --no-print-directory $(SPARES_VARS) RTL_FILES="$$(ls $(SPARES_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

spares-%: $(SPARES_SRC_TARGET)
	$(SPARES_MAKE) $*

# the plan made again from release 1.1's routed DEF (its rows) and the clock trunks of releases 1.1 and 1.2,
# against the committed one
.PHONY: spare-plan spare-plan-check
spare-plan:
	$(PYTHON) scripts/spare_plan.py --def $(ECO_FINAL_DEF) --trunk-def $(GRADE_FINAL_DEF) --out $(SPARES_PLAN)

spare-plan-check:
	$(PYTHON) scripts/spare_plan.py --def $(ECO_FINAL_DEF) --trunk-def $(GRADE_FINAL_DEF) --out $(SPARES_PLAN) --check

# dont_touch of every spare, tie cell and tie net, read from the routed database
SPARES_DONT_TOUCH := $(SPARES_DIR)/final/spare_dont_touch.txt
.PHONY: spare-report spare-check spare-check-placed spare-check-faults
spare-report:
	mkdir -p $(SPARES_DIR)/final
	FLOW_DB=$(SPARES_RESULTS)/6_final.odb FLOW_OUT=$(abspath $(SPARES_DONT_TOUCH)) \
	  $(LAYPNR) -exit -no_splash flow/spare_report.tcl > $(SPARES_DIR)/final/spare_report.log 2>&1 \
	  || { tail -20 $(SPARES_DIR)/final/spare_report.log; exit 1; }

spare-check: spare-report
	$(PYTHON) scripts/check_spares.py --def $(SPARES_FINAL_DEF) --netlist $(SPARES_RESULTS)/6_final.v \
	  --plan $(SPARES_PLAN) --chains $(SPARES_CHAINS) --dont-touch $(SPARES_DONT_TOUCH)

spare-check-placed:
	$(PYTHON) scripts/check_spares.py --placed --def $(SPARES_DIR)/place/$(DESIGN).placed.def \
	  --plan $(SPARES_PLAN) --chains $(SPARES_CHAINS)

# the check must fail on each bad copy: a cluster removed, a spare input left floating, and more
spare-check-faults: spare-report
	$(PYTHON) scripts/spare_faults.py --def $(SPARES_FINAL_DEF) --netlist $(SPARES_RESULTS)/6_final.v \
	  --plan $(SPARES_PLAN) --chains $(SPARES_CHAINS) --dont-touch $(SPARES_DONT_TOUCH) --out $(SPARES_DIR)/faults --check

# the project's own checks on release 1.3's layout, as on release 1.1's, and the spare checks
.PHONY: spares-own-checks
spares-own-checks: $(SPARES_SRC_TARGET)
	$(SPARES_MAKE) floorplan-check FLOORPLAN_FLAGS="--macros-as $(ECO_FINAL_DEF)"
	$(SPARES_MAKE) clock-report CLOCK_TAG=_$(SPARES)
	$(SPARES_MAKE) clock-report CLOCK_SPEF=$(abspath $(SPARES_SIGNOFF_OUT)/parasitics/SS.spef) CLOCK_TAG=_signoff_$(SPARES)
	$(SPARES_MAKE) vt-share
	$(SPARES_MAKE) scan-shift-sim NETLIST=$(SPARES_RESULTS)/6_final.v SCAN_SHIFT_DIR=build/scan_shift/final-$(SPARES)
	$(MAKE) --no-print-directory four-state-sim \
	  FOUR_STATE_RTL="$$(ls $(abspath $(SPARES_SRC))/rtl/*.sv $(abspath rtl/models)/* | sort | tr '\n' ' ')"
	$(MAKE) --no-print-directory clock-mux-sim CLOCK_MUX_RTL=$(abspath $(SPARES_SRC))/rtl \
	  CLOCK_MUX_WORK=$(abspath $(SPARES_DIR))/clock_mux CLOCK_MUX_RESET_RUNS_LO=$(SPARES_RESET_RUNS_LO)
	$(MAKE) --no-print-directory spare-plan-check spare-check spare-check-faults

# The routed database that a metal-only ECO starts from, with its netlist, constraints, parasitics,
# the plan and the spares' dont_touch report
SPARES_ECO_START := $(SPARES_DIR)/eco_start
.PHONY: spares-eco-start
spares-eco-start: spare-report
	rm -rf $(SPARES_ECO_START) && mkdir -p $(SPARES_ECO_START)
	cp $(SPARES_RESULTS)/6_final.odb $(SPARES_RESULTS)/6_final.v $(SPARES_RESULTS)/6_final.spef \
	  $(SPARES_RESULTS)/6_1_fill.sdc $(SPARES_FINAL_DEF) $(SPARES_DIR)/final/$(DESIGN).gds \
	  $(SPARES_PLAN) $(SPARES_DONT_TOUCH) $(SPARES_CHAINS) $(SPARES_ECO_START)/
	( cd $(SPARES_ECO_START) && sha256sum * > SHA256SUMS )
	@echo "spares-eco-start: $(SPARES_ECO_START) holds $$(ls $(SPARES_ECO_START) | wc -l) files"

# power of release 1.3's routed layout, on the workload and idle after training, as power-3 on release 1.1's
.PHONY: spares-power
spares-power:
	$(MAKE) --no-print-directory power-report POWER_LAYOUT=$(SPARES_RESULTS) POWER_DIR=$(SPARES_POWER_DIR)

# CI: the configuration on the patched copy (lock, design, bench), and the flow through placement with
# the spare check and the early sign-off on the placed DEF
.PHONY: spares-function spares-early
spares-function: eco-src
	signoff run $(SPARES_CONFIG) --only lock,design,bench --out build/signoff/function_$(SPARES)

spares-early: eco-src
	$(SPARES_MAKE) ci-place placed-def
	$(MAKE) --no-print-directory spare-check-placed
	signoff run $(SPARES_CONFIG) --early $(SPARES_DIR)/place/$(DESIGN).placed.def --out build/signoff/early_$(SPARES)

# A metal-only ECO stage on the saved database, tried on a harmless edit (tests/spare_eco/edits.tcl):
# the flow variant spares_eco takes 6_final.odb from spares-eco-start, moves the spare pins, routes the
# touched nets again and fails if any cell was added, removed, resized or moved.
SPARE_ECO_EDITS ?= tests/spare_eco/edits.tcl
.PHONY: spare-eco-test spare-eco-run
spare-eco-test: eco-src spares-eco-start
	$(SPARES_MAKE) spare-eco-run

spare-eco-run:
	rm -rf $(RESULTS)_eco && mkdir -p $(RESULTS)_eco
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT)_eco ECO_START=$(abspath $(SPARES_ECO_START))/6_final.odb \
	  ECO_EDITS=$(abspath $(SPARE_ECO_EDITS)) run RUN_SCRIPT=$(abspath flow/spare_eco.tcl) RUN_LOG_NAME_STEM=7_spare_eco \
	  > $(FLOW_DIR)/spare_eco.log 2>&1 || { tail -20 $(FLOW_DIR)/spare_eco.log; exit 1; }
	grep -E '^spare eco:|Number of violations|DRT-9916' $(FLOW_DIR)/spare_eco.log
	test -f $(RESULTS)_eco/6_1_fill.odb
