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

.PHONY: bank-synth bank-floorplan bank-gplace bank-place bank-abstract bank-abstract-early bank-equiv bank-early bank-inputs

bank-inputs: ;

bank-synth: $(BANK_BUILD)/synth.v
bank-floorplan: $(BANK_BUILD)/floorplan.odb
bank-gplace: $(BANK_BUILD)/gplace.odb
bank-place: $(BANK_BUILD)/place.def
bank-abstract: $(BANK_BUILD)/lsu_bank.lef $(BANK_CORNERS:%=$(BANK_BUILD)/lsu_bank_%.lib)
bank-abstract-early: $(BANK_BUILD)/early/lsu_bank.lef $(BANK_CORNERS:%=$(BANK_BUILD)/early/lsu_bank_%.lib)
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

# scan chains, stitched in placement order
$(BANK_BUILD)/scan.stamp: $(BANK_BUILD)/gplace.odb flow/lsu_bank/scan.tcl $(BANK_SETUP) $(BANK_TOOLS) $(BANK_SDC) bank-inputs
	$(bank_stamp)

$(BANK_BUILD)/scan.odb: $(BANK_BUILD)/scan.stamp
	$(call pnr_stage,flow/lsu_bank/scan.tcl,$(BANK_BUILD)/scan.log)
	grep -E '^scan:' $(BANK_BUILD)/scan.log

$(BANK_BUILD)/scan.v: $(BANK_BUILD)/scan.odb ;

# detailed placement and slow-corner timing
$(BANK_BUILD)/place.stamp: $(BANK_BUILD)/scan.odb flow/lsu_bank/place.tcl $(BANK_SETUP) $(BANK_TOOLS) $(BANK_SDC) bank-inputs
	$(bank_stamp)

$(BANK_BUILD)/place.def: $(BANK_BUILD)/place.stamp
	PLACE_STEP=detail $(call pnr_stage,flow/lsu_bank/place.tcl,$(BANK_BUILD)/place.log)
	grep -E '^(worst slack|tns|utilization)' $(BANK_BUILD)/place.log

$(BANK_BUILD)/place.odb: $(BANK_BUILD)/place.def ;

# views for the top, one corner a session, from constraints without the driving cells (a copy is rewritten
# only when its content changes, so that the views follow the constraints' content and not their dates):
# early views from the placed bank with ideal clocks, final views from the routed bank
$(BANK_BUILD)/abstract_sdc/func.sdc: $(BANK_SDC)
	@mkdir -p $(@D)
	for file in $(BANK_SDC); do sed '/^set_driving_cell/d' $$file > $(@D)/$$(basename $$file).next; \
		if cmp -s $(@D)/$$(basename $$file).next $(@D)/$$(basename $$file); then rm $(@D)/$$(basename $$file).next; \
		else mv $(@D)/$$(basename $$file).next $(@D)/$$(basename $$file); fi; done

$(BANK_BUILD)/early/abstract.stamp: $(BANK_BUILD)/place.odb flow/lsu_bank/abstract.tcl flow/lib/libraries.tcl $(BANK_TOOLS) $(BANK_SDC) bank-inputs
	$(bank_stamp)

$(BANK_BUILD)/early/lsu_bank.lef: $(BANK_BUILD)/early/abstract.stamp
	ABSTRACT_VIEW=lef ABSTRACT_DB=$(BANK_BUILD)/place.odb ABSTRACT_OUT=$(@D) ABSTRACT_SPEF= \
	$(call pnr_stage,flow/lsu_bank/abstract.tcl,$(@D)/abstract_lef.log)

$(BANK_BUILD)/early/lsu_bank_%.lib: $(BANK_BUILD)/early/abstract.stamp $(BANK_BUILD)/abstract_sdc/func.sdc
	ABSTRACT_VIEW=$* ABSTRACT_DB=$(BANK_BUILD)/place.odb ABSTRACT_OUT=$(@D) ABSTRACT_SPEF= \
	ABSTRACT_SDC=$(BANK_BUILD)/abstract_sdc/func.sdc \
	$(call pnr_stage,flow/lsu_bank/abstract.tcl,$(@D)/abstract_$*.log)

$(BANK_BUILD)/abstract.stamp: $(BANK_BUILD)/final.odb $(BANK_BUILD)/final.spef flow/lsu_bank/abstract.tcl flow/lib/libraries.tcl $(BANK_TOOLS) $(BANK_SDC) bank-inputs
	$(bank_stamp)

$(BANK_BUILD)/lsu_bank.lef: $(BANK_BUILD)/abstract.stamp
	ABSTRACT_VIEW=lef ABSTRACT_DB=$(BANK_BUILD)/final.odb ABSTRACT_OUT=$(BANK_BUILD) ABSTRACT_SPEF= \
	$(call pnr_stage,flow/lsu_bank/abstract.tcl,$(BANK_BUILD)/abstract_lef.log)

