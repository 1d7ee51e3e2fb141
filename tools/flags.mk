# release 1.4: the seed clamp flags at result index 0x09, as a metal-only ECO on release 1.3's routed
# database; its sources are release 1.1's (the copy that eco-src makes) with a patch of their own
FLAGS       := clamp_flags
FLAGS_DIR   := build/eco/$(FLAGS)
FLAGS_SRC   := $(FLAGS_DIR)/src
FLAGS_PATCH := eco/$(FLAGS)/$(FLAGS).patch
FLAGS_SYNTH_DIR := $(FLAGS_DIR)/synth
FLAGS_NETLIST   := $(FLAGS_SYNTH_DIR)/$(DESIGN).synth.v

# the copy is rewritten only where its content changes
.PHONY: flags-src flags-synth
flags-src: eco-src
	rm -rf $(FLAGS_DIR)/src.new && mkdir -p $(FLAGS_DIR) && cp -r $(ECO_SRC) $(FLAGS_DIR)/src.new
	patch -s -p1 --no-backup-if-mismatch -d $(FLAGS_DIR)/src.new < $(FLAGS_PATCH)
	mkdir -p $(FLAGS_SRC) && rsync -rc --delete $(FLAGS_DIR)/src.new/ $(FLAGS_SRC)/ && rm -rf $(FLAGS_DIR)/src.new

# the patched RTL through the release's synthesis script and settings; the sign-off's equivalence check
# compares the ECO's netlist with it
flags-synth: flags-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(FLAGS_SYNTH_DIR) RTL_FILES="$$(ls $(FLAGS_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

# The metal-only ECO on release 1.3's saved database (spares-eco-start), as the flow variant clamp_flags
# in a folder of its own. The router joins the new pins of each net that only gained pins as a net of
# their own, and scripts/eco_splice.py adds those wires to the release's wires of the net; the result
# is read back as the database that the flow's final report and GDS merge take. It is run again only
# when its inputs change in content.
FLAGS_FLOW_DIR  := $(FLAGS_DIR)/flow
FLAGS_RESULTS   := $(abspath $(FLAGS_FLOW_DIR))/orfs/results/asap7/$(DESIGN)/$(FLAGS)
FLAGS_REPORTS   := $(abspath $(FLAGS_FLOW_DIR))/orfs/reports/asap7/$(DESIGN)/$(FLAGS)
FLAGS_FINAL_DIR := $(FLAGS_DIR)/final
FLAGS_FINAL_DEF := $(FLAGS_FINAL_DIR)/$(DESIGN).def
FLAGS_EDITS     := eco/$(FLAGS)/spare_edits.tcl
FLAGS_LAYERS    := M2-M3
FLAGS_CHANGED_LAYERS := M2,M3,M4,M5,V1,V2,V3,V4
FLAGS_VARS = SYNTH_DIR=$(FLAGS_SYNTH_DIR) FLOW_DIR=$(FLAGS_FLOW_DIR) FLOW_VARIANT=$(FLAGS) \
  DESIGN_CONFIG_FILE=$(SPARES_FLOW_CONFIG) CHAINS=$(SPARES_CHAINS)
FLAGS_INPUTS = $(SPARES_ECO_START)/SHA256SUMS $(FLAGS_EDITS) flow/spare_eco.tcl flow/eco_read_def.tcl \
  scripts/eco_splice.py $(SPARES_FLOW_CONFIG) flow/config.mk tools/flags.mk

.PHONY: flags-gds flags-eco-run flags-route-check
flags-gds: flags-synth spares-eco-start
	@digest=$$(sha256sum $(FLAGS_INPUTS) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLAGS_FINAL_DIR)/$(DESIGN).gds ] && [ "$$(cat $(FLAGS_DIR)/layout.inputs 2>/dev/null)" = "$$digest" ]; then \
	  echo "flags-gds: inputs unchanged, layout kept"; exit 0; fi; \
	rm -f $(FLAGS_DIR)/layout.inputs; \
	$(MAKE) --no-print-directory $(FLAGS_VARS) RTL_FILES="$$(ls $(FLAGS_SRC)/rtl/*.sv | sort | tr '\n' ' ')" flags-eco-run \
	  && echo $$digest > $(FLAGS_DIR)/layout.inputs

