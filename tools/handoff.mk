# hand-off views of the routed block, each from the final database

# release 1.1's views, from the ECO's database, unless HANDOFF_RELEASE=1.0 asks for release 1.0's,
# HANDOFF_RELEASE=1.2 for the 112 Gb/s grade's, HANDOFF_RELEASE=1.3 for the layout with spares or
# HANDOFF_RELEASE=1.4 for the clamp flags' metal-only ECO on it, HANDOFF_RELEASE=1.5 for the derivative on
# 256x256 SRAMs, HANDOFF_RELEASE=1.6 for its layout with the idle power recovered, and HANDOFF_RELEASE=1.6.2,
# 1.4.2 or 1.2.2 for the layouts with the reset mends
HANDOFF_RELEASE  ?= 1.1
HANDOFF_DIR      := build/handoff-$(HANDOFF_RELEASE)
HANDOFF_WORK     := build/handoff_work-$(HANDOFF_RELEASE)
HANDOFF_THREADS  := 4
HANDOFF_MODES    := func_hi func_lo scan_shift
HANDOFF_CORNERS  := SS FF

# the live layout, or a folder that holds 6_final.odb, 6_final.def and the GDS of an earlier one
HANDOFF_SNAPSHOT ?=
HANDOFF_SDC      := $(SDC_FUNC)
HANDOFF_CLOCK_MUX_PLUSARGS :=
HANDOFF_CLOCK_MUX_ARGS :=
ifeq ($(HANDOFF_SNAPSHOT)$(HANDOFF_RELEASE),1.2)
HANDOFF_DB  := $(GRADE_RESULTS)/6_final.odb
HANDOFF_DEF := $(GRADE_FINAL_DEF)
HANDOFF_GDS := $(GRADE_DIR)/final/$(DESIGN).gds
HANDOFF_SDC := $(GRADE_SDC)
HANDOFF_CLOCK_MUX_PLUSARGS := $(GRADE_CLOCK_PLUSARGS) +min_phase_fs=$(GRADE_MIN_PHASE_FS)
else ifeq ($(HANDOFF_SNAPSHOT)$(HANDOFF_RELEASE),1.3)
HANDOFF_DB  := $(SPARES_RESULTS)/6_final.odb
HANDOFF_DEF := $(SPARES_FINAL_DEF)
HANDOFF_GDS := $(SPARES_DIR)/final/$(DESIGN).gds
HANDOFF_PARASITICS := build/signoff/$(DESIGN)_$(SPARES)/parasitics
else ifeq ($(HANDOFF_SNAPSHOT)$(HANDOFF_RELEASE),1.4)
HANDOFF_DB  := $(abspath build/eco/clamp_flags/flow)/orfs/results/asap7/$(DESIGN)/clamp_flags/6_final.odb
HANDOFF_DEF := build/eco/clamp_flags/final/$(DESIGN).def
HANDOFF_GDS := build/eco/clamp_flags/final/$(DESIGN).gds
HANDOFF_PARASITICS := build/signoff/$(DESIGN)_clamp_flags/parasitics
else ifeq ($(HANDOFF_SNAPSHOT)$(HANDOFF_RELEASE),1.5)
HANDOFF_DB  := $(abspath build/wide_sram/flow)/orfs/results/asap7/$(DESIGN)/wide_sram/6_final.odb
HANDOFF_DEF := build/wide_sram/final/$(DESIGN).def
HANDOFF_GDS := build/wide_sram/final/$(DESIGN).gds
HANDOFF_SDC := constraints/$(DESIGN)_wide_sram.sdc
HANDOFF_PARASITICS := build/signoff/$(DESIGN)_wide_sram/parasitics
MACRO_LIBS  := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeregfile_64x64.lib
else ifeq ($(HANDOFF_SNAPSHOT)$(HANDOFF_RELEASE),1.6)
HANDOFF_DB  := $(abspath build/low_power/flow)/orfs/results/asap7/$(DESIGN)/low_power/6_final.odb
HANDOFF_DEF := build/low_power/final/$(DESIGN).def
HANDOFF_GDS := build/low_power/final/$(DESIGN).gds
HANDOFF_SDC := constraints/$(DESIGN)_wide_sram.sdc
HANDOFF_PARASITICS := build/signoff/$(DESIGN)_low_power/parasitics
MACRO_LIBS  := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeregfile_64x64.lib
else ifeq ($(HANDOFF_SNAPSHOT)$(HANDOFF_RELEASE),1.6.2)
HANDOFF_DB  := $(abspath build/reset_mend/1.6/flow)/orfs/results/asap7/$(DESIGN)/low_power/6_final.odb
HANDOFF_DEF := build/reset_mend/1.6/final/$(DESIGN).def
HANDOFF_GDS := build/reset_mend/1.6/final/$(DESIGN).gds
HANDOFF_SDC := constraints/$(DESIGN)_wide_sram.sdc
HANDOFF_PARASITICS := build/signoff/$(DESIGN)_reset_1.6/parasitics
HANDOFF_CLOCK_MUX_ARGS := CLOCK_MUX_RTL=$(abspath build/reset_mend/1.6)/src/rtl CLOCK_MUX_RESET_RUNS_LO=1
MACRO_LIBS  := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeregfile_64x64.lib
else ifeq ($(HANDOFF_SNAPSHOT)$(HANDOFF_RELEASE),1.4.2)
HANDOFF_DB  := $(abspath build/reset_mend/1.4/flow)/orfs/results/asap7/$(DESIGN)/spares/6_final.odb
HANDOFF_DEF := build/reset_mend/1.4/final/$(DESIGN).def
HANDOFF_GDS := build/reset_mend/1.4/final/$(DESIGN).gds
HANDOFF_PARASITICS := build/signoff/$(DESIGN)_reset_1.4/parasitics
HANDOFF_CLOCK_MUX_ARGS := CLOCK_MUX_RTL=$(abspath build/reset_mend/1.4/src)/rtl CLOCK_MUX_RESET_RUNS_LO=1
else ifeq ($(HANDOFF_SNAPSHOT)$(HANDOFF_RELEASE),1.2.2)
HANDOFF_DB  := $(abspath build/reset_mend/1.2/flow)/orfs/results/asap7/$(DESIGN)/112g/6_final.odb
HANDOFF_DEF := build/reset_mend/1.2/final/$(DESIGN).def
HANDOFF_GDS := build/reset_mend/1.2/final/$(DESIGN).gds
HANDOFF_SDC := $(GRADE_SDC)
HANDOFF_PARASITICS := build/signoff/$(DESIGN)_reset_1.2/parasitics
HANDOFF_CLOCK_MUX_PLUSARGS := $(GRADE_CLOCK_PLUSARGS) +min_phase_fs=$(GRADE_MIN_PHASE_FS)
HANDOFF_CLOCK_MUX_ARGS := CLOCK_MUX_RTL=$(abspath build/reset_mend/1.2/src)/rtl CLOCK_MUX_RESET_RUNS_LO=1
else ifeq ($(HANDOFF_SNAPSHOT)$(HANDOFF_RELEASE),1.0)
HANDOFF_DB  := $(ORFS_WORK)/results/asap7/$(DESIGN)/base/6_final.odb
HANDOFF_DEF := $(FINAL_DIR)/$(DESIGN).def
HANDOFF_GDS := $(FINAL_DIR)/$(DESIGN).gds
else ifeq ($(HANDOFF_SNAPSHOT),)
HANDOFF_DB  := $(ECO_RESULTS)/6_final.odb
HANDOFF_DEF := $(ECO_FINAL_DEF)
HANDOFF_GDS := $(ECO_FINAL_DIR)/$(DESIGN).gds
else
HANDOFF_DB  := $(abspath $(HANDOFF_SNAPSHOT))/6_final.odb
HANDOFF_DEF := $(HANDOFF_SNAPSHOT)/6_final.def
HANDOFF_GDS := $(HANDOFF_SNAPSHOT)/$(DESIGN).gds
endif