$(BANK_BUILD)/lsu_bank_%.lib: $(BANK_BUILD)/abstract.stamp $(BANK_BUILD)/abstract_sdc/func.sdc
	ABSTRACT_VIEW=$* ABSTRACT_DB=$(BANK_BUILD)/final.odb ABSTRACT_OUT=$(BANK_BUILD) ABSTRACT_SPEF=$(BANK_BUILD)/final.spef \
	ABSTRACT_SDC=$(BANK_BUILD)/abstract_sdc/func.sdc \
	$(call pnr_stage,flow/lsu_bank/abstract.tcl,$(BANK_BUILD)/abstract_$*.log)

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

.PHONY: bank-clock bank-route bank-final bank-gds bank-chains

bank-clock: $(BANK_BUILD)/clock.odb
bank-route: $(BANK_BUILD)/route.odb
bank-final: $(BANK_BUILD)/final.def
bank-gds: $(BANK_BUILD)/final.gds
bank-chains: $(BANK_BUILD)/scan_chains.tsv

# clock tree, then setup and hold at both corners
$(BANK_BUILD)/clock.stamp: $(BANK_BUILD)/place.odb flow/lsu_bank/clock.tcl $(BANK_SETUP) $(BANK_TOOLS) $(BANK_SDC) bank-inputs
	$(bank_stamp)

$(BANK_BUILD)/clock.odb: $(BANK_BUILD)/clock.stamp
	$(call pnr_stage,flow/lsu_bank/clock.tcl,$(BANK_BUILD)/clock.log)
	grep -E '^(worst slack|tns|utilization)' $(BANK_BUILD)/clock.log

# global and detailed routing, with fill
$(BANK_BUILD)/route.stamp: $(BANK_BUILD)/clock.odb flow/lsu_bank/route.tcl $(BANK_SETUP) $(BANK_TOOLS) $(BANK_SDC) bank-inputs
	$(bank_stamp)

$(BANK_BUILD)/route.odb: $(BANK_BUILD)/route.stamp
	$(call pnr_stage,flow/lsu_bank/route.tcl,$(BANK_BUILD)/route.log)
	grep -E '^(worst slack|tns)' $(BANK_BUILD)/route.log

# final layout, netlist and extracted timing
$(BANK_BUILD)/final.stamp: $(BANK_BUILD)/route.odb flow/lsu_bank/final.tcl $(BANK_SETUP) $(BANK_TOOLS) $(BANK_SDC) bank-inputs
	$(bank_stamp)

$(BANK_BUILD)/final.def: $(BANK_BUILD)/final.stamp
	$(call pnr_stage,flow/lsu_bank/final.tcl,$(BANK_BUILD)/final.log)
	grep -E '^(worst slack|tns)' $(BANK_BUILD)/final.log

$(BANK_BUILD)/final.v $(BANK_BUILD)/final.odb $(BANK_BUILD)/final.spef: $(BANK_BUILD)/final.def ;

# the kit has no layout of the fakeram macros, so they stay empty cells in the GDS
$(BANK_BUILD)/final.gds: $(BANK_BUILD)/final.def flow/lib/gds.py
	$(PYTHON_EXE) flow/lib/gds.py --def $< --out $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(patsubst %,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_%_1x_220121a.lef,R L SL) \
			$(patsubst %,$(PLATFORM_DIR)/lef/%.lef,fakeram7_64x28 fakeram_256x64 fakeram7_64x256) \
		--gds $(patsubst %,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_%_220121a.gds,R L SL) \
		--empty 'fakeram*' > $(BANK_BUILD)/gds.log 2>&1 || { tail -n 20 $(BANK_BUILD)/gds.log; exit 1; }
	cat $(BANK_BUILD)/gds.log

# chain definition for test, traced in the final netlist
$(BANK_BUILD)/scan_chains.tsv: $(BANK_BUILD)/final.v flow/lib/scan_chains.py
	python3 flow/lib/scan_chains.py --netlist $< --chains 8 --out $@

# static drop in scan shift against the partition's share, which sign-off checks only in the workload
.PHONY: bank-ir-shift
bank-ir-shift: $(BANK_BUILD)/final.def $(BANK_BUILD)/final.spef
	$(call pnr_stage,flow/lsu_bank/ir_shift.tcl,$(BANK_BUILD)/ir_shift.log)
	grep '^ir_shift' $(BANK_BUILD)/ir_shift.log

# every check on the final layout of this build folder
.PHONY: bank-signoff
bank-signoff: $(BANK_BUILD)/final.def $(BANK_BUILD)/final.gds
	signoff run signoff/lsu_bank.toml -D build=$(BANK_BUILD)
