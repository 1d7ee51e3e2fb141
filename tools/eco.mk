# release 1.1: the seed clamp as a functional ECO on release 1.0's routed database
# (ECO, ECO_DIR and ECO_SRC come from the Makefile)

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(DESIGN).synth.v
ECO_RESULTS   := $(ORFS_WORK)/results/asap7/$(DESIGN)/$(ECO)
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(DESIGN).def

# the patched RTL through the release's synthesis script and settings
.PHONY: eco-synth eco-edits eco-gds eco-own-checks eco-report
eco-synth: eco-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

# the changed end points, the new cone and the dead gates, from the release's routed netlist
eco-edits: eco-synth
	@test -f $(RESULTS)/6_final.v || { echo "eco-edits: no routed netlist of release 1.0, run make gds"; exit 1; }
	$(PYTHON) scripts/eco_patch.py $(RESULTS)/6_final.v $(ECO_NETLIST) --lib-dir $(LIB_DIR) --prefix eco_ \
	  --out $(ECO_DIR)/edits.json --tcl $(ECO_DIR)/edits.tcl

# The ECO stage runs as a flow variant of its own: its script writes 6_1_fill.odb there, and the flow's
# final report and GDS merge take it from that point. It is run again only when its inputs change in content.
ECO_INPUTS = $(FINAL_DIR)/$(DESIGN).def $(ECO_DIR)/edits.tcl flow/eco.tcl flow/modes.tcl flow/config.mk tools/eco.mk
eco-gds: eco-edits
	@digest=$$(sha256sum $(ECO_INPUTS) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_FINAL_DIR)/$(DESIGN).gds ] && [ "$$(cat $(ECO_DIR)/layout.inputs 2>/dev/null)" = "$$digest" ]; then \
	  echo "eco-gds: inputs unchanged, layout kept"; exit 0; fi; \
	rm -f $(ECO_DIR)/layout.inputs $(ECO_FINAL_DIR)/*; rm -rf $(ECO_RESULTS); mkdir -p $(ECO_RESULTS) $(ECO_FINAL_DIR); \
	echo "eco-gds: ECO stage"; \
	$(ORFS) FLOW_VARIANT=$(ECO) ECO_START=$(RESULTS)/6_final.odb ECO_EDITS=$(abspath $(ECO_DIR))/edits.tcl \
	  run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }; \
	grep -E '^(eco:|scene )' $(ECO_DIR)/eco.log; \
	test -f $(ECO_RESULTS)/6_1_fill.odb || { echo "eco-gds: the ECO stage wrote no database"; exit 1; }; \
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	echo "eco-gds: final report and GDS merge"; \
	$(ORFS) FLOW_VARIANT=$(ECO) do-6_report do-gds > $(ECO_DIR)/final.log 2>&1 || { tail -20 $(ECO_DIR)/final.log; exit 1; }; \
	FLOW_DB=$(ECO_RESULTS)/6_final.odb FLOW_OUT=$(abspath $(ECO_FINAL_DEF)) \
	  $(LAYPNR) -exit -no_splash flow/write_def.tcl > $(ECO_DIR)/write_def.log 2>&1 || exit 1; \
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/$(DESIGN).gds; \
	echo $$digest > $(ECO_DIR)/layout.inputs

# The project's own checks on the ECO's layout. The floorplan check reads a placed DEF, and the ECO keeps
# release 1.0's placement, which the sign-off's frozen check holds; the chains are release 1.0's too.
eco-own-checks:
	$(MAKE) --no-print-directory clock-report vt-share clock-mux-sim four-state-sim FLOW_VARIANT=$(ECO) CLOCK_TAG=_$(ECO) FINAL_DEF=$(ECO_FINAL_DEF) \
	  FOUR_STATE_RTL="$$(ls $(abspath $(ECO_SRC))/rtl/*.sv $(abspath rtl/models)/* | sort | tr '\n' ' ')"
	$(MAKE) --no-print-directory scan-shift-sim NETLIST=$(ECO_RESULTS)/6_final.v SCAN_SHIFT_DIR=build/scan_shift/final-$(ECO)
	$(MAKE) --no-print-directory clock-report FLOW_VARIANT=$(ECO) \
	  CLOCK_SPEF=$(abspath build/signoff/$(DESIGN)_$(ECO)/parasitics/SS.spef) CLOCK_TAG=_signoff_$(ECO)

# setup and hold at the changed end points on release 1.0's layout and on the ECO's, a mode and a corner a session
eco-report:
	@for variant in base $(ECO); do for mode in func_hi func_lo scan_shift; do for corner in slow fast; do \
	  CLE_MODE=$$mode ECO_EDITS=$(abspath $(ECO_DIR))/edits.tcl $(ORFS) FLOW_VARIANT=$$variant CORNERS=$$corner \
	    run RUN_SCRIPT=$(abspath flow/eco_report.tcl) RUN_LOG_NAME_STEM=7_eco_report_$${mode}_$$corner \
	    > $(ECO_DIR)/report_$${variant}_$${mode}_$$corner.log 2>&1 || { tail -5 $(ECO_DIR)/report_$${variant}_$${mode}_$$corner.log; exit 1; }; \
	  grep '^eco end points' $(ECO_DIR)/report_$${variant}_$${mode}_$$corner.log || exit 1; \
	done; done; done
