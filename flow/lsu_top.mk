TOP_BUILD := build/lsu_top
TOP_BANK_VIEWS ?= build/lsu_bank
TOP_BANK_LEF ?= $(TOP_BANK_VIEWS)/lsu_bank.lef
TOP_BANK_LIB ?= $(TOP_BANK_VIEWS)/lsu_bank_slow.lib
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# the bank stays out of the top's synthesis and is linked from its Liberty view
TOP_RTL := rtl/common/lsu_pkg.sv rtl/top/lsu_floorplan.sv \
	$(filter-out rtl/common/lsu_pkg.sv,$(wildcard rtl/common/*.sv)) \
	$(filter-out rtl/top/lsu_floorplan.sv,$(wildcard rtl/top/*.sv))
TOP_SDC := $(wildcard constraints/lsu_top/*.sdc)
TOP_SCRIPTS := flow/lsu_top/setup.tcl $(wildcard flow/lib/*.tcl)

TOP_INPUTS_synth := $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_BANK_LIB)
TOP_INPUTS_floorplan := $(TOP_BUILD)/synth.v flow/lsu_top/floorplan.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIB)
TOP_INPUTS_pdn := $(TOP_BUILD)/floorplan.odb flow/lsu_top/pdn.tcl $(TOP_SCRIPTS) $(TOP_BANK_LEF) $(TOP_BANK_LIB)
TOP_INPUTS_place := $(TOP_BUILD)/pdn.odb flow/lsu_top/place.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIB)

TOP_STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_BUILD) \
	BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(TOP_BANK_LIB) \
	NETLIST=$(TOP_BUILD)/synth.v SDC_FILE=constraints/lsu_top/func.sdc

.PHONY: top-synth top-floorplan top-pdn top-place top-early top-clean FORCE

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb

# A stage reruns only when the content of its inputs changes: each sum file is rewritten
# only when the hashes differ, so its time stamp follows the content and not the file dates.
$(TOP_BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TOP_INPUTS_$*); echo '$(TOP_STAGE_ENV)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(TOP_BUILD)/floorplan.sum: $(TOP_BUILD)/synth.v
$(TOP_BUILD)/pdn.sum: $(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/place.sum: $(TOP_BUILD)/pdn.odb

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sum
	export SYNTH_OUT=$@ SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_TOP=lsu_top \
		DESIGN_FILES="$(TOP_RTL)" DESIGN_SDC=constraints/lsu_top/func.sdc BLACKBOX_LIBS=$(TOP_BANK_LIB); \
		$(call synth_stage,$(TOP_BUILD)/synth.log)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sum $(TOP_BUILD)/synth.v
	export $(TOP_STAGE_ENV); $(call pnr_stage,flow/lsu_top/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.sum $(TOP_BUILD)/floorplan.odb
	export $(TOP_STAGE_ENV); $(call pnr_stage,flow/lsu_top/pdn.tcl,$(TOP_BUILD)/pdn.log)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.sum $(TOP_BUILD)/pdn.odb
	export $(TOP_STAGE_ENV); $(call pnr_stage,flow/lsu_top/place.tcl,$(TOP_BUILD)/place.log)

# constraints and taps of the placed top in every mode
top-early: $(TOP_BUILD)/place.odb
	signoff run signoff/lsu_top.toml --early $(TOP_BUILD)/place.def

top-clean:
	rm -rf $(TOP_BUILD)
