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
SPARES_VARS = SYNTH_DIR=$(ECO_SYNTH_DIR) FLOW_DIR=$(SPARES_DIR)/flow PLACE_DIR=$(SPARES_DIR)/place \
  FINAL_DIR=$(SPARES_DIR)/final FINAL_DEF=$(SPARES_FINAL_DEF) FLOW_VARIANT=$(SPARES) \
  DESIGN_CONFIG_FILE=$(SPARES_FLOW_CONFIG) CHAINS=$(SPARES_CHAINS) \
  EXTRA_INPUTS_3_3_place_gp="flow/global_place_post_spares.tcl flow/spares.tcl $(SPARES_PLAN)"
SPARES_MAKE = $(MAKE) --no-print-directory $(SPARES_VARS) RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

spares-%: eco-src
	$(SPARES_MAKE) $*

# the plan made again from release 1.1's routed DEF (its rows and clock trunk) against the committed one
.PHONY: spare-plan spare-plan-check
spare-plan:
	$(PYTHON) scripts/spare_plan.py --def $(ECO_FINAL_DEF) --out $(SPARES_PLAN)

spare-plan-check:
	$(PYTHON) scripts/spare_plan.py --def $(ECO_FINAL_DEF) --out $(SPARES_PLAN) --check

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
