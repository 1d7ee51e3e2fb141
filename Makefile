DESIGN   := gabbro_cle
CONFIG   := signoff/$(DESIGN).toml
SDC_FUNC := constraints/$(DESIGN).sdc
RTL_FILES := $(sort $(wildcard rtl/*.sv))
PYTHON   ?= python3

# release 1.1, a functional ECO of release 1.0
ECO        := seed_clamp
ECO_DIR    := build/eco/$(ECO)
ECO_SRC    := $(ECO_DIR)/src
ECO_PATCH  := eco/$(ECO)/$(ECO).patch

include tools/flow.mk
include tools/eco.mk
include tools/clock_mux.mk
include tools/scan_shift.mk
include tools/grade.mk
include tools/spares.mk
include tools/handoff.mk
include tools/power.mk
include tools/flags.mk
include tools/wide_sram.mk
include tools/low_power.mk
include tools/reset_mend.mk

.PHONY: all ci model-test cases-check lint function early floorplan-check signoff clean

all: place

# reference model and its cases
model-test:
	$(PYTHON) -m pytest -q tests/model

cases-check:
	$(PYTHON) -m model.gen_cases --check

# RTL lint, with stand-ins for the kit cells that the RTL instantiates
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SYMRSVDWORD -Wno-SYNCASYNCNET --top-module $(DESIGN) \
	  $(RTL_FILES) rtl/models/*.sv tb/cells/*.sv

# bench, mutants and coverage on the RTL, by the sign-off command
function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# constraints and taps on the placed design, every mode
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# floorplan and scan targets on the placed design
FLOORPLAN_FLAGS ?=
floorplan-check: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --chains $(CHAIN_FILE) --config flow/config.mk $(FLOORPLAN_FLAGS)

# SLVT share of the routed layout
FINAL_DEF ?= build/final/$(DESIGN).def
.PHONY: vt-share
vt-share:
	$(PYTHON) scripts/check_vt_share.py --def $(FINAL_DEF)

# The whole sign-off from a clean checkout: each released layout rebuilt, signed off, held to the routed
# DEF that runs/ records for it, and given the project's own checks. Each release has its own target
# (signoff-1.0 to signoff-1.6, signoff-1.2.2, signoff-1.4.2 and signoff-1.6.2); release 1.1 is an ECO on
# release 1.0's database, releases 1.2, 1.2.2, 1.3 and 1.4.2 compare their macros with release 1.1's,
# release 1.4 is an ECO on release 1.3's database, and the spare plans of releases 1.5, 1.6 and 1.6.2 keep
# clear of the trunks of releases 1.1 to 1.3 and their frozen start is release 1.3's DEF, so those targets
# build what they start from.
SIGNOFF_FLAGS ?=
ECO_CONFIG    := signoff/$(DESIGN)_$(ECO).toml
FINAL_NETLIST := $(RESULTS)/6_final.v
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 signoff-1.6
.PHONY: signoff-1.2.2 signoff-1.4.2 signoff-1.6.2
signoff:
	@mkdir -p build && date +%s > build/signoff.start
	$(MAKE) signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 signoff-1.6
	$(MAKE) signoff-1.2.2 signoff-1.4.2 signoff-1.6.2
	@echo "make signoff: releases 1.0 to 1.6, 1.2.2, 1.4.2 and 1.6.2 signed off in $$(( ($$(date +%s) - $$(cat build/signoff.start)) / 60 )) minutes"

signoff-1.0:
	$(MAKE) gds
	$(MAKE) release-def-check RELEASES=1.0
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)
	$(MAKE) own-checks
	$(MAKE) clock-report-signoff

signoff-1.1:
	$(MAKE) gds
	$(MAKE) eco-gds
	$(MAKE) release-def-check RELEASES=1.1
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_$(ECO)
	$(MAKE) eco-own-checks
	$(MAKE) eco-report

signoff-1.2:
	$(MAKE) gds
	$(MAKE) eco-gds
	$(MAKE) grade-gds
	$(MAKE) release-def-check RELEASES=1.2
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_$(GRADE)
	$(MAKE) grade-own-checks

signoff-1.3:
	$(MAKE) gds
	$(MAKE) eco-gds
	$(MAKE) grade-gds
	$(MAKE) spares-gds
	$(MAKE) release-def-check RELEASES=1.3
	signoff run $(SPARES_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_$(SPARES)
	$(MAKE) spares-own-checks

signoff-1.4:
	$(MAKE) gds
	$(MAKE) eco-gds
	$(MAKE) spares-gds
	$(MAKE) flags-gds
	$(MAKE) release-def-check RELEASES="1.3 1.4"
	signoff run $(FLAGS_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_$(FLAGS)
	$(MAKE) flags-own-checks

signoff-1.5:
	$(MAKE) gds
	$(MAKE) eco-gds
	$(MAKE) grade-gds
	$(MAKE) spares-gds
	$(MAKE) wide-gds
	$(MAKE) release-def-check RELEASES=1.5
	signoff run $(WIDE_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_$(WIDE)
	$(MAKE) wide-own-checks

signoff-1.6:
	$(MAKE) gds
	$(MAKE) eco-gds
	$(MAKE) grade-gds
	$(MAKE) spares-gds
	$(MAKE) lp-gds
	$(MAKE) release-def-check RELEASES=1.6
	signoff run $(LP_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_$(LP)
	$(MAKE) lp-own-checks

# releases 1.2.2, 1.4.2 and 1.6.2, the reset mends of releases 1.2, 1.4 and 1.6 in new layouts
signoff-1.2.2:
	$(MAKE) gds
	$(MAKE) eco-gds
	$(MAKE) mend-grade-gds
	$(MAKE) release-def-check RELEASES=1.2.2
	signoff run $(MEND_GRADE_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_reset_1.2
	$(MAKE) mend-grade-own-checks

signoff-1.4.2:
	$(MAKE) gds
	$(MAKE) eco-gds
	$(MAKE) grade-gds
	$(MAKE) spares-gds
	$(MAKE) mend-flags-gds
	$(MAKE) release-def-check RELEASES=1.4.2
	signoff run $(MEND_FLAGS_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_reset_1.4
	$(MAKE) mend-flags-own-checks

signoff-1.6.2:
	$(MAKE) gds
	$(MAKE) eco-gds
	$(MAKE) grade-gds
	$(MAKE) spares-gds
	$(MAKE) mend-lp-gds
	$(MAKE) release-def-check RELEASES=1.6.2
	signoff run $(MEND_LP_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_reset_1.6
	$(MAKE) mend-lp-own-checks

# the rebuilt routed DEFs of the releases against the SHA-256 that runs/ records for each
RELEASES        ?= 1.0 1.1 1.2 1.3 1.4 1.5 1.6 1.2.2 1.4.2 1.6.2
RELEASE_DEF_1.0 ?= build/final/$(DESIGN).def
RELEASE_DEF_1.1 ?= $(ECO_FINAL_DEF)
RELEASE_DEF_1.2 ?= $(GRADE_FINAL_DEF)
RELEASE_DEF_1.3 ?= $(SPARES_FINAL_DEF)
RELEASE_DEF_1.4 ?= $(FLAGS_FINAL_DEF)
RELEASE_DEF_1.5 ?= $(WIDE_FINAL_DEF)
RELEASE_DEF_1.6 ?= $(LP_FINAL_DEF)
RELEASE_DEF_1.2.2 ?= $(MEND_GRADE_FINAL_DEF)
RELEASE_DEF_1.4.2 ?= $(MEND_FLAGS_FINAL_DEF)
RELEASE_DEF_1.6.2 ?= $(MEND_LP_FINAL_DEF)
.PHONY: release-def-check
release-def-check:
	@status=0; for pair in $(foreach release,$(RELEASES),$(release):$(RELEASE_DEF_$(release))); do \
	  release=$${pair%%:*}; def=$${pair#*:}; \
	  expected=$$(awk '{ print $$1 }' runs/release-$$release.def.sha256); \
	  actual=$$(sha256sum $$def 2>/dev/null | cut -d' ' -f1); \
	  if [ -n "$$expected" ] && [ "$$actual" = "$$expected" ]; then echo "release-def-check: PASS, $$def is release $$release's ($$actual)"; \
	  else echo "release-def-check: FAIL, $$def has $${actual:-no file}, release $$release has $$expected"; status=1; fi; \
	done; exit $$status

# clock insertion and skew again on the sign-off's own extraction at the slow corner
.PHONY: clock-report-signoff
clock-report-signoff:
	$(MAKE) clock-report CLOCK_SPEF=$(abspath build/signoff/$(DESIGN)/parasitics/SS.spef) CLOCK_TAG=_signoff

.PHONY: own-checks
own-checks: floorplan-check clock-report vt-share clock-mux-sim four-state-sim
	$(MAKE) scan-shift-sim NETLIST=$(FINAL_NETLIST) SCAN_SHIFT_DIR=build/scan_shift/final-$(FLOW_VARIANT)

ci: model-test cases-check lint function ci-place equivalence early floorplan-check scan-shift-sim eco-cases-check eco-function mend-grade-function grade-early spares-function spares-early flags-cases-check mend-flags-function wide-cases-check wide-function wide-sweep-fault wide-ci-place lp-cases-check mend-lp-function lp-ci-place mend-clock-mux-fault
	@echo "ci: 25 passed, 0 failed"

# release 1.1's cases, and the lock, design and bench checks of its configuration on the patched copy
.PHONY: eco-cases-check eco-function
eco-cases-check: eco-src
	$(PYTHON) -m model.gen_cases --check --release 1.1 --dir $(ECO_SRC)/tests/cases

eco-function: eco-src
	signoff run signoff/$(DESIGN)_$(ECO).toml --only lock,design,bench --out build/signoff/eco_function

clean:
	rm -rf build/*

# the README's picture, from the placed DEF
doc/images/placed.png: $(PLACED_DEF) flow/placed_image.tcl
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(abspath $(PLACED_DEF)) FLOW_IMAGE=$(abspath $@) IMAGE_RESOLUTION=0.5 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/placed_image.tcl > build/readme_image.log 2>&1

# placed timing in each mode, at both corners
MODES := func_hi func_lo scan_shift
.PHONY: mode-report
mode-report: $(RESULTS)/3_place.odb
	for mode in $(MODES); do \
	  CLE_MODE=$$mode MODE_SDC=$(abspath $(SDC_FUNC)) $(ORFS) run RUN_SCRIPT=$(abspath flow/mode_report.tcl) \
	    RUN_LOG_NAME_STEM=3_7_mode_$$mode > build/mode_$$mode.log 2>&1 || exit 1; \
	  grep -E '^mode |^tns' build/mode_$$mode.log; \
	done

# picture of the routed layout
doc/images/routed.png: $(FINAL_DEF) flow/placed_image.tcl
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(abspath $(FINAL_DEF)) FLOW_IMAGE=$(abspath $@) IMAGE_RESOLUTION=0.5 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/placed_image.tcl > build/routed_image.log 2>&1

# picture of the 112 Gb/s grade's routed layout
doc/images/routed-112g.png: $(GRADE_FINAL_DEF) flow/placed_image.tcl
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(abspath $(GRADE_FINAL_DEF)) FLOW_IMAGE=$(abspath $@) IMAGE_RESOLUTION=0.5 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/placed_image.tcl > $(GRADE_DIR)/routed_image.log 2>&1

# release 1.1: the seed clamp, as a patch on a copy of release 1.0's RTL, testbench and cases;
# the copy is rewritten only where its content changes
.PHONY: eco-src
eco-src:
	rm -rf $(ECO_DIR)/src.new && mkdir -p $(ECO_DIR)/src.new/tests
	cp -r rtl tb $(ECO_DIR)/src.new/ && cp -r tests/cases $(ECO_DIR)/src.new/tests/
	patch -s -p1 --no-backup-if-mismatch -d $(ECO_DIR)/src.new < $(ECO_PATCH)
	mkdir -p $(ECO_SRC) && rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/ && rm -rf $(ECO_DIR)/src.new

# the ECO's corner of its routed layout, with only the wires of nets that reach a new cell
doc/images/eco-$(ECO).png: $(ECO_FINAL_DEF) flow/eco_image.tcl
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(abspath $(ECO_FINAL_DEF)) FLOW_IMAGE=$(abspath $@) ECO_PATTERN='eco_*' \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/eco_image.tcl > $(ECO_DIR)/image.log 2>&1

# release 1.4's corner of its routed layout, with only the wires of the nets that its ECO rerouted,
# framed by the spares that it used
doc/images/eco-clamp_flags.png: $(FLAGS_FINAL_DEF) flow/eco_image.tcl
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(abspath $(FLAGS_FINAL_DEF)) FLOW_IMAGE=$(abspath $@) IMAGE_RESOLUTION=0.05 \
	  ECO_NETS=$(abspath $(FLAGS_FINAL_DIR))/eco_nets.txt ECO_CELLS=$(abspath $(FLAGS_FINAL_DIR))/spares_used.txt \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/eco_image.tcl > $(FLAGS_DIR)/image.log 2>&1

# picture of release 1.4's routed layout
doc/images/routed-clamp_flags.png: $(FLAGS_FINAL_DEF) flow/placed_image.tcl
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(abspath $(FLAGS_FINAL_DEF)) FLOW_IMAGE=$(abspath $@) IMAGE_RESOLUTION=0.5 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/placed_image.tcl > $(FLAGS_DIR)/routed_image.log 2>&1

# the 112 Gb/s grade's port slack against release 1.1's, from the flat timing of each view's session
.PHONY: grades-port-slack
grades-port-slack:
	$(PYTHON) scripts/compare_port_slack.py --old build/handoff_work-1.1/views --new build/handoff_work-1.2/views \
	  func_hi.SS func_hi.FF func_lo.SS func_lo.FF scan_shift.SS scan_shift.FF

# release 1.1's timing views against release 1.0's, table by table
.PHONY: views-compare
views-compare:
	$(PYTHON) scripts/compare_views.py --old build/handoff-1.0 --new build/handoff-1.1 \
	  func_hi.SS func_hi.FF func_lo.SS func_lo.FF scan_shift.SS scan_shift.FF

# the spare clusters over release 1.3's placed layout
doc/images/spares-placed.png: $(SPARES_DIR)/place/$(DESIGN).placed.def $(SPARES_PLAN) scripts/spare_image.py
	mkdir -p doc/images
	$(PYTHON) scripts/spare_image.py --def $< --plan $(SPARES_PLAN) --out $@

# picture of release 1.3's routed layout
doc/images/routed-spares.png: $(SPARES_FINAL_DEF) flow/placed_image.tcl
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(abspath $(SPARES_FINAL_DEF)) FLOW_IMAGE=$(abspath $@) IMAGE_RESOLUTION=0.5 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/placed_image.tcl > $(SPARES_DIR)/routed_image.log 2>&1

# release 1.5's routed layout
doc/images/routed-wide_sram.png: $(WIDE_FINAL_DEF) flow/placed_image.tcl
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(abspath $(WIDE_FINAL_DEF)) FLOW_IMAGE=$(abspath $@) IMAGE_RESOLUTION=0.5 \
	  IMAGE_MEMORIES="fakeram7_256x256 fakeregfile_64x64" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/placed_image.tcl > $(WIDE_DIR)/routed_image.log 2>&1


# picture of release 1.6's routed layout
doc/images/routed-low_power.png: $(LP_FINAL_DEF) flow/placed_image.tcl
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(abspath $(LP_FINAL_DEF)) FLOW_IMAGE=$(abspath $@) IMAGE_RESOLUTION=0.5 \
	  IMAGE_MEMORIES="fakeram7_256x256 fakeregfile_64x64" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/placed_image.tcl > $(LP_DIR)/routed_image.log 2>&1

# picture of release 1.6.2's routed layout
doc/images/routed-reset_1.6.png: $(MEND_LP_FINAL_DEF) flow/placed_image.tcl
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(abspath $(MEND_LP_FINAL_DEF)) FLOW_IMAGE=$(abspath $@) IMAGE_RESOLUTION=0.5 \
	  IMAGE_MEMORIES="fakeram7_256x256 fakeregfile_64x64" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/placed_image.tcl > $(MEND_LP_DIR)/routed_image.log 2>&1