# rewritten whenever the source files change in content, so that a switch of layouts counts too
HANDOFF_SOURCE := $(HANDOFF_WORK)/source.txt
$(HANDOFF_SOURCE): FORCE
	mkdir -p $(@D)
	sha256sum $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

HANDOFF_DB_NAME := $(patsubst $(CURDIR)/%,%,$(HANDOFF_DB))
HANDOFF_LAYPNR = $(LAYPNR) -threads $(HANDOFF_THREADS) -exit -no_splash
HANDOFF_VIEWS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))
HANDOFF_FILES  := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).physical.v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN).$(corner).spef) \
                  $(foreach view,$(HANDOFF_VIEWS),$(DESIGN).$(view).lib) \
                  $(foreach mode,$(HANDOFF_MODES),$(DESIGN).$(mode).sdc) clock_mux_sim.rpt

# Liberty of one corner; the sequential views lose the when condition of the ICG clock arcs, as at
# sign-off, because a gate whose enable is held would otherwise pass no clock edge
handoff_libs = $(foreach vt,RVT LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(abspath $(HANDOFF_WORK))/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(MACRO_LIBS)

$(abspath $(HANDOFF_WORK))/lib/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@

.PHONY: handoff views-check
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_DIR)/MANIFEST

# layout
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_SOURCE)
	mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_SOURCE) flow/handoff/abstract.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)/abstract
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_WORK=$(HANDOFF_WORK)/abstract HANDOFF_LEF=$@ \
	  $(HANDOFF_LAYPNR) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract/abstract.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/abstract/abstract.log; exit 1)