flags-eco-run:
	rm -rf $(FLAGS_RESULTS) $(FLAGS_REPORTS) $(FLAGS_FINAL_DIR) && mkdir -p $(FLAGS_RESULTS) $(FLAGS_FINAL_DIR)
	@echo "flags-gds: ECO stage"
	ECO_WIRES=stub ECO_LAYERS=$(FLAGS_LAYERS) ECO_FIRST_NETS=1 \
	  $(ORFS) ECO_START=$(abspath $(SPARES_ECO_START))/6_final.odb ECO_EDITS=$(abspath $(FLAGS_EDITS)) \
	  run RUN_SCRIPT=$(abspath flow/spare_eco.tcl) RUN_LOG_NAME_STEM=7_spare_eco > $(FLAGS_DIR)/eco.log 2>&1 \
	  || { tail -20 $(FLAGS_DIR)/eco.log; exit 1; }
	grep -E '^spare eco:|Number of violations|DRT-9916' $(FLAGS_DIR)/eco.log
	@echo "flags-gds: splice"
	$(PYTHON) scripts/eco_splice.py --release $(SPARES_ECO_START)/$(DESIGN).def \
	  --routed $(FLAGS_RESULTS)/7_spare_eco_routed.def --joins $(FLAGS_REPORTS)/7_spare_eco_joins.txt \
	  --touched $(FLAGS_REPORTS)/7_spare_eco_nets.txt --out $(FLAGS_RESULTS)/7_spare_eco_spliced.def \
	  > $(FLAGS_DIR)/splice.log || { cat $(FLAGS_DIR)/splice.log; exit 1; }
	tail -1 $(FLAGS_DIR)/splice.log
	mv $(FLAGS_RESULTS)/6_1_fill.odb $(FLAGS_RESULTS)/7_spare_eco_joined.odb
	ECO_DEF=$(FLAGS_RESULTS)/7_spare_eco_spliced.def ECO_NETS=$(FLAGS_REPORTS)/7_spare_eco_nets.txt $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_read_def.tcl) \
	  RUN_LOG_NAME_STEM=7_spare_eco_read > $(FLAGS_DIR)/read_def.log 2>&1 || { tail -20 $(FLAGS_DIR)/read_def.log; exit 1; }
	cp $(SPARES_ECO_START)/6_1_fill.sdc $(FLAGS_RESULTS)/6_1_fill.sdc
	@echo "flags-gds: final report and GDS merge"
	$(ORFS) do-6_report do-gds > $(FLAGS_DIR)/final.log 2>&1 || { tail -20 $(FLAGS_DIR)/final.log; exit 1; }
	FLOW_DB=$(FLAGS_RESULTS)/6_final.odb FLOW_OUT=$(abspath $(FLAGS_FINAL_DEF)) \
	  $(LAYPNR) -exit -no_splash flow/write_def.tcl > $(FLAGS_DIR)/write_def.log 2>&1 || exit 1
	cp $(FLAGS_RESULTS)/6_final.gds $(FLAGS_FINAL_DIR)/$(DESIGN).gds
	cp $(FLAGS_REPORTS)/7_spare_eco_nets.txt $(FLAGS_FINAL_DIR)/eco_nets.txt
	$(MAKE) --no-print-directory flags-route-check

# every net and layer that the routing of release 1.4 changed against release 1.3's, within the edit
# list's nets and the plan's layers
flags-route-check:
	$(PYTHON) scripts/compare_def_routes.py --old $(SPARES_ECO_START)/$(DESIGN).def --new $(FLAGS_FINAL_DEF) \
	  --allowed-nets $(FLAGS_FINAL_DIR)/eco_nets.txt --allowed-layers $(FLAGS_CHANGED_LAYERS) --list

