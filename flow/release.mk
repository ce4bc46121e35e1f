# ============================================================================
# release.mk : make signoff as a graph of flows and checks
# ============================================================================

# Run by 'make signoff' with -j. The engine's sign-off and own checks run
# beside the top's flow, and the top's beside each other. A check never
# stops the graph: each writes its exit status under $(RELEASE), and the
# summary fails if any status is not 0. A flow that fails stops what needs
# its databases.

BUILD   ?= build
RELEASE := $(BUILD)/release
SUBMAKE := $(MAKE) --no-print-directory -f Makefile BUILD=$(BUILD)

# SIGNOFF_FLAGS=--release holds both sign-offs to the release bars in the
# same run (nothing may be open), so that a release run needs no second
# sign-off of each level after it.
SIGNOFF_FLAGS  ?=
ENGINE_SIGNOFF := signoff run -j 4 $(SIGNOFF_FLAGS) signoff/brv_engine.toml
TOP_SIGNOFF    := signoff run -j 10 $(SIGNOFF_FLAGS) signoff/brv_top.toml

CHECKS := engine_signoff engine_scan engine_fourstate engine_figures \
          top_signoff top_scan top_fourstate top_figures flat_timing

.PHONY: release engine_flow top_flow $(CHECKS)

# $(1): check name, $(2): command
define check
	@mkdir -p $(RELEASE)
	@echo "[release] $(1) started $$(date -u +%H:%M:%S)"
	@echo "$(1) start $$(date -u +%FT%TZ)" >> $(RELEASE)/times.txt
	@$(2) > $(RELEASE)/$(1).log 2>&1; echo $$? > $(RELEASE)/$(1).status; \
	echo "$(1) end $$(date -u +%FT%TZ) status $$(cat $(RELEASE)/$(1).status)" >> $(RELEASE)/times.txt; \
	echo "[release] $(1) ended, status $$(cat $(RELEASE)/$(1).status)"; \
	tail -3 $(RELEASE)/$(1).log
endef

release: $(CHECKS)
	@status=0; for check in $(CHECKS); do \
	  result=$$(cat $(RELEASE)/$$check.status 2>/dev/null || echo missing); \
	  printf "%-18s %s\n" $$check $$result; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: every check passed"; else echo "make signoff: some checks failed"; exit 1; fi

# ---------------------------------------------------------------------------
# Flows
# ---------------------------------------------------------------------------

engine_flow:
	@mkdir -p $(RELEASE)
	@echo "engine_flow start $$(date -u +%FT%TZ)" >> $(RELEASE)/times.txt
	$(SUBMAKE) LEVEL=brv_engine final final-reports abstract
	@echo "engine_flow end $$(date -u +%FT%TZ)" >> $(RELEASE)/times.txt

top_flow: engine_flow
	@echo "top_flow start $$(date -u +%FT%TZ)" >> $(RELEASE)/times.txt
	$(SUBMAKE) LEVEL=brv_top final final-reports
	@echo "top_flow end $$(date -u +%FT%TZ)" >> $(RELEASE)/times.txt

# ---------------------------------------------------------------------------
# Engine checks, beside the top's flow
# ---------------------------------------------------------------------------

engine_signoff: engine_flow
	$(call check,engine_signoff,$(ENGINE_SIGNOFF))

engine_scan: engine_flow
	$(call check,engine_scan,$(SUBMAKE) LEVEL=brv_engine scan-sim SIM_STAGE=6_final)

engine_fourstate: engine_flow
	$(call check,engine_fourstate,$(SUBMAKE) LEVEL=brv_engine fourstate)

engine_figures: engine_signoff
	$(call check,engine_figures,$(SUBMAKE) LEVEL=brv_engine figures FIGURES_ODB=$(BUILD)/brv_engine/6_final.odb \
	  FIGURES_SPEF=$(BUILD)/signoff/brv_engine/parasitics/CORNER.spef)

# ---------------------------------------------------------------------------
# Top checks
# ---------------------------------------------------------------------------

# The top's sign-off reads the engine's verdict on the same GDS.
top_signoff: top_flow engine_signoff
	$(call check,top_signoff,$(TOP_SIGNOFF))

top_scan: top_flow
	$(call check,top_scan,$(SUBMAKE) LEVEL=brv_top scan-sim SIM_STAGE=6_final)

top_fourstate: top_flow
	$(call check,top_fourstate,$(SUBMAKE) LEVEL=brv_top fourstate)

top_figures: top_signoff
	$(call check,top_figures,$(SUBMAKE) LEVEL=brv_top figures FIGURES_ODB=$(BUILD)/brv_top/6_final.odb \
	  FIGURES_SPEF=$(BUILD)/signoff/brv_top/parasitics/CORNER.spef)

flat_timing: top_signoff engine_signoff
	$(call check,flat_timing,$(SUBMAKE) flat-timing HIER_REPORT=$(BUILD)/signoff/brv_top/report.json \
	  ENGINE_REPORT=$(BUILD)/signoff/brv_engine/report.json)
