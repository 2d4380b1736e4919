# Back-end stages of greywacke_psp
# Run from the repository root: make -f flow/backend.mk <target>. A stage runs again when the content of its
# inputs changes, whatever their dates.

BACKEND_BUILD ?= build/greywacke_psp
export BUILD_DIR := $(BACKEND_BUILD)
BACKEND_STAMPS := $(BACKEND_BUILD)/stamps
BACKEND_LOGS := $(BACKEND_BUILD)/logs
BACKEND_VIEWS := $(BACKEND_BUILD)/views
OPENROAD ?= openroad
PYTHON_EXE ?= python3
SHELL := /bin/bash
# Every stage runs on the same eight cores, and detailed routing on twelve, so that runs repeat
BACKEND_CPUS ?= 0-7
BACKEND_ROUTE_CPUS ?= 0-11
BACKEND_PLATFORM := $(FLOW_HOME)/platforms/asap7
BACKEND_COMMON := flow/settings.tcl flow/backend_settings.tcl flow/wire_rc.tcl constraints/greywacke_psp.sdc
BACKEND_MODES := func shift capture mbist
BACKEND_CORNERS := slow fast

# Run one OpenROAD stage with its log
# $(1) stage name, $(2) script, $(3) environment, $(4) cores when not the usual eight
define backend_run
	@mkdir -p $(BACKEND_LOGS)
	@echo "backend: $(1)"
	@SECONDS=0; $(3) taskset -c $(or $(4),$(BACKEND_CPUS)) $(OPENROAD) -exit -no_init $(2) > $(BACKEND_LOGS)/$(1).log 2>&1 || \
		{ tail -n 30 $(BACKEND_LOGS)/$(1).log; echo "backend: $(1) failed, see $(BACKEND_LOGS)/$(1).log"; exit 1; }; \
		echo "backend: $(1) took $$SECONDS s"
endef

# Inputs of each stage
scan_stitch_inputs := $(BACKEND_BUILD)/5_detail_place.odb flow/scan_stitch.tcl flow/floorplan_settings.tcl scripts/write_chain_def $(BACKEND_COMMON)
cts_inputs := $(BACKEND_BUILD)/6_scan_stitch.odb flow/cts.tcl flow/clock_gates.tcl $(BACKEND_COMMON)
global_route_inputs := $(BACKEND_BUILD)/7_cts.odb flow/route.tcl $(BACKEND_COMMON)
detail_route_inputs := $(BACKEND_BUILD)/8_global_route.odb flow/route.tcl $(BACKEND_COMMON)
eco_inputs := $(BACKEND_BUILD)/9_route.odb $(BACKEND_BUILD)/9_route.spef flow/eco.tcl flow/eco_steps.tcl $(BACKEND_COMMON)
clock_eco_inputs := $(BACKEND_BUILD)/10_eco.odb $(BACKEND_BUILD)/10_eco.spef flow/clock_eco.tcl flow/eco_steps.tcl $(BACKEND_COMMON)
hold_eco_inputs := $(BACKEND_BUILD)/11_clock_eco.odb $(BACKEND_BUILD)/11_clock_eco.spef flow/hold_eco.tcl flow/eco_steps.tcl $(BACKEND_COMMON)
finish_inputs := $(BACKEND_BUILD)/12_hold_eco.odb flow/finish.tcl flow/routed_layers.tcl $(BACKEND_COMMON)
gds_inputs := $(BACKEND_BUILD)/final.def flow/gds.py
views_inputs := $(BACKEND_BUILD)/final.odb $(BACKEND_BUILD)/final.spef flow/views.tcl $(BACKEND_COMMON)

# Content stamps
# A stamp is rewritten only when the checksums of its inputs change, so make sees a new date only then.
$(BACKEND_STAMPS)/%.sum: backend-force
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BACKEND_STAMPS)/scan_stitch.sum: $(BACKEND_BUILD)/5_detail_place.odb
$(BACKEND_STAMPS)/cts.sum: $(BACKEND_BUILD)/6_scan_stitch.odb
$(BACKEND_STAMPS)/global_route.sum: $(BACKEND_BUILD)/7_cts.odb
$(BACKEND_STAMPS)/detail_route.sum: $(BACKEND_BUILD)/8_global_route.odb
$(BACKEND_STAMPS)/eco.sum: $(BACKEND_BUILD)/9_route.odb
$(BACKEND_STAMPS)/clock_eco.sum: $(BACKEND_BUILD)/10_eco.odb
$(BACKEND_STAMPS)/hold_eco.sum: $(BACKEND_BUILD)/11_clock_eco.odb
$(BACKEND_STAMPS)/finish.sum: $(BACKEND_BUILD)/12_hold_eco.odb
$(BACKEND_STAMPS)/gds.sum: $(BACKEND_BUILD)/final.def
$(BACKEND_STAMPS)/views.sum: $(BACKEND_BUILD)/final.odb

# Stages
$(BACKEND_BUILD)/6_scan_stitch.odb: $(BACKEND_STAMPS)/scan_stitch.sum
	$(call backend_run,scan_stitch,flow/scan_stitch.tcl,PYTHON_EXE=$(PYTHON_EXE))

$(BACKEND_BUILD)/7_cts.odb: $(BACKEND_STAMPS)/cts.sum
	$(call backend_run,cts,flow/cts.tcl)

$(BACKEND_BUILD)/8_global_route.odb: $(BACKEND_STAMPS)/global_route.sum
	$(call backend_run,global_route,flow/route.tcl,ROUTE_STEP=global)

$(BACKEND_BUILD)/9_route.odb $(BACKEND_BUILD)/9_route.spef &: $(BACKEND_STAMPS)/detail_route.sum
	$(call backend_run,detail_route,flow/route.tcl,ROUTE_STEP=detail,$(BACKEND_ROUTE_CPUS))

$(BACKEND_BUILD)/10_eco.odb $(BACKEND_BUILD)/10_eco.spef &: $(BACKEND_STAMPS)/eco.sum
	$(call backend_run,eco,flow/eco.tcl)

$(BACKEND_BUILD)/11_clock_eco.odb $(BACKEND_BUILD)/11_clock_eco.spef &: $(BACKEND_STAMPS)/clock_eco.sum
	$(call backend_run,clock_eco,flow/clock_eco.tcl,,$(BACKEND_ROUTE_CPUS))

$(BACKEND_BUILD)/12_hold_eco.odb $(BACKEND_BUILD)/12_hold_eco.spef &: $(BACKEND_STAMPS)/hold_eco.sum
	$(call backend_run,hold_eco,flow/hold_eco.tcl,,$(BACKEND_ROUTE_CPUS))

$(BACKEND_BUILD)/final.odb $(BACKEND_BUILD)/final.def $(BACKEND_BUILD)/final.v $(BACKEND_BUILD)/final.spef &: $(BACKEND_STAMPS)/finish.sum
	$(call backend_run,finish,flow/finish.tcl)

$(BACKEND_BUILD)/final.gds: $(BACKEND_STAMPS)/gds.sum
	@mkdir -p $(BACKEND_LOGS)
	@echo "backend: gds"
	@$(PYTHON_EXE) flow/gds.py --def $(BACKEND_BUILD)/final.def --top greywacke_psp \
		--tech $(BACKEND_PLATFORM)/KLayout/asap7.lyt \
		--lef $(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(BACKEND_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256,$(BACKEND_PLATFORM)/lef/$(macro).lef) \
		--gds $(foreach vt,L R SL,$(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--allow-empty 'fake(ram|regfile).*' --output $@ \
		--layers $(BACKEND_PLATFORM)/KLayout/asap7.lyp --image $(BACKEND_BUILD)/final.png > $(BACKEND_LOGS)/gds.log 2>&1 || \
		{ tail -n 30 $(BACKEND_LOGS)/gds.log; exit 1; }

# Views and final timing, one session for each mode and corner
backend_timing_reports := $(foreach mode,$(BACKEND_MODES),$(foreach corner,$(BACKEND_CORNERS),$(BACKEND_VIEWS)/timing_$(mode)_$(corner).rpt))
backend_models := $(foreach corner,$(BACKEND_CORNERS),$(BACKEND_VIEWS)/greywacke_psp_$(corner).lib)

$(BACKEND_VIEWS)/timing_%.rpt: $(BACKEND_STAMPS)/views.sum
	$(call backend_run,timing_$*,flow/views.tcl,VIEW_STEP=timing MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))

$(BACKEND_VIEWS)/greywacke_psp_%.lib: $(BACKEND_STAMPS)/views.sum
	$(call backend_run,model_$*,flow/views.tcl,VIEW_STEP=model CORNER=$*)

# Timing of every mode and corner on the clock tree database
backend_cts_reports := $(foreach mode,$(BACKEND_MODES),$(foreach corner,$(BACKEND_CORNERS),$(BACKEND_BUILD)/reports/cts/timing_$(mode)_$(corner).rpt))
cts_reports_inputs := $(BACKEND_BUILD)/7_cts.odb flow/views.tcl $(BACKEND_COMMON)
$(BACKEND_STAMPS)/cts_reports.sum: $(BACKEND_BUILD)/7_cts.odb

$(BACKEND_BUILD)/reports/cts/timing_%.rpt: $(BACKEND_STAMPS)/cts_reports.sum
	$(call backend_run,cts_timing_$*,flow/views.tcl,VIEW_STAGE=cts VIEW_STEP=timing MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))

# Targets
.PHONY: scan_stitch cts cts_reports global_route route eco clock_eco hold_eco finish gds views backend backend-force
scan_stitch: $(BACKEND_BUILD)/6_scan_stitch.odb
cts: $(BACKEND_BUILD)/7_cts.odb
cts_reports: $(backend_cts_reports)
	@grep -h "^views:" $(patsubst $(BACKEND_BUILD)/reports/cts/timing_%.rpt,$(BACKEND_LOGS)/cts_timing_%.log,$(backend_cts_reports))
global_route: $(BACKEND_BUILD)/8_global_route.odb
route: $(BACKEND_BUILD)/9_route.odb
eco: $(BACKEND_BUILD)/10_eco.odb
clock_eco: $(BACKEND_BUILD)/11_clock_eco.odb
hold_eco: $(BACKEND_BUILD)/12_hold_eco.odb
finish: $(BACKEND_BUILD)/final.odb
gds: $(BACKEND_BUILD)/final.gds
views: $(backend_timing_reports) $(backend_models)
	@grep -h "^views:" $(patsubst $(BACKEND_VIEWS)/timing_%.rpt,$(BACKEND_LOGS)/timing_%.log,$(backend_timing_reports))
backend: gds views
backend-force:
