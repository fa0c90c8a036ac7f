BANK_BUILD ?= build/lsu_bank
BANK_RTL ?= rtl/common/lsu_pkg.sv \
	$(filter-out rtl/common/lsu_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/bank/*.sv))
BANK_SDC := $(sort $(wildcard constraints/lsu_bank/*.sdc))
BANK_SETUP := flow/lsu_bank/setup.tcl $(sort $(wildcard flow/lib/*.tcl))
BANK_TOOLS := tools/tools.mk
BANK_CORNERS := slow typical fast

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BANK_BUILD

.PHONY: bank-synth bank-floorplan bank-gplace bank-place bank-abstract bank-equiv bank-early bank-inputs

bank-inputs: ;

bank-synth: $(BANK_BUILD)/synth.v
bank-floorplan: $(BANK_BUILD)/floorplan.odb
bank-gplace: $(BANK_BUILD)/gplace.odb
bank-place: $(BANK_BUILD)/place.def
bank-abstract: $(BANK_BUILD)/lsu_bank.lef $(BANK_CORNERS:%=$(BANK_BUILD)/lsu_bank_%.lib)
bank-equiv: $(BANK_BUILD)/equiv/pass

# A stage reruns only when the hash of its inputs' content changes, so each
# stamp is rewritten only when it differs.
define bank_stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) threads $(SYNTH_THREADS) $(PNR_THREADS)'; sha256sum $(filter-out bank-inputs,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BANK_BUILD)/synth.stamp: tools/synth.tcl $(BANK_TOOLS) $(BANK_RTL) $(BANK_SDC) bank-inputs
	$(bank_stamp)

$(BANK_BUILD)/synth.v: $(BANK_BUILD)/synth.stamp
	DESIGN_TOP=lsu_bank DESIGN_FILES="$(BANK_RTL)" DESIGN_SDC=constraints/lsu_bank/func.sdc \
	SYNTH_OUT=$@ SYNTH_THREADS=$(SYNTH_THREADS) $(call synth_stage,$(BANK_BUILD)/synth.log)
	grep -E '^(cells|registers|area|worst slack)' $(BANK_BUILD)/synth.results.txt

# floorplan, grid, pins and scan flops
$(BANK_BUILD)/floorplan.stamp: $(BANK_BUILD)/synth.v flow/lsu_bank/floorplan.tcl flow/lsu_bank/pdn.tcl $(BANK_SETUP) $(BANK_TOOLS) $(BANK_SDC) bank-inputs
	$(bank_stamp)

$(BANK_BUILD)/floorplan.odb: $(BANK_BUILD)/floorplan.stamp
	$(call pnr_stage,flow/lsu_bank/floorplan.tcl,$(BANK_BUILD)/floorplan.log)
	grep '^utilization' $(BANK_BUILD)/floorplan.log

# global placement and design repair
$(BANK_BUILD)/gplace.stamp: $(BANK_BUILD)/floorplan.odb flow/lsu_bank/place.tcl $(BANK_SETUP) $(BANK_TOOLS) $(BANK_SDC) bank-inputs
	$(bank_stamp)

$(BANK_BUILD)/gplace.odb: $(BANK_BUILD)/gplace.stamp
	PLACE_STEP=global $(call pnr_stage,flow/lsu_bank/place.tcl,$(BANK_BUILD)/gplace.log)

$(BANK_BUILD)/gplace.v $(BANK_BUILD)/gplace.def: $(BANK_BUILD)/gplace.odb ;

# detailed placement and slow-corner timing
$(BANK_BUILD)/place.stamp: $(BANK_BUILD)/gplace.odb flow/lsu_bank/place.tcl $(BANK_SETUP) $(BANK_TOOLS) $(BANK_SDC) bank-inputs
	$(bank_stamp)

$(BANK_BUILD)/place.def: $(BANK_BUILD)/place.stamp
	PLACE_STEP=detail $(call pnr_stage,flow/lsu_bank/place.tcl,$(BANK_BUILD)/place.log)
	grep -E '^(worst slack|tns|utilization)' $(BANK_BUILD)/place.log

$(BANK_BUILD)/place.odb: $(BANK_BUILD)/place.def ;

# views for the top, from constraints without the driving cells
$(BANK_BUILD)/abstract.stamp: $(BANK_BUILD)/place.odb flow/lib/abstract.tcl flow/lib/libraries.tcl $(BANK_TOOLS) $(BANK_SDC) bank-inputs
	$(bank_stamp)

$(BANK_BUILD)/abstract_sdc/func.sdc: $(BANK_BUILD)/abstract.stamp
	@mkdir -p $(@D)
	for file in $(BANK_SDC); do sed '/^set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

$(BANK_BUILD)/lsu_bank.lef: $(BANK_BUILD)/abstract.stamp
	ABSTRACT_VIEW=lef ABSTRACT_DB=$(BANK_BUILD)/place.odb ABSTRACT_OUT=$(BANK_BUILD) \
	$(call pnr_stage,flow/lib/abstract.tcl,$(BANK_BUILD)/abstract_lef.log)

$(BANK_BUILD)/lsu_bank_%.lib: $(BANK_BUILD)/abstract_sdc/func.sdc
	ABSTRACT_VIEW=$* ABSTRACT_DB=$(BANK_BUILD)/place.odb ABSTRACT_OUT=$(BANK_BUILD) ABSTRACT_SDC=$< \
	$(call pnr_stage,flow/lib/abstract.tcl,$(BANK_BUILD)/abstract_$*.log)

# equivalence of the globally placed netlist with the RTL, in functional mode
$(BANK_BUILD)/equiv.stamp: $(BANK_BUILD)/gplace.v $(BANK_RTL) tools/equiv.sh $(BANK_TOOLS) bank-inputs
	$(bank_stamp)

$(BANK_BUILD)/equiv/pass: $(BANK_BUILD)/equiv.stamp
	EQUIV_HOLD="scan_en=0" EQUIV_STAGES=$(BANK_BUILD)/synth.stages \
	$(EQUIV_RUN) lsu_bank $(BANK_BUILD)/gplace.v $(BANK_BUILD)/equiv $(BANK_RTL)
	touch $@

# constraints and taps on the placed bank
bank-early: $(BANK_BUILD)/place.def
	signoff run signoff/lsu_bank.toml --early $(BANK_BUILD)/place.def
