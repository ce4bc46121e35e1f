# ============================================================================
# Makefile : Singleton-BRV flow through placement
# ============================================================================

LEVEL    ?= brv_engine
SLOTS    ?=
BUILD    ?= build
OUT      := $(BUILD)/$(LEVEL)
ENGINE   := $(BUILD)/brv_engine

OPENROAD := openroad -exit -no_splash
YOSYS    := yosys
KLAYOUT  := klayout -zz
MODES    := func bist shift
CORNERS  := SS TT FF
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7

SHARED_RTL := rtl/brv_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
ENGINE_RTL ?= $(sort $(wildcard rtl/engine/*.sv))
TOP_RTL    ?= $(sort $(wildcard rtl/top/*.sv))

ifeq ($(LEVEL),brv_engine)
RTL_FILES  := $(SHARED_RTL) $(ENGINE_RTL)
LEVEL_DEPS :=
else
RTL_FILES  := $(SHARED_RTL) $(TOP_RTL) $(ENGINE_RTL)
VIEWS      := $(ENGINE)/views
BUDGET     := $(OUT)/budget
LEVEL_DEPS := $(VIEWS)/brv_engine.lef $(foreach corner,$(CORNERS),$(VIEWS)/brv_engine_$(corner).lib $(VIEWS)/brv_engine_$(corner).insertion) \
              $(foreach corner,$(CORNERS),$(BUDGET)/brv_engine_$(corner).lib)
endif

SETTINGS := flow/platform.tcl flow/$(LEVEL).settings.tcl
SDC      := $(sort $(wildcard constraints/$(LEVEL).*.sdc))
ENV      := DESIGN=$(LEVEL) OUT_DIR=$(OUT) FLOW_DIR=flow ENGINE_DIR=$(ENGINE)
# Repair stages of the top read the engine's budget view (flow/budget_view.py)
REPAIR_ENV := $(ENV) ENGINE_VIEW=budget PORT_MARGINS=1

.NOTPARALLEL:
.PHONY: signoff synth floorplan place groute route eco fix fix-route final final-reports bump-sources abstract abstract-corner reports floorplan-check ci-flow all clean FORCE

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage is redone when the hash of its inputs changes, whatever their dates.
# The scratch file carries the shell's id, because the release run stamps
# the engine's keys from two makes at once.
# $(1): files read, $(2): settings given on the command line
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; cat $(1); } | sha256sum > $@.$$$$.new; \
	cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; \
	rm -f $@.$$$$.new
endef

# $(1): log name, $(2): command
define run
	@mkdir -p $(OUT)/logs
	@echo "[$(LEVEL)] $(1)"
	@start=$$(date +%s); \
	$(2) > $(OUT)/logs/$(1).log 2>&1 || { tail -30 $(OUT)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(OUT)/logs/times.txt
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(OUT)/1_synth.v
	@grep -E "^ +[0-9]+ .*cells$$" $(OUT)/synth_stat.rpt | tail -1

$(OUT)/1_synth.key: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(SETTINGS),$(LEVEL) $(SLOTS) $(RTL_FILES) $(PLATFORM))

$(OUT)/1_synth.v: $(OUT)/1_synth.key
	$(call run,1_synth,$(ENV) SLOTS=$(SLOTS) RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl)

# ---------------------------------------------------------------------------
# Floorplan and scan
# ---------------------------------------------------------------------------

floorplan: $(OUT)/2_scan.odb

$(OUT)/2_floorplan.key: $(OUT)/1_synth.v $(LEVEL_DEPS) FORCE
	$(call stamp,$(OUT)/1_synth.v $(LEVEL_DEPS) flow/$(LEVEL).floorplan.tcl $(SETTINGS))

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.key
	$(call run,2_floorplan,$(ENV) $(OPENROAD) flow/$(LEVEL).floorplan.tcl)

$(OUT)/2_scan.key: $(OUT)/2_floorplan.odb FORCE
	$(call stamp,$(OUT)/2_floorplan.odb $(OUT)/1_synth.sync.txt flow/scan.tcl $(SETTINGS))

$(OUT)/2_scan.odb: $(OUT)/2_scan.key
	$(call run,2_scan,$(ENV) $(OPENROAD) flow/scan.tcl)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

place: $(OUT)/3_place.odb reports

$(OUT)/3_place_global.key: $(OUT)/2_scan.odb FORCE
	$(call stamp,$(OUT)/2_scan.odb $(LEVEL_DEPS) flow/place_global.tcl flow/spares.tcl flow/load.tcl $(SDC) $(SETTINGS))

$(OUT)/3_place_global.odb: $(OUT)/3_place_global.key
	$(call run,3_place_global,$(REPAIR_ENV) $(OPENROAD) flow/place_global.tcl)

$(OUT)/3_place.key: $(OUT)/3_place_global.odb FORCE
	$(call stamp,$(OUT)/3_place_global.odb $(LEVEL_DEPS) flow/place.tcl flow/load.tcl $(SDC) $(SETTINGS))

$(OUT)/3_place.odb: $(OUT)/3_place.key
	$(call run,3_place,$(REPAIR_ENV) $(OPENROAD) flow/place.tcl)

# ---------------------------------------------------------------------------
# Reports and picture
# ---------------------------------------------------------------------------

REPORTS := $(foreach mode,$(MODES),$(OUT)/reports/3_place.$(mode).metrics) $(OUT)/3_place.png

reports: $(REPORTS)
	@for mode in $(MODES); do echo "-- $$mode (SS)"; cat $(OUT)/reports/3_place.$$mode.metrics; done

$(OUT)/reports/3_place.key: $(OUT)/3_place.odb FORCE
	$(call stamp,$(OUT)/3_place.odb $(LEVEL_DEPS) flow/report.tcl flow/load.tcl flow/image.py $(SDC) $(SETTINGS))

$(OUT)/reports/3_place.%.metrics: $(OUT)/reports/3_place.key
	$(call run,report_$*,$(ENV) MODE=$* $(OPENROAD) flow/report.tcl)

LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
       $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
       $(PLATFORM)/lef/fakeram_256x128.lef \
       $(PLATFORM)/lef/fakeram7_64x28.lef $(filter %.lef,$(LEVEL_DEPS))

$(OUT)/3_place.png: $(OUT)/reports/3_place.key
	$(call run,image,$(KLAYOUT) -r flow/image.py -rd def_file=$(OUT)/3_place.def -rd lefs="$(LEFS)" \
	  -rd png_file=$@ -rd width=1400)

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

.PHONY: scan scan-sim cts cts-reports

# The top's segments are counted into the engine chains behind them.
ifeq ($(LEVEL),brv_engine)
SCAN_DEPS  :=
SCAN_CLOCK := clk
SIM_ENGINE :=
else
SCAN_DEPS  := $(ENGINE)/4_scan.chains
SCAN_CLOCK := tck
SIM_ENGINE  = --engine-odb $(ENGINE)/$(SIM_STAGE).odb
endif

scan: $(OUT)/4_scan.odb
	@cat $(OUT)/4_scan.rpt

$(OUT)/4_scan.key: $(OUT)/3_place.odb FORCE
	$(call stamp,$(OUT)/3_place.odb $(OUT)/1_synth.sync.txt $(SCAN_DEPS) flow/scan_stitch.tcl $(SETTINGS))

$(OUT)/4_scan.odb: $(OUT)/4_scan.key
	$(call run,4_scan,$(ENV) $(OPENROAD) flow/scan_stitch.tcl)

$(OUT)/4_scan.chains: $(OUT)/4_scan.odb

ifneq ($(LEVEL),brv_engine)
$(ENGINE)/4_scan.chains: FORCE
	$(MAKE) --no-print-directory LEVEL=brv_engine scan
endif

# Shift simulation of the stitched netlist; SIM_STAGE=5_cts takes the tree
# and the hold buffers in too.
SIM_STAGE ?= 4_scan

scan-sim: $(OUT)/$(SIM_STAGE).odb $(OUT)/4_scan.chains
	$(call run,scan_sim_$(SIM_STAGE),python3 scripts/scan_shift_sim.py --design $(LEVEL) \
	  --odb $(OUT)/$(SIM_STAGE).odb --chains $(OUT)/4_scan.chains --clock $(SCAN_CLOCK) $(SIM_ENGINE) \
	  --work $(OUT)/scan_sim/$(SIM_STAGE))
	@grep "^scan shift" $(OUT)/logs/scan_sim_$(SIM_STAGE).log

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

CTS_REPORTS := $(foreach mode,$(MODES),$(OUT)/reports/5_cts.$(mode).metrics)

cts: $(OUT)/5_cts.odb cts-reports

cts-reports: $(CTS_REPORTS)
	@for mode in $(MODES); do echo "-- $$mode"; cat $(OUT)/reports/5_cts.$$mode.metrics; done

$(OUT)/5_cts.key: $(OUT)/4_scan.odb FORCE
	$(call stamp,$(OUT)/4_scan.odb $(LEVEL_DEPS) flow/cts.tcl flow/cts_regions.tcl flow/load.tcl $(SDC) $(SETTINGS))

# The tree is built in the func pass; each later mode repairs its own hold.
$(OUT)/5_cts.odb: $(OUT)/5_cts.key
	$(call run,5_cts_func,$(REPAIR_ENV) PASS=func $(OPENROAD) flow/cts.tcl)
	$(call run,5_cts_bist,$(REPAIR_ENV) PASS=bist $(OPENROAD) flow/cts.tcl)
	$(call run,5_cts_shift,$(REPAIR_ENV) PASS=shift $(OPENROAD) flow/cts.tcl)
	$(call run,5_cts_setup,$(REPAIR_ENV) PASS=setup $(OPENROAD) flow/cts.tcl)

$(OUT)/reports/5_cts.key: $(OUT)/5_cts.odb FORCE
	$(call stamp,$(OUT)/5_cts.odb $(LEVEL_DEPS) flow/cts_report.tcl flow/load.tcl $(SDC) $(SETTINGS))

$(OUT)/reports/5_cts.%.metrics: $(OUT)/reports/5_cts.key
	$(call run,cts_report_$*,$(ENV) MODE=$* $(OPENROAD) flow/cts_report.tcl)

# ---------------------------------------------------------------------------
# Routing and hand-off files
# ---------------------------------------------------------------------------

groute: $(OUT)/6_groute.odb

$(OUT)/6_groute.key: $(OUT)/5_cts.odb FORCE
	$(call stamp,$(OUT)/5_cts.odb $(LEVEL_DEPS) flow/groute.tcl flow/load.tcl $(SDC) $(SETTINGS))

$(OUT)/6_groute.odb: $(OUT)/6_groute.key
	@mkdir -p $(OUT)/reports
	$(call run,6_groute_func,$(REPAIR_ENV) PASS=func $(OPENROAD) flow/groute.tcl)
	$(call run,6_groute_bist,$(REPAIR_ENV) PASS=bist $(OPENROAD) flow/groute.tcl)
	$(call run,6_groute_shift,$(REPAIR_ENV) PASS=shift $(OPENROAD) flow/groute.tcl)
	$(call run,6_groute_setup,$(REPAIR_ENV) PASS=setup $(OPENROAD) flow/groute.tcl)

route: $(OUT)/6_route.odb

$(OUT)/6_route.key: $(OUT)/6_groute.odb FORCE
	$(call stamp,$(OUT)/6_groute.odb $(LEVEL_DEPS) flow/droute.tcl flow/load.tcl $(SETTINGS))

$(OUT)/6_route.odb: $(OUT)/6_route.key
	$(call run,6_route,$(ENV) $(OPENROAD) flow/droute.tcl)

eco: $(OUT)/6_eco.odb

$(OUT)/6_eco.key: $(OUT)/6_route.odb FORCE
	$(call stamp,$(OUT)/6_route.odb $(LEVEL_DEPS) flow/eco.tcl flow/eco_apply.tcl flow/load.tcl $(SDC) $(SETTINGS))

$(OUT)/6_eco.odb: $(OUT)/6_eco.key
	$(call run,6_eco,$(REPAIR_ENV) $(OPENROAD) flow/eco.tcl)
	$(call run,6_eco_apply,$(ENV) $(OPENROAD) flow/eco_apply.tcl)

fix: $(OUT)/6_fix.odb

$(OUT)/6_fix.key: $(OUT)/6_eco.odb FORCE
	$(call stamp,$(OUT)/6_eco.odb $(LEVEL_DEPS) flow/fix.tcl flow/fix_state.tcl flow/eco.tcl flow/eco_apply.tcl flow/trim.tcl flow/load.tcl $(SDC) $(SETTINGS))

# Slew and hold repair by mode on the extracted database and a last func
# pass for setup, then the changes made on the routed ECO database and the
# nets that they touch routed again,
# then flavour swaps for the setup that the repair cost, against the
# engine's own views, and hold buffers taken off paths that still miss.
$(OUT)/6_fix.odb: $(OUT)/6_fix.key
	$(call run,6_fix_func,$(REPAIR_ENV) PASS=func $(OPENROAD) flow/fix.tcl)
	$(call run,6_fix_bist,$(REPAIR_ENV) PASS=bist $(OPENROAD) flow/fix.tcl)
	$(call run,6_fix_shift,$(REPAIR_ENV) PASS=shift $(OPENROAD) flow/fix.tcl)
	$(call run,6_fix_setup,$(REPAIR_ENV) PASS=setup $(OPENROAD) flow/fix.tcl)
	@rm -f $(OUT)/6_fix_trim.names
	$(fix_route)
	$(call run,6_fix_trim_bist,$(ENV) PORT_MARGINS=1 MODE=bist $(OPENROAD) flow/trim.tcl)
	$(call run,6_fix_trim_shift,$(ENV) PORT_MARGINS=1 MODE=shift $(OPENROAD) flow/trim.tcl)
	$(call run,6_fix_trim,$(ENV) PORT_MARGINS=1 MODE=func $(OPENROAD) flow/trim.tcl)
	@if [ -s $(OUT)/6_fix_trim.names ]; then \
	  echo "[$(LEVEL)] route pass again without $$(wc -l < $(OUT)/6_fix_trim.names) hold buffers"; \
	  $(MAKE) --no-print-directory LEVEL=$(LEVEL) BUILD=$(BUILD) fix-route; \
	fi
	cp $(OUT)/6_fix_swapped.odb $@

# The route pass, then flavour swaps against the engine's own views
define fix_route
	@rm -f $(OUT)/6_fix_route.pins
	@for attempt in 1 2 3; do \
	  echo "[$(LEVEL)] 6_fix_route, attempt $$attempt"; \
	  $(ENV) PASS=route $(OPENROAD) flow/fix.tcl > $(OUT)/logs/6_fix_route.$$attempt.log 2>&1 && break; \
	  tail -5 $(OUT)/logs/6_fix_route.$$attempt.log; \
	  if [ ! -s $(OUT)/6_fix_route.pins ] || [ $$attempt -eq 3 ]; then exit 1; fi; \
	done
	$(call run,6_fix_eco,$(ENV) PORT_MARGINS=1 ECO_STAGE=fix $(OPENROAD) flow/eco.tcl)
	$(call run,6_fix_eco_apply,$(ENV) ECO_STAGE=fix $(OPENROAD) flow/eco_apply.tcl)
endef

fix-route:
	$(fix_route)

final: $(OUT)/6_final.gds

$(OUT)/6_final.key: $(OUT)/6_fix.odb FORCE
	$(call stamp,$(OUT)/6_fix.odb $(LEVEL_DEPS) flow/final.tcl flow/pdn_trim.tcl flow/load.tcl $(SETTINGS))

$(OUT)/6_final.odb: $(OUT)/6_final.key
	$(call run,6_final,$(ENV) $(OPENROAD) flow/final.tcl)

# The GDS merges the cells' layouts into the DEF; the SRAM abstracts have no
# layout and stay empty. Its LEF paths are relative to the DEF's folder.
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_64x28.lef
CELL_GDS  := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ifeq ($(LEVEL),brv_engine)
GDS_LEFS  := $(CELL_LEFS)
GDS_FILES := $(CELL_GDS)
else
GDS_LEFS  := $(CELL_LEFS) $(VIEWS)/brv_engine.lef
GDS_FILES := $(CELL_GDS) $(ENGINE)/6_final.gds
endif

# The stream reads a copy of the DEF without the router's short wire stubs,
# which KLayout's DEF reader draws short (flow/def_stream.py).
$(OUT)/6_final.gds: $(OUT)/6_final.odb flow/def_stream.py $(filter $(ENGINE)/6_final.gds,$(GDS_FILES))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(OUT)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(OUT)
	python3 flow/def_stream.py $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(OUT)/6_final.def $(OUT)/6_final.stream.def
	$(call run,6_gds,env GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -rd design_name=$(LEVEL) \
	  -rd in_def=$(OUT)/6_final.stream.def -rd in_files="$(GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(OUT)/6_final.gds -rd tech_file=$(OUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

FINAL_REPORTS := $(foreach mode,$(MODES),$(OUT)/reports/6_final.$(mode).metrics) $(OUT)/6_final.png

final-reports: $(FINAL_REPORTS)
	@for mode in $(MODES); do echo "-- $$mode"; cat $(OUT)/reports/6_final.$$mode.metrics; done

$(OUT)/reports/6_final.key: $(OUT)/6_final.odb FORCE
	$(call stamp,$(OUT)/6_final.odb $(LEVEL_DEPS) flow/final_report.tcl flow/load.tcl flow/image.py $(SDC) $(SETTINGS))

$(OUT)/reports/6_final.%.metrics: $(OUT)/reports/6_final.key
	$(call run,final_report_$*,$(ENV) MODE=$* $(OPENROAD) flow/final_report.tcl)

$(OUT)/6_final.png: $(OUT)/reports/6_final.key
	$(call run,final_image,$(KLAYOUT) -r flow/image.py -rd def_file=$(OUT)/6_final.def -rd lefs="$(LEFS)" \
	  -rd png_file=$@ -rd width=1400)

# Supply feed points of the top's bumps, committed for sign-off
bump-sources:
	$(MAKE) --no-print-directory LEVEL=brv_top $(BUILD)/brv_top/2_floorplan.odb
	DESIGN=brv_top OUT_DIR=$(BUILD)/brv_top FLOW_DIR=flow ENGINE_DIR=$(ENGINE) SOURCES_STAGE=2_floorplan \
	  SOURCES_FILE=signoff/brv_top.bumps.toml $(OPENROAD) flow/bump_sources.tcl

# ---------------------------------------------------------------------------
# Four-state simulation
# ---------------------------------------------------------------------------

.PHONY: fourstate

FOURSTATE_CYCLES ?= 1000

# The top's netlist holds the engine as a black box, so the engine's is linked.
ifeq ($(LEVEL),brv_engine)
FOURSTATE_DEPS := $(OUT)/1_synth.v
else
FOURSTATE_DEPS := $(OUT)/1_synth.v $(ENGINE)/1_synth.v
$(ENGINE)/1_synth.v: FORCE
	$(MAKE) --no-print-directory LEVEL=brv_engine synth
endif

fourstate: $(FOURSTATE_DEPS)
	$(call run,fourstate,python3 scripts/fourstate_sim.py --level $(LEVEL) --build $(BUILD) \
	  --cycles $(FOURSTATE_CYCLES))
	@grep "^fourstate" $(OUT)/logs/fourstate.log

# ---------------------------------------------------------------------------
# Engine views for the top
# ---------------------------------------------------------------------------

abstract: $(ENGINE)/views/brv_engine.lef $(foreach corner,$(CORNERS),$(ENGINE)/views/brv_engine_$(corner).lib)

# Views come from the routed engine; ABSTRACT_STAGE=5_cts lets the top
# start before the engine is routed.
ABSTRACT_STAGE ?= 6_final

$(ENGINE)/abstract.key: $(ENGINE)/$(ABSTRACT_STAGE).odb FORCE
	$(call stamp,$(ENGINE)/$(ABSTRACT_STAGE).odb flow/abstract.tcl flow/view_limits.tcl flow/load.tcl flow/platform.tcl flow/brv_engine.settings.tcl \
	  constraints/brv_engine.func.sdc constraints/brv_engine.ports.sdc)

$(ENGINE)/views/brv_engine_%.lib: $(ENGINE)/abstract.key
	$(MAKE) --no-print-directory LEVEL=brv_engine abstract-corner CORNER=$*

$(ENGINE)/views/brv_engine.lef: $(ENGINE)/views/brv_engine_SS.lib

# The registers' mean insertion delay, written with each corner's model
$(ENGINE)/views/brv_engine_%.insertion: $(ENGINE)/views/brv_engine_%.lib ;

abstract-corner:
	$(call run,abstract_$(CORNER),$(ENV) CORNER=$(CORNER) ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(OPENROAD) flow/abstract.tcl)

# The budget view holds the spine inputs to the engine's own share at SS;
# the other corners are the views as they stand. The tree builder reads the
# registers' mean arrival beside each.
ifneq ($(LEVEL),brv_engine)
$(BUDGET)/brv_engine_SS.lib: $(VIEWS)/brv_engine_SS.lib $(VIEWS)/brv_engine_SS.insertion flow/budget_view.py
	@mkdir -p $(@D)
	python3 flow/budget_view.py --view $< --insertion $(VIEWS)/brv_engine_SS.insertion --out $@
	cp $(VIEWS)/brv_engine_SS.insertion $(BUDGET)/

$(BUDGET)/brv_engine_%.lib: $(VIEWS)/brv_engine_%.lib $(VIEWS)/brv_engine_%.insertion
	@mkdir -p $(@D)
	cp $^ $(@D)/
endif

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Holds the placed design to the floorplan targets; CHECK_ODB may name
# another database.
CHECK_ODB ?= $(OUT)/3_place.odb

floorplan-check: $(if $(filter $(OUT)/3_place.odb,$(CHECK_ODB)),$(OUT)/3_place.odb)
	@mkdir -p $(OUT)/reports
	$(ENV) CHECK_ODB=$(CHECK_ODB) REPORT=$(OUT)/reports/floorplan_check.rpt $(OPENROAD) flow/floorplan_check.tcl

# Engine through global placement, for CI
ci-flow:
	$(MAKE) --no-print-directory LEVEL=brv_engine $(ENGINE)/3_place_global.odb
	@for mode in $(MODES); do \
	  DESIGN=brv_engine OUT_DIR=$(ENGINE) FLOW_DIR=flow MODE=$$mode $(OPENROAD) flow/ci_check.tcl \
	    > $(ENGINE)/logs/ci_check_$$mode.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|ci checks)" $(ENGINE)/logs/ci_check_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# ---------------------------------------------------------------------------
# Own figures and flat timing
# ---------------------------------------------------------------------------

.PHONY: figures netlist flat-timing

# Utilization, SLVT share and clock arrivals, one session for each corner.
# A routed database needs FIGURES_SPEF, with CORNER standing for the corner.
# At the top the spine budget report of both sign-off databases follows.
FIGURES_ODB     ?= $(OUT)/5_cts.odb
FIGURES_SPEF    ?=
FIGURES_CORNERS ?= SS FF
FIGURES_LIMITS   = TARGET_UTIL_PCT=$(TARGET_UTIL_PCT) UTIL_TOLERANCE=$(UTIL_TOLERANCE) \
                   MAX_SLVT_PCT=$(MAX_SLVT_PCT) MAX_SKEW_PCT=$(MAX_SKEW_PCT)

figures:
	@mkdir -p $(OUT)/reports $(OUT)/logs
	@status=0; for corner in $(FIGURES_CORNERS); do \
	  report=$(OUT)/reports/figures.$$corner.rpt; log=$(OUT)/logs/figures_$$corner.log; rm -f $$report; \
	  echo "[$(LEVEL)] figures $$corner"; start=$$(date +%s); \
	  $(ENV) $(FIGURES_LIMITS) CORNER=$$corner FIGURES_ODB=$(FIGURES_ODB) \
	    FIGURES_SPEF=$$(echo "$(FIGURES_SPEF)" | sed "s/CORNER/$$corner/g") FIGURES_REPORT=$$report \
	    $(OPENROAD) flow/figures.tcl > $$log 2>&1 || status=1; \
	  echo "figures_$$corner $$(( $$(date +%s) - start )) s" >> $(OUT)/logs/times.txt; \
	  if [ -f $$report ]; then cat $$report; else grep -E "^(Error|\[ERROR)" $$log || tail -5 $$log; fi; \
	done; \
	$(if $(filter brv_top,$(LEVEL)),$(MAKE) --no-print-directory budget || status=1;) \
	exit $$status

# Netlist of a stage database, to link flat before the sign-off netlists exist
NETLIST_ODB ?= $(OUT)/5_cts.odb

netlist:
	$(ENV) NETLIST_ODB=$(NETLIST_ODB) NETLIST_FILE=$(basename $(NETLIST_ODB)).v $(OPENROAD) flow/netlist.tcl

# Flat timing of the top with its eight engines, one sta session for each
# corner and mode. A SPEF given as none is left out, for ideal wires.
# HIER_REPORT and ENGINE_REPORT give each level's own slack for comparison,
# as a sign-off report.json or the timing folder of a sign-off run.
FLAT_TOP_NETLIST    ?= $(BUILD)/signoff/brv_top/layout/final.v
FLAT_ENGINE_NETLIST ?= $(BUILD)/signoff/brv_engine/layout/final.v
FLAT_TOP_SPEF       ?= $(BUILD)/signoff/brv_top/parasitics/CORNER.spef
FLAT_ENGINE_SPEF    ?= $(BUILD)/signoff/brv_engine/parasitics/CORNER.spef
FLAT_CORNERS        ?= SS FF
FLAT_MODES          ?= $(MODES)
FLAT_OUT            ?= $(BUILD)/flat
HIER_REPORT         ?=
ENGINE_REPORT       ?=

flat-timing:
	@mkdir -p $(FLAT_OUT)/logs
	@status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  log=$(FLAT_OUT)/logs/$$mode.$$corner.log; rm -f $(FLAT_OUT)/$$mode.$$corner.metrics; \
	  echo "[flat] $$mode $$corner"; \
	  FLOW_DIR=flow CORNER=$$corner MODE=$$mode TOP_NETLIST=$(FLAT_TOP_NETLIST) ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
	    TOP_SPEF=$(FLAT_TOP_SPEF) ENGINE_SPEF=$(FLAT_ENGINE_SPEF) FLAT_OUT=$(FLAT_OUT) HIER_REPORT=$(HIER_REPORT) ENGINE_REPORT=$(ENGINE_REPORT) \
	    sta -threads 2 -no_splash -exit flow/flat_timing.tcl > $$log 2>&1 || status=1; \
	  if [ -f $(FLAT_OUT)/$$mode.$$corner.metrics ]; then cat $(FLAT_OUT)/$$mode.$$corner.metrics; \
	  else grep -E "^Error" $$log || tail -5 $$log; fi; \
	done; done; exit $$status

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

SIGNOFF_CI := signoff run -j 8

ci:
	signoff lock
	$(SIGNOFF_CI) signoff/brv_engine.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_brv_engine
	$(SIGNOFF_CI) signoff/brv_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_brv_top
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory LEVEL=brv_engine $(ENGINE)/3_place.odb
	$(MAKE) --no-print-directory LEVEL=brv_engine floorplan-check
	$(SIGNOFF_CI) signoff/brv_engine.toml --early $(ENGINE)/3_place.odb --out $(BUILD)/signoff/ci_brv_engine_early
	$(MAKE) --no-print-directory LEVEL=brv_top synth
	$(SIGNOFF_CI) signoff/brv_top.toml --early $(BUILD)/brv_top/1_synth.v --out $(BUILD)/signoff/ci_brv_top_early

all:
	$(MAKE) --no-print-directory LEVEL=brv_engine final final-reports abstract
	$(MAKE) --no-print-directory LEVEL=brv_top final final-reports

# Every level from the checkout to GDS, sign-off at each level, then the
# project's own checks (flow/release.mk). The engine's sign-off and checks
# run beside the top's flow. A failing check does not stop the ones after
# it; the last line says whether any failed.
signoff:
	@$(MAKE) --no-print-directory -f flow/release.mk -j 6 BUILD=$(BUILD) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" release

clean:
	rm -rf $(OUT)

FORCE:

include flow/handoff.mk
include flow/budget.mk
