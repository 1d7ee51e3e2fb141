# 112 Gb/s speed grade: release 1.1's sources (the copy that eco-src makes) at the grade's clock, in a
# layout of its own, as the flow variant 112g with its own build folder. Any target of the flow runs for
# the grade as grade-TARGET (grade-synth, grade-place, grade-place-report, grade-gds, grade-clock-report, ...).
GRADE             := 112g
GRADE_DIR         := build/grade_$(GRADE)
GRADE_SDC         := constraints/$(DESIGN)_$(GRADE).sdc
GRADE_FLOW_CONFIG := flow/config_$(GRADE).mk
GRADE_CONFIG      := signoff/$(DESIGN)_$(GRADE).toml
GRADE_RESULTS     := $(abspath $(GRADE_DIR)/flow)/orfs/results/asap7/$(DESIGN)/$(GRADE)
GRADE_FINAL_DEF   := $(GRADE_DIR)/final/$(DESIGN).def
# the sources, their make target and the sign-off's folder, which release 1.2.2 sets
GRADE_SRC         := $(ECO_SRC)
GRADE_SRC_TARGET  := eco-src
GRADE_SIGNOFF_OUT := build/signoff/$(DESIGN)_$(GRADE)
GRADE_RESET_RUNS_LO :=
GRADE_POWER_DIR   := build/power-$(GRADE)
GRADE_VARS = SYNTH_DIR=$(GRADE_DIR)/synth FLOW_DIR=$(GRADE_DIR)/flow PLACE_DIR=$(GRADE_DIR)/place \
  FINAL_DIR=$(GRADE_DIR)/final FINAL_DEF=$(GRADE_FINAL_DEF) FLOW_VARIANT=$(GRADE) SDC_FUNC=$(GRADE_SDC) \
  DESIGN_CONFIG_FILE=$(GRADE_FLOW_CONFIG) CHAINS=$(abspath $(GRADE_DIR)/flow)/scan_chains.txt \
  EXTRA_INPUTS_2_1_floorplan="$(GRADE_EXTRA_INPUTS_2_1_floorplan)" EXTRA_INPUTS_3_3_place_gp="$(GRADE_EXTRA_INPUTS_3_3_place_gp)" \
  EXTRA_INPUTS_4_1_cts="$(GRADE_EXTRA_INPUTS_4_1_cts)" EXTRA_INPUTS_5_1_grt="$(GRADE_EXTRA_INPUTS_5_1_grt)"
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS) RTL_FILES="$$(ls $(GRADE_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

grade-%: $(GRADE_SRC_TARGET)
	$(GRADE_MAKE) $*

# the project's own checks on the grade's layout; the chains, netlists and reports are the grade's
GRADE_CLOCK_PLUSARGS := +hi_half_fs=428571
GRADE_MIN_PHASE_FS   := 428600
GRADE_FAULT_PHASE_FS := 22400000
.PHONY: grade-own-checks grade-clock-mux-fault
grade-own-checks: $(GRADE_SRC_TARGET)
	$(GRADE_MAKE) floorplan-check FLOORPLAN_FLAGS="--macros-as $(ECO_FINAL_DEF)"
	$(GRADE_MAKE) clock-report CLOCK_TAG=_$(GRADE)
	$(GRADE_MAKE) clock-report CLOCK_SPEF=$(abspath $(GRADE_SIGNOFF_OUT)/parasitics/SS.spef) CLOCK_TAG=_signoff_$(GRADE)
	$(GRADE_MAKE) vt-share
	$(GRADE_MAKE) scan-shift-sim NETLIST=$(GRADE_RESULTS)/6_final.v SCAN_SHIFT_DIR=build/scan_shift/final-$(GRADE)
	$(MAKE) --no-print-directory four-state-sim FOUR_STATE_PLUSARGS="$(GRADE_CLOCK_PLUSARGS)" \
	  FOUR_STATE_RTL="$$(ls $(abspath $(GRADE_SRC))/rtl/*.sv $(abspath rtl/models)/* | sort | tr '\n' ' ')"
	$(MAKE) --no-print-directory clock-mux-sim CLOCK_MUX_PLUSARGS="$(GRADE_CLOCK_PLUSARGS) +min_phase_fs=$(GRADE_MIN_PHASE_FS)" \
	  CLOCK_MUX_RTL=$(abspath $(GRADE_SRC))/rtl CLOCK_MUX_WORK=$(abspath $(GRADE_DIR))/clock_mux \
	  CLOCK_MUX_RESET_RUNS_LO=$(GRADE_RESET_RUNS_LO)
	$(MAKE) --no-print-directory grade-clock-mux-fault

# The mux creates no phase shorter than a switch stop (about 22.3 ns), so only a bound above that fails;
# this run must fail on one.
grade-clock-mux-fault:
	@mkdir -p $(GRADE_DIR)
	@if $(MAKE) --no-print-directory clock-mux-sim CLOCK_MUX_LISTS=files CLOCK_MUX_SEEDS=1 CLOCK_MUX_ITERATIONS=2000 \
	    CLOCK_MUX_PLUSARGS="$(GRADE_CLOCK_PLUSARGS) +min_phase_fs=$(GRADE_FAULT_PHASE_FS)" > $(GRADE_DIR)/clock_mux_fault.log 2>&1; then \
	  echo "grade-clock-mux-fault: FAIL, a bound of $(GRADE_FAULT_PHASE_FS) fs passed"; exit 1; fi
	@grep -m1 'created low phase' $(GRADE_DIR)/clock_mux_fault.log || { echo "grade-clock-mux-fault: FAIL, no phase failed the bound"; exit 1; }
	@echo "grade-clock-mux-fault: PASS, the simulation failed on a bound of $(GRADE_FAULT_PHASE_FS) fs"

# power of the grade's routed layout at the grade's clock and macro power, and of release 1.1's at its own
.PHONY: grade-power eco-power
grade-power:
	$(MAKE) --no-print-directory power-report POWER_LAYOUT=$(GRADE_RESULTS) POWER_DIR=$(GRADE_POWER_DIR) \
	  POWER_SDC=$(abspath $(GRADE_SDC)) POWER_LIMITS=$(abspath signoff/$(DESIGN)_$(GRADE).limits.toml) \
	  POWER_PLUSARGS=+period_hi_ns=0.857142

eco-power:
	$(MAKE) --no-print-directory power-report POWER_LAYOUT=$(ECO_RESULTS) POWER_DIR=build/power-1.1

# CI: the grade's configuration on the patched copy (lock, design, bench), and the grade's flow through
# placement with the early sign-off on the placed DEF
.PHONY: grade-function grade-early
grade-function: eco-src
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/function_$(GRADE)

grade-early: eco-src
	$(GRADE_MAKE) ci-place placed-def
	signoff run $(GRADE_CONFIG) --early $(GRADE_DIR)/place/$(DESIGN).placed.def --out build/signoff/early_$(GRADE)
