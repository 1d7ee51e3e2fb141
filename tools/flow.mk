DESIGN       ?= gabbro_cle
NUM_CORES    ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

RTL_FILES    ?= $(wildcard rtl/*.sv)
SDC_FUNC     ?= constraints/gabbro_cle.sdc
SDC_DIRS     ?= /opt/signoff
SYNTH_DIR    ?= build/synth
FLOW_DIR     ?= build/flow
PLACE_DIR    ?= build/place
NETLIST      := $(SYNTH_DIR)/$(DESIGN).synth.v

# synthesis

SYNTH_VT     := RVT LVT
VT_TAG_RVT   := R
VT_TAG_LVT   := L
SYNTH_LIBS   := $(foreach vt,$(SYNTH_VT), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS   := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib
MACRO_LEFS   := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeregfile_64x64.lef
SYNTH_LEFS   := $(LEF_DIR)/asap7_tech_1x_201209.lef \
                $(foreach vt,$(SYNTH_VT),$(LEF_DIR)/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef) $(MACRO_LEFS)

# DFFHQx4 and DFFLQx4 have no scan twin; the rest is the platform's own list. Scan flops are
# barred from synthesis only, so that repair can size them once the flops are swapped.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
SYNTH_DONT_USE := $(DONT_USE) SDF*

$(NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FUNC)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	NUM_CORES=$(NUM_CORES) \
	SYNTH_TOP=$(DESIGN) \
	SYNTH_RTL_FILES="$(RTL_FILES)" \
	SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_SDC_DIRS="$(SDC_DIRS)" \
	SYNTH_LIB_FILES="$(SYNTH_LIBS)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEF_FILES="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_STAGES=$(SYNTH_DIR)/stages \
	SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	SYNTH_NETLIST=$@.tmp \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	mv $@.tmp $@

.PHONY: synth
synth: $(NETLIST)

# layout: OpenROAD-flow-scripts with laypnr as its OpenROAD, from the netlist above

LAYPNR      ?= /usr/local/bin/laypnr
ORFS_WORK   := $(abspath $(FLOW_DIR))/orfs
FLOW_VARIANT ?= base
# the flow's design settings; a speed grade names its own file, which includes flow/config.mk
DESIGN_CONFIG_FILE ?= flow/config.mk
RESULTS     := $(ORFS_WORK)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
LOGS        := $(ORFS_WORK)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT)
CHAIN_FILE  := $(abspath $(FLOW_DIR))/scan_chains.txt
PLACED_DEF  := $(PLACE_DIR)/$(DESIGN).placed.def

# the flow would redo synthesis on every call unless its netlist and SDC count as old (-o)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ORFS_WORK) DESIGN_CONFIG=$(abspath $(DESIGN_CONFIG_FILE)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(SDC_FUNC)) \
  DONT_USE_CELLS="$(DONT_USE)" SCAN_CHAIN_FILE=$(CHAIN_FILE) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# copied whenever they differ, so that a switch of files counts too
$(RESULTS)/1_2_yosys.v: $(NETLIST) FORCE
	mkdir -p $(RESULTS)
	cmp -s $< $@ || cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(SDC_FUNC) FORCE
	mkdir -p $(RESULTS)
	cmp -s $< $@ || cp $< $@

.PHONY: FORCE
FORCE:

# a stage whose inputs, own scripts or command-line settings changed in content is run again, and the
# stages after it with it; dates are not compared, since a new checkout dates every file anew
CONFIG_VARIABLES = $(foreach name,CTS_TRUNK_ON_NOTCH HOLD_DELAY_CELLS SRAM_CLOCK_TAP_LEVELS HOLD_SLACK_MARGIN NUM_CORES,$(name)=$($(name)))
STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_3_place_gp 4_1_cts 5_1_grt
STAGE_INPUTS_1_synth               := $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
STAGE_INPUTS_2_1_floorplan         := flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/outline.tcl
STAGE_INPUTS_2_2_floorplan_macro   := flow/macros.tcl
STAGE_INPUTS_2_3_floorplan_tapcell := flow/taps.tcl
STAGE_INPUTS_2_4_floorplan_pdn     := flow/pdn.tcl flow/scan_swap.tcl flow/scan_domains.tcl
STAGE_INPUTS_3_3_place_gp          := flow/global_place_post.tcl flow/scan_stitch.tcl flow/checks.tcl
STAGE_INPUTS_4_1_cts               := flow/cts_pre.tcl flow/cts_post.tcl flow/modes.tcl
STAGE_INPUTS_5_1_grt               := flow/grt_pre.tcl flow/grt_post.tcl flow/modes.tcl
# a variant's own settings file and hook scripts count towards the stage that reads them
STAGE_INPUTS_2_1_floorplan         += $(filter-out flow/config.mk,$(DESIGN_CONFIG_FILE)) $(EXTRA_INPUTS_2_1_floorplan)
$(foreach stage,$(filter-out 2_1_floorplan,$(STAGES)),$(eval STAGE_INPUTS_$(stage) += $(EXTRA_INPUTS_$(stage))))

.PHONY: stale-stages
stale-stages: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	@previous=""; $(foreach stage,$(STAGES), \
	  digest=$$( { echo "$$previous"; echo "$(CONFIG_VARIABLES)"; sha256sum $(STAGE_INPUTS_$(stage)) | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1); \
	  previous=$$digest; \
	  if [ -f $(RESULTS)/$(stage).odb ] && [ "$$(cat $(RESULTS)/$(stage).inputs 2>/dev/null)" != "$$digest" ]; then \
	    echo "$(stage): inputs changed, run again"; rm -f $(RESULTS)/$(stage).odb; \
	  fi; \
	  echo $$digest > $(RESULTS)/$(stage).inputs;)

.PHONY: floorplan place
floorplan: stale-stages
	$(ORFS) floorplan

# through detailed placement
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: stale-stages
	$(ORFS) place

# CI: through global placement, whose hook stops on failed checks, then constraints that named
# nothing in any stage's log, then the netlist for the equivalence check
.PHONY: ci-place
ci-place: stale-stages
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	@if grep -HE '\[WARNING STA-[0-9]+\].*(not found|names nothing|does nothing|matched no|no matches)' $(LOGS)/1_*.log $(LOGS)/2_*.log $(LOGS)/3_*.log; then \
	  echo "constraints name objects that the netlist lacks"; exit 1; fi
	mkdir -p $(FLOW_DIR)/eqcheck/in
	FLOW_DB=$(RESULTS)/3_3_place_gp.odb FLOW_OUT=$(abspath $(FLOW_DIR))/eqcheck/in/placed.v \
	  $(LAYPNR) -exit -no_splash flow/write_netlist.tcl > $(FLOW_DIR)/write_netlist.log 2>&1

.PHONY: placed-def
placed-def: $(PLACED_DEF)
$(PLACED_DEF): $(RESULTS)/3_place.odb
	mkdir -p $(PLACE_DIR)
	FLOW_DB=$< FLOW_OUT=$(abspath $@) $(LAYPNR) -exit -no_splash flow/write_def.tcl > $(FLOW_DIR)/write_def.log 2>&1

# timing, electrical limits and a trial global route of the placed design
.PHONY: place-report
place-report: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_6_place_report

# picture of the placed DEF (openroad draws; laypnr does not)
.PHONY: placed-image
placed-image: $(PLACED_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(abspath $(PLACED_DEF)) FLOW_IMAGE=$(abspath $(FLOW_DIR))/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/placed_image.tcl > $(FLOW_DIR)/placed_image.log 2>&1

# equivalence of the netlist after global placement (scan stitched) with the RTL; scan_en held at 0 and
# the scan outputs taken off both designs. eqcheck refuses paths through links and inputs in its own folder.
EQ_DIR   := $(FLOW_DIR)/eqcheck
EQ_LIBS  := $(foreach vt,RVT LVT SLVT, \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) $(MACRO_LIBS)
EQ_WALL  ?= 1800

.PHONY: equivalence
equivalence: ci-place
	rm -rf $(EQ_DIR)/in/stages $(EQ_DIR)/in/ref.v* $(EQ_DIR)/in/candidate.v
	gatesyn ref --top $(DESIGN) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQ_DIR)/ref_findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	python3 tools/eqcheck_netlist.py $(EQ_DIR)/in/placed.v $(EQ_DIR)/in/candidate.v $(DESIGN) scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(foreach lib,$(EQ_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_hi', 'clk_lo', 'clk_scan', 'clk_ring']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQ_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log" ) > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml

# clock tree and the repair after it, in every mode
.PHONY: cts route final gds clock-report route-report
cts: stale-stages
	$(ORFS) cts

# global routing with repair, detailed routing, filler cells
route: stale-stages
	$(ORFS) route

# extraction and the final report, then the routed DEF for sign-off
FINAL_DIR := build/final
final: stale-stages
	$(ORFS) $(LOGS)/6_report.log $(RESULTS)/6_final.sdc
	mkdir -p $(FINAL_DIR)
	FLOW_DB=$(RESULTS)/6_final.odb FLOW_OUT=$(abspath $(FINAL_DIR))/$(DESIGN).def \
	  $(LAYPNR) -exit -no_splash flow/write_def.tcl > $(FLOW_DIR)/write_final_def.log 2>&1

# the flow's merge of cell and macro layouts with KLayout
gds: final
	$(ORFS) $(RESULTS)/6_final.gds
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN).gds

# insertion and skew of clk_core at the slow corner on the final layout, in both rate modes
CLOCK_STAGE         ?= 6_final
CLOCK_MAX_INSERTION ?= 350
CLOCK_MAX_SKEW      ?= 80
CLOCK_SPEF          ?=
CLOCK_TAG           ?=
clock-report:
	for mode in func_hi func_lo; do \
	  CLE_MODE=$$mode CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	    $(ORFS) run CORNERS=slow RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=6_clock_$${mode}$(CLOCK_TAG) \
	    > $(FLOW_DIR)/clock_$${mode}$(CLOCK_TAG).log 2>&1; status=$$?; \
	  grep -E '^(clock report|clk_core sinks|insertion|skew|registers|  SRAM|PASS|FAIL)' $(FLOW_DIR)/clock_$${mode}$(CLOCK_TAG).log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# clk_core's tree traced sink by sink at the slow corner, for review (flow/review/clock_trace.tcl)
TRACE_DB   ?= $(RESULTS)/6_final.odb
TRACE_SPEF ?= $(RESULTS)/6_final.spef
TRACE_MODE ?= func_hi
TRACE_OUT  ?= $(FLOW_DIR)/clock_trace_$(TRACE_MODE).tsv
.PHONY: clock-trace
clock-trace:
	rm -f $(TRACE_OUT) && mkdir -p $(dir $(TRACE_OUT))
	CLE_MODE=$(TRACE_MODE) TRACE_DB=$(abspath $(TRACE_DB)) TRACE_SPEF=$(abspath $(TRACE_SPEF)) TRACE_OUT=$(abspath $(TRACE_OUT)) \
	  $(ORFS) run CORNERS=slow RUN_SCRIPT=$(abspath flow/review/clock_trace.tcl) RUN_LOG_NAME_STEM=6_clock_trace_$(TRACE_MODE) \
	  > $(TRACE_OUT:.tsv=.log) 2>&1 || { tail -20 $(TRACE_OUT:.tsv=.log); exit 1; }
	grep -q '^clock trace:' $(TRACE_OUT:.tsv=.log) || { tail -20 $(TRACE_OUT:.tsv=.log); exit 1; }
	grep '^clock trace:' $(TRACE_OUT:.tsv=.log)

# setup, hold and electrical limits of the final layout, one mode and one corner a session
route-report:
	for mode in func_hi func_lo scan_shift; do for corner in slow fast; do \
	  CLE_MODE=$$mode $(ORFS) run CORNERS=$$corner RUN_SCRIPT=$(abspath flow/route_report.tcl) \
	    RUN_LOG_NAME_STEM=6_route_$${mode}_$$corner > $(FLOW_DIR)/route_$${mode}_$$corner.log 2>&1 || exit 1; \
	  grep -E '^(mode|tns|electrical|cells by)' $(FLOW_DIR)/route_$${mode}_$$corner.log; \
	done; done
