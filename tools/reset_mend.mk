# Releases 1.6.2, 1.4.2 and 1.2.2: releases 1.6, 1.4 and 1.2 with the reset mends (eco/reset_mend, each
# release's patch and then its settings status patch), each a new layout in its release's flow variant and
# footprint, in build/reset_mend/1.6, 1.4 and 1.2. Every target
# of those variants runs for them as mend-lp-TARGET, mend-flags-TARGET and mend-grade-TARGET (mend-lp-gds,
# mend-flags-own-checks, mend-grade-place, ...).
MEND_DIR := build/reset_mend

# release 1.6.2: release 1.6's sources and the mend, in the flow variant low_power
MEND_LP_DIR    := $(MEND_DIR)/1.6
MEND_LP_CONFIG := signoff/$(DESIGN)_reset_1.6.toml
MEND_LP_ARGS = LP_DIR=$(MEND_LP_DIR) LP_MEND_PATCH="eco/reset_mend/release_1.6.patch eco/reset_mend/status_1.6.patch" LP_CONFIG=$(MEND_LP_CONFIG) \
  LP_SIGNOFF_OUT=build/signoff/$(DESIGN)_reset_1.6 LP_FUNCTION_OUT=build/signoff/function_reset_1.6 \
  LP_RESET_RUNS_LO=1 LP_POWER_DIR=build/power-reset_1.6 LP_FLOW_CONFIG=flow/config_reset_low_power.mk \
  EXTRA_INPUTS_4_1_cts=flow/cts_pre_reset_low_power.tcl
MEND_LP_FINAL_DEF := $(MEND_LP_DIR)/final/$(DESIGN).def

mend-lp-%:
	$(MAKE) --no-print-directory $(MEND_LP_ARGS) lp-$*

# release 1.4.2: release 1.4's sources and the mend, in the flow variant spares with its own netlist
MEND_FLAGS_DIR    := $(MEND_DIR)/1.4
MEND_FLAGS_SRC    := $(MEND_FLAGS_DIR)/src
MEND_FLAGS_CONFIG := signoff/$(DESIGN)_reset_1.4.toml
MEND_FLAGS_ARGS = SPARES_DIR=$(MEND_FLAGS_DIR) SPARES_SRC=$(MEND_FLAGS_SRC) SPARES_SRC_TARGET=mend-flags-src \
  SPARES_SYNTH_DIR=$(MEND_FLAGS_DIR)/synth SPARES_CONFIG=$(MEND_FLAGS_CONFIG) \
  SPARES_SIGNOFF_OUT=build/signoff/$(DESIGN)_reset_1.4 SPARES_RESET_RUNS_LO=1 SPARES_POWER_DIR=build/power-reset_1.4 \
  SPARES_FLOW_CONFIG=flow/config_reset_spares.mk EXTRA_INPUTS_4_1_cts=flow/cts_post_reset_spares.tcl
MEND_FLAGS_FINAL_DEF := $(MEND_FLAGS_DIR)/final/$(DESIGN).def

.PHONY: mend-flags-src
mend-flags-src: flags-src
	rm -rf $(MEND_FLAGS_DIR)/src.new && mkdir -p $(MEND_FLAGS_DIR) && cp -r $(FLAGS_SRC) $(MEND_FLAGS_DIR)/src.new
	patch -s -p1 --no-backup-if-mismatch -d $(MEND_FLAGS_DIR)/src.new < eco/reset_mend/release_1.4.patch
	patch -s -p1 --no-backup-if-mismatch -d $(MEND_FLAGS_DIR)/src.new < eco/reset_mend/status_1.4.patch
	mkdir -p $(MEND_FLAGS_SRC) && rsync -rc --delete $(MEND_FLAGS_DIR)/src.new/ $(MEND_FLAGS_SRC)/ && rm -rf $(MEND_FLAGS_DIR)/src.new

mend-flags-%:
	$(MAKE) --no-print-directory $(MEND_FLAGS_ARGS) spares-$*

# release 1.2.2: release 1.1's sources and the mend, in the flow variant 112g
MEND_GRADE_DIR    := $(MEND_DIR)/1.2
MEND_GRADE_SRC    := $(MEND_GRADE_DIR)/src
MEND_GRADE_CONFIG := signoff/$(DESIGN)_reset_1.2.toml
MEND_GRADE_ARGS = GRADE_DIR=$(MEND_GRADE_DIR) GRADE_SRC=$(MEND_GRADE_SRC) GRADE_SRC_TARGET=mend-grade-src \
  GRADE_CONFIG=$(MEND_GRADE_CONFIG) GRADE_SIGNOFF_OUT=build/signoff/$(DESIGN)_reset_1.2 GRADE_RESET_RUNS_LO=1 \
  GRADE_POWER_DIR=build/power-reset_1.2
MEND_GRADE_FINAL_DEF := $(MEND_GRADE_DIR)/final/$(DESIGN).def

.PHONY: mend-grade-src
mend-grade-src: eco-src
	rm -rf $(MEND_GRADE_DIR)/src.new && mkdir -p $(MEND_GRADE_DIR) && cp -r $(ECO_SRC) $(MEND_GRADE_DIR)/src.new
	patch -s -p1 --no-backup-if-mismatch -d $(MEND_GRADE_DIR)/src.new < eco/reset_mend/release_1.1.patch
	patch -s -p1 --no-backup-if-mismatch -d $(MEND_GRADE_DIR)/src.new < eco/reset_mend/status_1.1.patch
	mkdir -p $(MEND_GRADE_SRC) && rsync -rc --delete $(MEND_GRADE_DIR)/src.new/ $(MEND_GRADE_SRC)/ && rm -rf $(MEND_GRADE_DIR)/src.new

mend-grade-%:
	$(MAKE) --no-print-directory $(MEND_GRADE_ARGS) grade-$*

# CI: each release's cases, and the lock, design and bench checks of its configuration
.PHONY: mend-lp-function mend-flags-function mend-grade-function mend-clock-mux-fault
mend-lp-function:
	$(MAKE) --no-print-directory $(MEND_LP_ARGS) lp-src
	$(PYTHON) -m model.gen_cases --check --release 1.5 --dir $(MEND_LP_DIR)/src/tests/cases
	signoff run $(MEND_LP_CONFIG) --only lock,design,bench --out build/signoff/function_reset_1.6

mend-flags-function: mend-flags-src
	$(PYTHON) -m model.gen_cases --check --release 1.4 --dir $(MEND_FLAGS_SRC)/tests/cases
	signoff run $(MEND_FLAGS_CONFIG) --only lock,design,bench --out build/signoff/function_reset_1.4

mend-grade-function: mend-grade-src
	$(PYTHON) -m model.gen_cases --check --release 1.1 --dir $(MEND_GRADE_SRC)/tests/cases
	signoff run $(MEND_GRADE_CONFIG) --only lock,design,bench --out build/signoff/function_reset_1.2

# the switching simulation's reset checks must fail on the mux before the mend, which stops both chains in reset
mend-clock-mux-fault:
	@mkdir -p $(MEND_DIR)
	@if $(MAKE) --no-print-directory clock-mux-sim CLOCK_MUX_LISTS=files CLOCK_MUX_SEEDS=1 CLOCK_MUX_ITERATIONS=2000 \
	    CLOCK_MUX_WORK=$(abspath $(MEND_DIR))/clock_mux_fault CLOCK_MUX_RESET_RUNS_LO=1 > $(MEND_DIR)/clock_mux_fault.log 2>&1; then \
	  echo "mend-clock-mux-fault: FAIL, the mux before the mend passed"; exit 1; fi
	@grep -m1 'core edges while rst_n was low' $(MEND_DIR)/clock_mux_fault.log \
	  || { echo "mend-clock-mux-fault: FAIL, no reset failed for want of core edges"; exit 1; }
	@echo "mend-clock-mux-fault: PASS, the mux before the mend failed the reset checks"

# the correlation's core cycles on the workload at 2, 4 and 8 lag engines, on release 1.6.2's sources
CORR_DIR := build/corr_cycles
.PHONY: corr-cycles
corr-cycles: mend-lp-src
	mkdir -p $(CORR_DIR)
	ls $(abspath $(MEND_LP_DIR))/src/rtl/*.sv $(abspath $(MEND_LP_DIR))/src/rtl/models/*.sv \
	  $(abspath $(MEND_LP_DIR))/src/tb/cells/*.sv $(abspath $(WIDE_MODELS))/fakeram7_256x256.sv \
	  $(abspath $(MEND_LP_DIR))/src/tb/gabbro_cle_tb.sv $(abspath tests/review/corr_cycles.sv) > $(CORR_DIR)/files.f
	for engines in 2 4 8; do \
	  printf 'module engines;\n  defparam gabbro_cle_tb.dut.LAG_ENGINES = %s;\nendmodule\n' $$engines > $(CORR_DIR)/engines_$$engines.sv; \
	  poppy sim -f $(CORR_DIR)/files.f $(CORR_DIR)/engines_$$engines.sv --top gabbro_cle_tb --top corr_cycles --top engines \
	    +test=workload +cases=$(abspath $(MEND_LP_DIR))/src/tests/cases/ > $(CORR_DIR)/engines_$$engines.log 2>&1 \
	    || { tail -5 $(CORR_DIR)/engines_$$engines.log; exit 1; }; \
	  grep -q '^BENCH PASS' $(CORR_DIR)/engines_$$engines.log || { echo "corr-cycles: the workload failed at $$engines engines"; exit 1; }; \
	  grep '^correlation:' $(CORR_DIR)/engines_$$engines.log || { echo "corr-cycles: no correlation seen at $$engines engines"; exit 1; }; \
	done
