# Hand-off views of greywacke_psp
# Run from the repository root: make -f flow/handoff.mk handoff. The views are taken from the final
# database and from the views stage of flow/backend.mk, and each is read back once by an installed tool.

include flow/backend.mk
.SECONDEXPANSION:

HANDOFF := $(BACKEND_BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CPUS ?= $(BACKEND_CPUS)
HANDOFF_THREADS ?= 2
HANDOFF_TOP := greywacke_psp
HANDOFF_CORNERS := ss ff
handoff_corner = $(if $(filter ss,$(1)),slow,fast)

# Run one step into its log, and show its verdict
# $(1) step name, $(2) command
define handoff_run
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@echo "handoff: $(1)"
	@SECONDS=0; CHECK_WORK=$(HANDOFF_WORK)/$(1) THREAD_COUNT=$(HANDOFF_THREADS) taskset -c $(HANDOFF_CPUS) $(2) \
		> $(HANDOFF_LOGS)/$(1).log 2>&1 || \
		{ grep -h "FAIL" $(HANDOFF_LOGS)/$(1).log | tail -n 20; tail -n 5 $(HANDOFF_LOGS)/$(1).log; \
		echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }; \
		grep -h ": PASS" $(HANDOFF_LOGS)/$(1).log | sed 's/^/handoff: /'; echo "handoff: $(1) took $$SECONDS s"
endef

# Views copied from the flow
$(HANDOFF)/$(HANDOFF_TOP).gds: $(BACKEND_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(HANDOFF_TOP).lef $(HANDOFF)/$(HANDOFF_TOP).v &: $(BACKEND_VIEWS)/$(HANDOFF_TOP)_slow.lib
	@mkdir -p $(@D)
	cp $(BACKEND_VIEWS)/$(HANDOFF_TOP).lef $(BACKEND_VIEWS)/$(HANDOFF_TOP).v $(HANDOFF)/

$(HANDOFF)/$(HANDOFF_TOP).spef: $(BACKEND_BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(HANDOFF_TOP)_%.sdc: $(BACKEND_VIEWS)/timing_%_slow.rpt
	@mkdir -p $(@D)
	cp $(BACKEND_VIEWS)/$(HANDOFF_TOP)_$*.sdc $@

# Views generated from the final database and the RTL
$(HANDOFF)/$(HANDOFF_TOP)_pins.csv: $(BACKEND_BUILD)/final.odb flow/pin_order.csv scripts/write_pin_table.py
	$(call handoff_run,pins,$(OPENROAD) -python -exit scripts/write_pin_table.py $< flow/pin_order.csv $@)

$(HANDOFF)/$(HANDOFF_TOP)_chains.csv $(HANDOFF)/$(HANDOFF_TOP)_chain_summary.csv &: $(BACKEND_BUILD)/final.odb \
		flow/scan_chains.csv scripts/write_chain_table.py scripts/chain_rules.py scripts/scan_chains.py
	$(call handoff_run,chains,$(OPENROAD) -python -exit scripts/write_chain_table.py $< flow/scan_chains.csv \
		$(HANDOFF)/$(HANDOFF_TOP)_chains.csv $(HANDOFF)/$(HANDOFF_TOP)_chain_summary.csv)

$(HANDOFF)/$(HANDOFF_TOP)_mbist_tap.txt: scripts/write_mbist_tap.py doc/interface.rst rtl/tap_controller.sv \
		rtl/mbist_controller.sv rtl/greywacke_psp.sv rtl/order_queue.sv
	$(call handoff_run,mbist_tap,$(PYTHON_EXE) scripts/write_mbist_tap.py $@)

# Read each view back
HANDOFF_READBACK := $(HANDOFF)/readback
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7

$(HANDOFF_READBACK)/gds.pass: $(HANDOFF)/$(HANDOFF_TOP).gds $(HANDOFF)/$(HANDOFF_TOP).lef $(BACKEND_BUILD)/final.def \
		scripts/read_back_gds.py
	$(call handoff_run,read_back_gds,$(PYTHON_EXE) scripts/read_back_gds.py $< --top $(HANDOFF_TOP) \
		--lef $(HANDOFF)/$(HANDOFF_TOP).lef --def $(BACKEND_BUILD)/final.def --layers $(HANDOFF_PLATFORM)/KLayout/asap7.lyp)
	@mkdir -p $(@D) && touch $@

$(HANDOFF_READBACK)/lef.pass: $(HANDOFF)/$(HANDOFF_TOP).lef $(HANDOFF)/$(HANDOFF_TOP)_pins.csv $(BACKEND_BUILD)/final.odb \
		scripts/read_back_lef.py
	$(call handoff_run,read_back_lef,$(OPENROAD) -python -exit scripts/read_back_lef.py $< \
		--tech $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef --top $(HANDOFF_TOP) \
		--pins $(HANDOFF)/$(HANDOFF_TOP)_pins.csv --database $(BACKEND_BUILD)/final.odb)
	@mkdir -p $(@D) && touch $@

$(HANDOFF_READBACK)/netlist.pass: $(HANDOFF)/$(HANDOFF_TOP).v $(HANDOFF)/$(HANDOFF_TOP)_pins.csv \
		$(HANDOFF)/$(HANDOFF_TOP)_chain_summary.csv scripts/read_back_netlist
	$(call handoff_run,read_back_netlist,scripts/read_back_netlist $< $(HANDOFF)/$(HANDOFF_TOP)_pins.csv \
		$(HANDOFF)/$(HANDOFF_TOP)_chain_summary.csv)
	@mkdir -p $(@D) && touch $@

$(HANDOFF_READBACK)/sdc_%.pass: $(HANDOFF)/$(HANDOFF_TOP)_%.sdc $(HANDOFF)/$(HANDOFF_TOP).v $(HANDOFF)/$(HANDOFF_TOP).spef \
		scripts/read_back_sdc scripts/read_back_sdc.tcl
	$(call handoff_run,read_back_sdc_$*,scripts/read_back_sdc $* slow $(HANDOFF)/$(HANDOFF_TOP).v \
		$(HANDOFF)/$(HANDOFF_TOP).spef $< $(BACKEND_LOGS)/timing_$*_slow.log)
	@mkdir -p $(@D) && touch $@

# The model stage writes the constraints without driving cells beside the models
$(BACKEND_BUILD)/views_model.sdc: $(BACKEND_VIEWS)/$(HANDOFF_TOP)_slow.lib ;

# Liberty models margined to the block
# The block is timed at each corner on the netlist and SPEF with the constraints that the model was
# written from, and so is the model that OpenSTA wrote, in a wrapper with the block's derates and loads.
# Each port's arcs are then shifted by the difference into a late model for max delays and an early
# model for min delays, since OpenSTA writes one clock-to-output table from the latest path and leaves
# the derates out. The model sessions also check every pin against the pin table.
$(HANDOFF_WORK)/block_%.csv: $(HANDOFF)/$(HANDOFF_TOP).v $(HANDOFF)/$(HANDOFF_TOP).spef $(BACKEND_BUILD)/views_model.sdc \
		$(HANDOFF)/$(HANDOFF_TOP)_pins.csv scripts/compare_liberty.tcl
	$(call handoff_run,block_$*,env ROLE=block CORNER=$(call handoff_corner,$*) NETLIST=$(HANDOFF)/$(HANDOFF_TOP).v \
		SPEF=$(HANDOFF)/$(HANDOFF_TOP).spef PINS=$(HANDOFF)/$(HANDOFF_TOP)_pins.csv SDC=$(BACKEND_BUILD)/views_model.sdc \
		OUTPUT=$@ sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/compare_liberty.tcl)

$(HANDOFF_WORK)/written_%.csv: $(BACKEND_VIEWS)/$(HANDOFF_TOP)_$$(call handoff_corner,$$*).lib \
		$(HANDOFF)/$(HANDOFF_TOP)_pins.csv $(BACKEND_BUILD)/views_model.sdc scripts/compare_liberty.tcl
	$(call handoff_run,written_$*,env ROLE=model CORNER=$(call handoff_corner,$*) LIBERTY=$< \
		PINS=$(HANDOFF)/$(HANDOFF_TOP)_pins.csv SDC=$(BACKEND_BUILD)/views_model.sdc OUTPUT=$@ \
		sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/compare_liberty.tcl)

$(HANDOFF)/$(HANDOFF_TOP)_%_late.lib $(HANDOFF)/$(HANDOFF_TOP)_%_early.lib: \
		$(BACKEND_VIEWS)/$(HANDOFF_TOP)_$$(call handoff_corner,$$*).lib $(HANDOFF_WORK)/block_%.csv \
		$(HANDOFF_WORK)/written_%.csv $(BACKEND_BUILD)/views_model.sdc scripts/margin_liberty.py
	$(call handoff_run,margin_$*,$(PYTHON_EXE) scripts/margin_liberty.py --liberty $< --block $(HANDOFF_WORK)/block_$*.csv \
		--model $(HANDOFF_WORK)/written_$*.csv --sdc $(BACKEND_BUILD)/views_model.sdc \
		--late $(HANDOFF)/$(HANDOFF_TOP)_$*_late.lib --early $(HANDOFF)/$(HANDOFF_TOP)_$*_early.lib)

# Compare the handed-off models with the block
$(HANDOFF_WORK)/model_%.csv: $(HANDOFF)/$(HANDOFF_TOP)_%_late.lib $(HANDOFF)/$(HANDOFF_TOP)_%_early.lib \
		$(HANDOFF)/$(HANDOFF_TOP)_pins.csv $(BACKEND_BUILD)/views_model.sdc scripts/compare_liberty.tcl
	$(call handoff_run,model_$*,env ROLE=model CORNER=$(call handoff_corner,$*) \
		LIBERTY="$(HANDOFF)/$(HANDOFF_TOP)_$*_late.lib $(HANDOFF)/$(HANDOFF_TOP)_$*_early.lib" \
		PINS=$(HANDOFF)/$(HANDOFF_TOP)_pins.csv SDC=$(BACKEND_BUILD)/views_model.sdc OUTPUT=$@ \
		sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/compare_liberty.tcl)

$(HANDOFF)/liberty_comparison.rpt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/block_$(corner).csv \
		$(HANDOFF_WORK)/written_$(corner).csv $(HANDOFF_WORK)/model_$(corner).csv) scripts/liberty_comparison.py
	$(call handoff_run,liberty_comparison,$(PYTHON_EXE) scripts/liberty_comparison.py --work $(HANDOFF_WORK) \
		--corners $(HANDOFF_CORNERS) --output $@)

# Targets
handoff_views := $(foreach name,.gds .lef .v .spef $(foreach corner,$(HANDOFF_CORNERS),_$(corner)_late.lib _$(corner)_early.lib) \
	$(foreach mode,$(BACKEND_MODES),_$(mode).sdc) _pins.csv _chains.csv _chain_summary.csv _mbist_tap.txt,\
	$(HANDOFF)/$(HANDOFF_TOP)$(name))
handoff_readbacks := $(foreach check,gds lef netlist $(foreach mode,$(BACKEND_MODES),sdc_$(mode)),$(HANDOFF_READBACK)/$(check).pass)

.PHONY: handoff
handoff: $(handoff_views) $(handoff_readbacks) $(HANDOFF)/liberty_comparison.rpt
	@sed -n '/^Summary/,$$p' $(HANDOFF)/liberty_comparison.rpt
	@echo "handoff: $(words $(handoff_views)) views in $(HANDOFF), each read back"

# Show each generator and read-back failing on a spoiled view of the finished hand-off
.PHONY: handoff-bad-inputs
handoff-bad-inputs: handoff
	taskset -c $(HANDOFF_CPUS) tests/cases/run_handoff_bad_inputs.sh