$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).physical.v &: $(HANDOFF_SOURCE) flow/handoff/netlists.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)/netlists
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_DIR)/$(DESIGN).physical.v \
	  $(HANDOFF_LAYPNR) flow/handoff/netlists.tcl > $(HANDOFF_WORK)/netlists/netlists.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/netlists/netlists.log; exit 1)

# Parasitics: the router's extraction, one for both corners, or from release 1.3 on the sign-off's own
# of each corner, so that the views are timed on what was signed off (run the sign-off first)
HANDOFF_PARASITICS ?=
ifeq ($(HANDOFF_PARASITICS),)
HANDOFF_SPEF := $(HANDOFF_WORK)/extract/$(DESIGN).spef
HANDOFF_SPEF_SS := $(HANDOFF_SPEF)
HANDOFF_SPEF_FF := $(HANDOFF_SPEF)
$(HANDOFF_SPEF): $(HANDOFF_SOURCE) flow/handoff/extract.tcl
	mkdir -p $(@D)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(HANDOFF_LAYPNR) flow/handoff/extract.tcl > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; exit 1)
else
HANDOFF_SPEF_SS := $(HANDOFF_WORK)/parasitics/SS.spef
HANDOFF_SPEF_FF := $(HANDOFF_WORK)/parasitics/FF.spef
$(HANDOFF_WORK)/parasitics/%.spef: $(HANDOFF_SOURCE) FORCE
	@test -f $(HANDOFF_PARASITICS)/$*.spef || { echo "handoff: no $(HANDOFF_PARASITICS)/$*.spef, run the release's sign-off first"; exit 1; }
	mkdir -p $(@D)
	cmp -s $(HANDOFF_PARASITICS)/$*.spef $@ || cp $(HANDOFF_PARASITICS)/$*.spef $@
endif

define handoff_spef
$(HANDOFF_DIR)/$(DESIGN).$(1).spef: $(HANDOFF_SPEF_$(1))
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(corner))))

# timing views, one mode and one corner a session, from the constraints less their drivers
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/views/$(DESIGN).undriven.sdc
$(HANDOFF_VIEW_SDC): $(HANDOFF_SDC)
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	grep -q '^ *set_driving_cell' $<

# the drivers alone, for a second flat report that compares with the sign-off's
HANDOFF_DRIVERS_SDC := $(HANDOFF_WORK)/views/$(DESIGN).drivers.sdc
$(HANDOFF_DRIVERS_SDC): $(HANDOFF_SDC)
	mkdir -p $(@D)
	grep '^ *set_driving_cell' $< > $@

define handoff_view
$(HANDOFF_DIR)/$(DESIGN).$(1).$(2).lib $(HANDOFF_WORK)/views/$(1).$(2)/flat.rpt &: $(HANDOFF_SOURCE) $(HANDOFF_SPEF_$(2)) $(HANDOFF_VIEW_SDC) $(HANDOFF_DRIVERS_SDC) flow/handoff/views.tcl $(call handoff_libs,$(2))
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/views/$(1).$(2)
	CLE_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_DB=$(HANDOFF_DB) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF_$(2)) HANDOFF_SDC=$(HANDOFF_VIEW_SDC) HANDOFF_WORK=$(HANDOFF_WORK)/views/$(1).$(2) \
	  HANDOFF_DRIVERS_SDC=$(HANDOFF_DRIVERS_SDC) \
	  HANDOFF_LIB=$(HANDOFF_DIR)/$(DESIGN).$(1).$(2).lib \
	  $(HANDOFF_LAYPNR) flow/handoff/views.tcl > $(HANDOFF_WORK)/views/$(1).$(2)/views.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/views/$(1).$(2)/views.log; exit 1)
	grep '^view ' $(HANDOFF_WORK)/views/$(1).$(2)/views.log

# the constraints as the timer holds them at one corner, with the arrivals behind their port budgets
$(HANDOFF_WORK)/released/$(1).$(2)/constraints.sdc $(HANDOFF_WORK)/released/$(1).$(2)/arrivals.tsv &: $(HANDOFF_SOURCE) $(HANDOFF_SPEF_$(2)) $(HANDOFF_SDC) flow/handoff/released.tcl $(call handoff_libs,$(2))
	mkdir -p $(HANDOFF_WORK)/released/$(1).$(2)
	CLE_MODE=$(1) HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF_$(2)) \
	  HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_WORK=$(HANDOFF_WORK)/released/$(1).$(2) \
	  $(HANDOFF_LAYPNR) flow/handoff/released.tcl > $(HANDOFF_WORK)/released/$(1).$(2)/released.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/released/$(1).$(2)/released.log; exit 1)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(mode),$(corner)))))

# released constraints, one file a mode, port budgets as numbers at each corner
$(HANDOFF_DIR)/$(DESIGN).%.sdc: scripts/release_sdc.py \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/released/%.$(corner)/constraints.sdc $(HANDOFF_WORK)/released/%.$(corner)/arrivals.tsv)
	mkdir -p $(@D)
	$(PYTHON) scripts/release_sdc.py --mode $* --database $(HANDOFF_DB_NAME) --output $@ \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_WORK)/released/$*.$(corner)/constraints.sdc $(HANDOFF_WORK)/released/$*.$(corner)/arrivals.tsv)

# clock mux switching simulation, by its own target
$(HANDOFF_DIR)/clock_mux_sim.rpt: $(RTL_FILES) $(wildcard tests/clock_mux/*)
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory clock-mux-sim CLOCK_MUX_PLUSARGS="$(HANDOFF_CLOCK_MUX_PLUSARGS)" $(HANDOFF_CLOCK_MUX_ARGS) \
	  CLOCK_MUX_WORK=$(abspath $(HANDOFF_WORK))/clock_mux > $(HANDOFF_WORK)/clock_mux_sim.rpt 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/clock_mux_sim.rpt; exit 1)
	cp $(HANDOFF_WORK)/clock_mux_sim.rpt $@

$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	( echo "gabbro_cle release $(HANDOFF_RELEASE) hand-off views, from $(HANDOFF_DB_NAME) (written $$(date -r $(HANDOFF_DB) '+%Y-%m-%d %H:%M'))"; \
	  echo "and its GDS $(HANDOFF_GDS). Corners: SS slow, FF fast; $(if $(HANDOFF_PARASITICS),each with the sign-off's own extraction ($(HANDOFF_PARASITICS)),one extraction serves both, since the kit has one set of rules)."; \
	  echo; \
	  printf '%-34s %s\n' $(DESIGN).gds "merged and filled GDS, as signed off (a copy of $(HANDOFF_GDS))"; \
	  printf '%-34s %s\n' $(DESIGN).lef "abstract: L-shaped die as its bounding box, obstructions on M1 to M7 over the L only, pins as routed"; \
	  printf '%-34s %s\n' $(DESIGN).v "netlist without taps, fill and decap cells"; \
	  printf '%-34s %s\n' $(DESIGN).physical.v "netlist with every cell and the supply connections"; \
	  $(foreach corner,$(HANDOFF_CORNERS),printf '%-34s %s\n' $(DESIGN).$(corner).spef "parasitics $(if $(HANDOFF_PARASITICS),of the sign-off's extraction,extracted from the database), $(corner) corner";) \
	  $(foreach view,$(HANDOFF_VIEWS),printf '%-34s %s\n' $(DESIGN).$(view).lib "timing model, $(subst ., mode at ,$(view)) with its SPEF; delay arcs underated, setup and hold derated";) \
	  $(foreach mode,$(HANDOFF_MODES),printf '%-34s %s\n' $(DESIGN).$(mode).sdc "released constraints of $(mode), port budgets as numbers at SS or FF (CLE_CORNER)";) \
	  printf '%-34s %s\n' clock_mux_sim.rpt "clock mux switching simulation on the RTL (make clock-mux-sim)"; \
	  echo; \
	  echo "Leakage, internal energy and any arc through an SRAM rest on the macros' typical-only views and are estimates." ) > $@

# the views against the routed DEF and against flat timing of each mode and corner
views-check:
	$(PYTHON) scripts/check_views.py --sdc $(HANDOFF_SDC) --lef $(HANDOFF_DIR)/$(DESIGN).lef --def $(HANDOFF_DEF) \
	  $(foreach view,$(HANDOFF_VIEWS),--view $(HANDOFF_DIR)/$(DESIGN).$(view).lib $(HANDOFF_WORK)/views/$(view)/flat.rpt) \
	  > $(HANDOFF_WORK)/views_check.rpt; status=$$?; cat $(HANDOFF_WORK)/views_check.rpt; exit $$status

# each view's port slack, with the constraints' drivers, against the sign-off's own on the same layout
# (SIGNOFF_RUN, the sign-off's output folder)
SIGNOFF_RUN            ?=
SIGNOFF_PORT_TOLERANCE ?= 2
.PHONY: views-signoff-ports
views-signoff-ports:
	@test -n "$(SIGNOFF_RUN)" || { echo "views-signoff-ports: FAIL, SIGNOFF_RUN names no sign-off output folder"; exit 1; }
	$(PYTHON) scripts/compare_signoff_ports.py --views $(HANDOFF_WORK)/views --report flat_driven.rpt --signoff $(SIGNOFF_RUN) \
	  --tolerance $(SIGNOFF_PORT_TOLERANCE) $(HANDOFF_VIEWS) > $(HANDOFF_WORK)/signoff_ports.rpt; status=$$?; \
	  cat $(HANDOFF_WORK)/signoff_ports.rpt; exit $$status

# The scan inputs' hold to their first registers in one mode and corner, timed by the place-and-route
# tool (which makes the views) and by OpenROAD (which the sign-off runs), on the same libraries,
# parasitics and constraints as the views' flat timing with drivers, each with the clock reconvergence
# pessimism that it removes (flow/review/port_crpr.tcl). OpenROAD reads the routed DEF.
PORT_CRPR_MODE   ?= func_hi
PORT_CRPR_CORNER ?= FF
PORT_CRPR_PORTS  ?= $(foreach bit,$(shell seq 0 15),scan_in[$(bit)])
PORT_CRPR_DIR    := $(HANDOFF_WORK)/port_crpr/$(PORT_CRPR_MODE).$(PORT_CRPR_CORNER)
PORT_CRPR_LEFS   := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach tag,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                    $(patsubst $(LIB_DIR)/%.lib,$(LEF_DIR)/%.lef,$(MACRO_LIBS))
PORT_CRPR_ENV = CLE_MODE=$(PORT_CRPR_MODE) PORT_CRPR_LIBS="$(call handoff_libs,$(PORT_CRPR_CORNER))" \
  PORT_CRPR_SPEF=$(abspath $(HANDOFF_SPEF_$(PORT_CRPR_CORNER))) \
  PORT_CRPR_SDCS="$(abspath $(HANDOFF_VIEW_SDC) $(HANDOFF_DRIVERS_SDC))" PORT_CRPR_PORTS="$(PORT_CRPR_PORTS)" \
  PORT_CRPR_ENDS=$(abspath $(PORT_CRPR_DIR))/ends.txt
.PHONY: views-port-crpr
views-port-crpr: $(HANDOFF_VIEW_SDC) $(HANDOFF_DRIVERS_SDC) $(HANDOFF_SPEF_$(PORT_CRPR_CORNER)) $(call handoff_libs,$(PORT_CRPR_CORNER))
	rm -rf $(PORT_CRPR_DIR) && mkdir -p $(PORT_CRPR_DIR)
	$(PORT_CRPR_ENV) PORT_CRPR_TIMER=pnr PORT_CRPR_DB=$(HANDOFF_DB) PORT_CRPR_OUT=$(abspath $(PORT_CRPR_DIR))/pnr.tsv \
	  $(HANDOFF_LAYPNR) flow/review/port_crpr.tcl > $(PORT_CRPR_DIR)/pnr.log 2>&1 \
	  || { tail -20 $(PORT_CRPR_DIR)/pnr.log; exit 1; }
	$(PORT_CRPR_ENV) PORT_CRPR_TIMER=openroad PORT_CRPR_DB= PORT_CRPR_LEFS="$(PORT_CRPR_LEFS)" \
	  PORT_CRPR_DEF=$(abspath $(HANDOFF_DEF)) PORT_CRPR_OUT=$(abspath $(PORT_CRPR_DIR))/openroad.tsv \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit -no_splash flow/review/port_crpr.tcl > $(PORT_CRPR_DIR)/openroad.log 2>&1 \
	  || { tail -20 $(PORT_CRPR_DIR)/openroad.log; exit 1; }
	$(PYTHON) scripts/compare_port_crpr.py $(PORT_CRPR_DIR)/pnr.tsv $(PORT_CRPR_DIR)/openroad.tsv | tee $(PORT_CRPR_DIR)/compare.txt
