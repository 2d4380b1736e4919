# Greywacke-PSP build

BUILD ?= build/greywacke_psp
export BUILD_DIR := $(BUILD)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON_EXE ?= python3
SHELL := /bin/bash

.PHONY: all synth floorplan scan pdn place-global place timing-place picture routed-picture check-floorplan \
	check-floorplan-fault check-mbist-tap ci-flow ci-function ci-early ci-checks ci signoff model force

all: place

# Inputs of each stage
FLOW_COMMON := flow/settings.tcl
TIMING_COMMON := $(FLOW_COMMON) flow/load_timing.tcl flow/wire_rc.tcl constraints/greywacke_psp.sdc
RTL := $(sort $(wildcard rtl/*.sv))
synth_inputs := $(RTL) flow/cells/clock_gate.v flow/synth.tcl $(FLOW_COMMON)
floorplan_inputs := $(BUILD)/synth.v flow/floorplan.tcl flow/floorplan_settings.tcl flow/pin_order.csv $(FLOW_COMMON)
scan_inputs := $(BUILD)/1_floorplan.odb flow/scan.tcl $(FLOW_COMMON)
pdn_inputs := $(BUILD)/2_scan.odb flow/pdn.tcl $(FLOW_COMMON)
place_global_inputs := $(BUILD)/3_pdn.odb flow/place_global.tcl flow/floorplan_settings.tcl $(TIMING_COMMON)
place_detail_inputs := $(BUILD)/4_global_place.odb flow/place_detail.tcl flow/clock_gates.tcl $(TIMING_COMMON)
timing_place_inputs := $(BUILD)/5_detail_place.odb flow/timing.tcl $(TIMING_COMMON)

# Content stamps
# A stamp is rewritten only when the checksums of its inputs change, so a stage runs again on new content
# and never on a new date alone.
$(STAMPS)/%.sha256: force
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sha256: $(BUILD)/synth.v
$(STAMPS)/scan.sha256: $(BUILD)/1_floorplan.odb
$(STAMPS)/pdn.sha256: $(BUILD)/2_scan.odb
$(STAMPS)/place_global.sha256: $(BUILD)/3_pdn.odb
$(STAMPS)/place_detail.sha256: $(BUILD)/4_global_place.odb
$(STAMPS)/timing_place.sha256: $(BUILD)/5_detail_place.odb

# Run one stage into its log
# $(1) stage, $(2) command
define stage
	@mkdir -p $(LOGS)
	@echo "flow: $(1)"
	@SECONDS=0; $(2) > $(LOGS)/$(1).log 2>&1 || \
		{ tail -n 30 $(LOGS)/$(1).log; echo "flow: $(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
		echo "flow: $(1) took $$SECONDS s"
endef

# Stages
$(BUILD)/synth.v: $(STAMPS)/synth.sha256
	$(call stage,synth,$(YOSYS) -c flow/synth.tcl)
	@grep -E "^ +[0-9]+ .* cells$$" $(BUILD)/synth_stat.txt | sed 's/^ */synth: /'

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call stage,floorplan,$(OPENROAD) -exit -no_init flow/floorplan.tcl)

$(BUILD)/2_scan.odb: $(STAMPS)/scan.sha256
	$(call stage,scan,$(OPENROAD) -exit -no_init flow/scan.tcl)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha256
	$(call stage,pdn,$(OPENROAD) -exit -no_init flow/pdn.tcl)

$(BUILD)/4_global_place.odb: $(STAMPS)/place_global.sha256
	$(call stage,place_global,$(OPENROAD) -exit -no_init flow/place_global.tcl)

$(BUILD)/5_detail_place.odb: $(STAMPS)/place_detail.sha256
	$(call stage,place_detail,$(OPENROAD) -exit -no_init flow/place_detail.tcl)

$(BUILD)/timing/summary.txt: $(STAMPS)/timing_place.sha256
	$(call stage,timing_func,MODE=func $(OPENROAD) -exit -no_init flow/timing.tcl)
	$(call stage,timing_shift,MODE=shift $(OPENROAD) -exit -no_init flow/timing.tcl)
	$(call stage,timing_capture,MODE=capture $(OPENROAD) -exit -no_init flow/timing.tcl)
	$(call stage,timing_mbist,MODE=mbist $(OPENROAD) -exit -no_init flow/timing.tcl)
	@cat $(foreach mode,func shift capture mbist,$(BUILD)/timing/$(mode).summary) > $@
	@cat $@
	@{ echo "Placed timing at SS in every mode, written by make timing-place"; \
		cat $(foreach mode,func shift capture mbist,$(BUILD)/timing/$(mode).excerpt); } > runs/place_timing.txt

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/3_pdn.odb
place-global: $(BUILD)/4_global_place.odb
place: $(BUILD)/5_detail_place.odb
timing-place: $(BUILD)/timing/summary.txt

# Layout picture of the placed design
picture: runs/place_layout.png
runs/place_layout.png: $(BUILD)/5_detail_place.odb scripts/layout_picture.py scripts/write_def.tcl
	$(call stage,picture_def,DB=$(BUILD)/5_detail_place.odb DEF=$(BUILD)/picture.def $(OPENROAD) -exit -no_init scripts/write_def.tcl)
	$(call stage,picture,$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture.def $@)

# Layout picture of the routed design, its signal wires by layer
routed-picture: runs/route_layout.png
runs/route_layout.png: $(BUILD)/final.def scripts/layout_picture.py
	$(call stage,routed_picture,$(PYTHON_EXE) scripts/layout_picture.py $< $@ --routed)

# Floorplan and scan rules on the placed design
check-floorplan: $(BUILD)/5_detail_place.odb
	DB=$< $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Show that the rules catch a pin out of order
check-floorplan-fault: $(BUILD)/4_global_place.odb
	@mkdir -p $(LOGS)
	@cp flow/pin_order.csv $(BUILD)/pin_order_swapped.csv
	@patch -s $(BUILD)/pin_order_swapped.csv tests/cases/pin_order_swapped.patch
	@if DB=$< PIN_ORDER=$(BUILD)/pin_order_swapped.csv $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_fault.log 2>&1; then \
		echo "check-floorplan-fault: the swapped pins passed"; exit 1; \
	fi
	@grep "^check_floorplan: FAIL" $(LOGS)/check_floorplan_fault.log
	@echo "check-floorplan-fault: the swapped pins were caught"

# MBIST through the TAP on the final netlist
check-mbist-tap:
	scripts/check_mbist_tap $(BUILD)/final.v

# Flow through placement, as CI runs it
# Fails on an unconstrained endpoint or an SDC name that matches nothing in any mode, a memory that is not
# legal, or a supply pin off its net, all on the global placement. The floorplan rules then read the
# legalized placement, which holds the port buffers and repair that utilization counts.
CI_MODES := func shift capture mbist flow
ci-flow: $(BUILD)/4_global_place.odb $(BUILD)/5_detail_place.odb
	@mkdir -p $(LOGS)
	@for mode in $(CI_MODES); do \
		DB=$< MODE=$$mode $(OPENROAD) -exit -no_init flow/ci_checks.tcl > $(LOGS)/ci_checks_$$mode.log 2>&1 || \
			{ grep "ci_checks: FAIL" $(LOGS)/ci_checks_$$mode.log; tail -n 5 $(LOGS)/ci_checks_$$mode.log; exit 1; }; \
		if grep -E "WARNING STA-[0-9]+\] .* not found" $(LOGS)/ci_checks_$$mode.log; then \
			echo "ci-flow: a name in the constraints matches nothing in $$mode"; exit 1; \
		fi; \
		grep "^ci_checks: PASS" $(LOGS)/ci_checks_$$mode.log; \
	done
	DB=$(BUILD)/5_detail_place.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	@$(MAKE) --no-print-directory check-floorplan-fault

# Sign-off's function checks, as CI runs them
SIGNOFF_CONFIG := signoff/greywacke_psp.toml
SIGNOFF_CORES ?= 8
# Extra flags for the whole sign-off, such as --record
SIGNOFF_ARGS ?=
ci-function: macro-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_function

# Sign-off's constraint and tap checks on the placed database
ci-early: $(BUILD)/4_global_place.odb macro-views
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_CORES) --out build/signoff/ci_early