# the spare check on release 1.4, with the spares that the edit list uses counted as used
FLAGS_USED := $(FLAGS_FINAL_DIR)/spares_used.txt
.PHONY: flags-spare-check
flags-spare-check:
	grep -o 'spare_c[0-9]*_[a-z0-9]*_[0-9]*' $(FLAGS_EDITS) | sort -u > $(FLAGS_USED)
	FLOW_DB=$(FLAGS_RESULTS)/6_final.odb FLOW_OUT=$(abspath $(FLAGS_FINAL_DIR))/spare_dont_touch.txt \
	  $(LAYPNR) -exit -no_splash flow/spare_report.tcl > $(FLAGS_FINAL_DIR)/spare_report.log 2>&1 \
	  || { tail -20 $(FLAGS_FINAL_DIR)/spare_report.log; exit 1; }
	$(PYTHON) scripts/check_spares.py --def $(FLAGS_FINAL_DEF) --netlist $(FLAGS_RESULTS)/6_final.v \
	  --plan $(SPARES_PLAN) --chains $(SPARES_CHAINS) --dont-touch $(FLAGS_FINAL_DIR)/spare_dont_touch.txt --used $(FLAGS_USED)

# The project's own checks on release 1.4's layout, as on release 1.3's. The floorplan check reads a
# placed DEF, before hold buffers enter the chains: release 1.3's, whose placement the sign-off's frozen
# check holds for release 1.4. The chains are release 1.3's, since no flop joined them.
FLAGS_MAKE = $(MAKE) --no-print-directory $(FLAGS_VARS) RTL_FILES="$$(ls $(FLAGS_SRC)/rtl/*.sv | sort | tr '\n' ' ')"
.PHONY: flags-own-checks
flags-own-checks: flags-src
	FLOW_DB=$(SPARES_RESULTS)/3_place.odb FLOW_OUT=$(abspath $(FLAGS_DIR))/release_1.3.placed.def \
	  $(LAYPNR) -exit -no_splash flow/write_def.tcl > $(FLAGS_DIR)/placed_def.log 2>&1 || exit 1
	$(PYTHON) scripts/check_floorplan.py --def $(FLAGS_DIR)/release_1.3.placed.def --chains $(SPARES_CHAINS) \
	  --config flow/config.mk --macros-as $(ECO_FINAL_DEF)
	$(FLAGS_MAKE) clock-report CLOCK_TAG=_$(FLAGS)
	$(FLAGS_MAKE) clock-report CLOCK_SPEF=$(abspath build/signoff/$(DESIGN)_$(FLAGS)/parasitics/SS.spef) CLOCK_TAG=_signoff_$(FLAGS)
	$(FLAGS_MAKE) vt-share FINAL_DEF=$(FLAGS_FINAL_DEF)
	$(FLAGS_MAKE) scan-shift-sim NETLIST=$(FLAGS_RESULTS)/6_final.v SCAN_SHIFT_DIR=build/scan_shift/final-$(FLAGS)
	$(MAKE) --no-print-directory four-state-sim \
	  FOUR_STATE_RTL="$$(ls $(abspath $(FLAGS_SRC))/rtl/*.sv $(abspath rtl/models)/* | sort | tr '\n' ' ')"
	$(MAKE) --no-print-directory clock-mux-sim
	$(MAKE) --no-print-directory flags-route-check flags-spare-check

# setup and hold through every net that the ECO touched, on release 1.3's layout and on release 1.4's,
# a mode and a corner a session, on the sign-off's extraction of each
FLAGS_BEFORE_SIGNOFF ?= build/signoff/$(DESIGN)_$(SPARES)
.PHONY: flags-report
flags-report:
	@mkdir -p $(FLAGS_DIR)/report
	@for release in 1.3 1.4; do for mode in func_hi func_lo scan_shift; do for corner in slow fast; do \
	  if [ $$release = 1.3 ]; then db=$(abspath $(SPARES_ECO_START))/6_final.odb; spef_dir=$(FLAGS_BEFORE_SIGNOFF)/parasitics; \
	  else db=$(FLAGS_RESULTS)/6_final.odb; spef_dir=build/signoff/$(DESIGN)_$(FLAGS)/parasitics; fi; \
	  spef=$(abspath .)/$$spef_dir/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	  test -f $$spef || { echo "flags-report: no $$spef, run the sign-off first"; exit 1; }; \
	  CLE_MODE=$$mode REPORT_DB=$$db REPORT_SPEF=$$spef ECO_NETS=$(abspath $(FLAGS_FINAL_DIR))/eco_nets.txt \
	    $(ORFS) FLOW_VARIANT=$(FLAGS) CORNERS=$$corner run RUN_SCRIPT=$(abspath flow/spare_eco_report.tcl) \
	    RUN_LOG_NAME_STEM=7_report_$${release}_$${mode}_$$corner \
	    > $(FLAGS_DIR)/report/$${release}_$${mode}_$$corner.log 2>&1 || { tail -5 $(FLAGS_DIR)/report/$${release}_$${mode}_$$corner.log; exit 1; }; \
	  echo "release $$release: $$(grep '^eco worst' $(FLAGS_DIR)/report/$${release}_$${mode}_$$corner.log)" || exit 1; \
	done; done; done

# CI: release 1.4's cases and the lock, design and bench checks of its configuration on the patched copy
FLAGS_CONFIG := signoff/$(DESIGN)_$(FLAGS).toml
.PHONY: flags-cases-check flags-function
flags-cases-check: flags-src
	$(PYTHON) -m model.gen_cases --check --release 1.4 --dir $(FLAGS_SRC)/tests/cases

flags-function: flags-src
	signoff run $(FLAGS_CONFIG) --only lock,design,bench --out build/signoff/function_$(FLAGS)

# power of release 1.4's routed layout, on the workload and idle after training, as power-5 on release 1.3's
.PHONY: flags-power
flags-power:
	$(MAKE) --no-print-directory power-report POWER_LAYOUT=$(FLAGS_RESULTS) POWER_DIR=build/power-$(FLAGS)

# clock arrival and slew at every sink of the three leaves that took the new flip-flops, on release 1.3's
# layout and on release 1.4's, slow corner, each with its sign-off's extraction
FLAGS_LEAVES := clknet_leaf_0__015604_ clknet_leaf_2__015604_ clknet_leaf_4__015604_
.PHONY: flags-leaf-report
flags-leaf-report:
	@mkdir -p $(FLAGS_DIR)/leaves
	@for release in 1.3 1.4; do \
	  if [ $$release = 1.3 ]; then db=$(abspath $(SPARES_ECO_START))/6_final.odb; sdc=$(abspath $(SPARES_ECO_START))/6_1_fill.sdc; spef_dir=$(FLAGS_BEFORE_SIGNOFF)/parasitics; \
	  else db=$(FLAGS_RESULTS)/6_final.odb; sdc=$(FLAGS_RESULTS)/6_1_fill.sdc; spef_dir=build/signoff/$(DESIGN)_$(FLAGS)/parasitics; fi; \
	  test -f $$spef_dir/SS.spef || { echo "flags-leaf-report: no $$spef_dir/SS.spef, run the sign-off first"; exit 1; }; \
	  LEAF_DB=$$db LEAF_SDC=$$sdc LEAF_SPEF=$(abspath .)/$$spef_dir/SS.spef LEAF_NETS="$(FLAGS_LEAVES)" \
	  LEAF_OUT=$(abspath $(FLAGS_DIR))/leaves/$$release.tsv \
	    $(LAYPNR) -threads 2 -exit -no_splash flow/review/leaf_sinks.tcl > $(FLAGS_DIR)/leaves/$$release.log 2>&1 \
	    || { tail -5 $(FLAGS_DIR)/leaves/$$release.log; exit 1; }; \
	done
	$(PYTHON) scripts/review/leaf_shift.py --before $(FLAGS_DIR)/leaves/1.3.tsv --after $(FLAGS_DIR)/leaves/1.4.tsv