# The project's own checks: each must fail on its bad input, then the reset check on the synthesized netlist
ci-checks: $(BUILD)/synth.v
	tests/cases/run_bad_inputs.sh
	scripts/check_reset_x $(BUILD)/synth.v

ci: ci-function ci-flow ci-early ci-checks check-bump-sources
	@echo "ci: every check ran"

# SRAM views for sign-off's power
# The configuration reads these copies of the kit views, without internal power or leakage, from a fixed folder.
.PHONY: macro-views check-bump-sources
MACRO_VIEWS := build/greywacke_psp/macro_views
MACRO_NAMES := fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256
kit_macro_libs := $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
macro_views := $(foreach name,$(MACRO_NAMES),$(MACRO_VIEWS)/$(name).lib)

$(macro_views) &: scripts/strip_macro_power.py $(kit_macro_libs)
	$(PYTHON_EXE) scripts/strip_macro_power.py $(MACRO_VIEWS) $(kit_macro_libs)

macro-views: $(macro_views)

# Compare the bump feed points with a fresh list and the built grid
check-bump-sources: $(BUILD)/3_pdn.odb
	$(OPENROAD) -python -exit scripts/bump_sources.py --check $(SIGNOFF_CONFIG) --database $<

# Whole sign-off from a clean checkout: the flow to GDS, sign-off at this level and the project's own scripts
signoff: place macro-views check-bump-sources
	$(MAKE) -f flow/backend.mk backend
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/greywacke_psp || status=1; \
	for check in "scripts/check_reset_x $(BUILD)/final.v" \
		"scripts/check_scan_shift $(BUILD)/final.v flow/scan_chains.csv" \
		"scripts/check_chains $(BUILD)/final.odb flow/scan_chains.csv" \
		"scripts/check_mbist_tap $(BUILD)/final.v" \
		"scripts/check_slvt $(BUILD)/final.odb" \
		"env DB=$(BUILD)/final.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl"; do \
		echo "signoff: $$check"; $$check || { echo "signoff: FAIL $$check"; status=1; }; \
	done; \
	grep -h "^port skew\|^insertion delay" build/greywacke_psp/logs/timing_func_*.log; \
	exit $$status

model:
	$(MAKE) -C model

# Hand-off views from the final database, each read back once
handoff: place
	$(MAKE) -f flow/handoff.mk handoff

force:
