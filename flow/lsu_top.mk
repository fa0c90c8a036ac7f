TOP_BUILD ?= build/lsu_top
TOP_BANK_VIEWS ?= build/lsu_bank
TOP_BANK_LEF ?= $(TOP_BANK_VIEWS)/lsu_bank.lef
TOP_BANK_LIB ?= $(TOP_BANK_VIEWS)/lsu_bank_slow.lib
TOP_BANK_LIBS ?= $(TOP_BANK_LIB) $(TOP_BANK_VIEWS)/lsu_bank_fast.lib
TOP_BANK_GDS ?= build/lsu_bank/final.gds

# synthesis needs only the bank's ports and budgets, so it takes the placed bank's view
TOP_SYNTH_BANK_LIB ?= build/lsu_bank/early/lsu_bank_slow.lib
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# the bank stays out of the top's synthesis and is linked from its Liberty view
TOP_RTL := rtl/common/lsu_pkg.sv rtl/top/lsu_floorplan.sv \
	$(filter-out rtl/common/lsu_pkg.sv,$(wildcard rtl/common/*.sv)) \
	$(filter-out rtl/top/lsu_floorplan.sv,$(wildcard rtl/top/*.sv))
TOP_SDC := $(wildcard constraints/lsu_top/*.sdc)
TOP_SCRIPTS := flow/lsu_top/setup.tcl $(wildcard flow/lib/*.tcl) $(PNR_HOOKS)

TOP_INPUTS_synth := $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_SYNTH_BANK_LIB)
TOP_INPUTS_floorplan := $(TOP_BUILD)/synth.v flow/lsu_top/floorplan.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIB)
TOP_INPUTS_pdn := $(TOP_BUILD)/floorplan.odb flow/lsu_top/pdn.tcl $(TOP_SCRIPTS) $(TOP_BANK_LEF) $(TOP_BANK_LIB)
TOP_INPUTS_place := $(TOP_BUILD)/pdn.odb flow/lsu_top/place.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIB)
TOP_INPUTS_scan := $(TOP_BUILD)/place.odb flow/lsu_top/scan.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIB)
TOP_INPUTS_clock := $(TOP_BUILD)/scan.odb flow/lsu_top/clock.tcl flow/lsu_top/test_hold.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIBS)
TOP_INPUTS_route := $(TOP_BUILD)/clock.odb flow/lsu_top/route.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIBS)
TOP_INPUTS_eco := $(TOP_BUILD)/route.odb flow/lsu_top/eco.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIBS)
# Rounds of repair on the extracted parasitics, each a stage of its own on the layout of the round before.
# The route of what a round changes moves the long line-beat paths into column 1's merge registers by
# several picoseconds: on run top-18 a third round aimed at zero read -3.6 ps before it and -10.0 after, and
# aimed 10 ps clear it left one end at -16.0 ps, which the rounds after it take up with few changes.
TOP_REPAIR_ROUNDS := 1 2 3 4 5 6 7
TOP_REPAIR_MARGIN_3 := 10
# The first rounds also bring the port registers within 35 ps of the clock's mean arrival, 10 ps inside the
# sign-off's limit (flow/lsu_top/setup.tcl).
TOP_REPAIR_BALANCE_1 := 35
TOP_REPAIR_BALANCE_2 := 35
TOP_REPAIR_BALANCE_3 := 35
# and bring the partitions' registers within 10 ps of the mean of the top's, at the slow corner
TOP_REPAIR_ALIGN_1 := 10
TOP_REPAIR_ALIGN_2 := 10
TOP_REPAIR_ALIGN_3 := 10
# Round 4 also mends the slew limit on the nets that still break it, with 10% of the limit in hand. Run on
# the fourth round's layout of a trial build of commit ff850a3, it took the pins over the limit from 78 to 49.
TOP_REPAIR_SLEW_4 := 10
# Between rounds 5 and 6 the tune stage puts repeaters on the wires that still break the slew limit and takes
# surplus hold buffers off the paths that miss setup (flow/lsu_top/tune.tcl); round 6 repairs what that moved.
TOP_TUNE_AFTER := repair5
TOP_TUNE_ROUND := 6
TOP_REPAIR_MARGIN_6 := 5
# Round 6 on run top-22 left one end at -2.2 ps (u_req.s1_lead_bank[1], behind a port register that the
# balance had delayed by a buffer) once its changes were routed; round 7 aims 10 ps clear.
TOP_REPAIR_MARGIN_7 := 10
top_repair_in = $(if $(filter 1,$(1)),eco,$(if $(filter $(TOP_TUNE_ROUND),$(1)),tune,repair$(word $(1),0 1 2 3 4 5 6 7 8)))
define top_repair_round
TOP_INPUTS_repair$(1) := $$(TOP_BUILD)/$(call top_repair_in,$(1)).odb $$(TOP_BUILD)/$(call top_repair_in,$(1)).spef flow/lsu_top/repair.tcl tools/pnr_edit_hooks.tcl $$(TOP_SCRIPTS) $$(TOP_SDC) $$(TOP_BANK_LEF) $$(TOP_BANK_LIBS)
TOP_STAGE_EXTRA_repair$(1) := REPAIR_IN=$(call top_repair_in,$(1)) REPAIR_OUT=repair$(1)$(if $(TOP_REPAIR_MARGIN_$(1)), REPAIR_SETUP_MARGIN=$(TOP_REPAIR_MARGIN_$(1)))$(if $(TOP_REPAIR_BALANCE_$(1)), REPAIR_BALANCE=$(TOP_REPAIR_BALANCE_$(1)))$(if $(TOP_REPAIR_SLEW_$(1)), REPAIR_SLEW=$(TOP_REPAIR_SLEW_$(1)))$(if $(TOP_REPAIR_ALIGN_$(1)), REPAIR_ALIGN=$(TOP_REPAIR_ALIGN_$(1)))
endef
$(foreach round,$(TOP_REPAIR_ROUNDS),$(eval $(call top_repair_round,$(round))))
TOP_REPAIR_LAST := repair$(lastword $(TOP_REPAIR_ROUNDS))

# repeaters no nearer than TUNE_REPEATER_TAIL um to a driver or load; hold buffers off while the end keeps TUNE_HOLD_KEEP ps of hold,
# until its setup stands TUNE_SETUP_TARGET ps clear
TOP_INPUTS_tune := $(TOP_BUILD)/$(TOP_TUNE_AFTER).odb $(TOP_BUILD)/$(TOP_TUNE_AFTER).spef flow/lsu_top/tune.tcl \
	tools/pnr_edit_hooks.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIBS)
TOP_STAGE_EXTRA_tune := REPAIR_IN=$(TOP_TUNE_AFTER) REPAIR_OUT=tune TUNE_REPEATER_TAIL=40 TUNE_SETUP_TARGET=15 TUNE_HOLD_KEEP=10

# after the last round, registers that still miss setup get their clock later where hold and the paths
# from them allow (flow/lsu_top/skew.tcl)
TOP_INPUTS_skew := $(TOP_BUILD)/$(TOP_REPAIR_LAST).odb $(TOP_BUILD)/$(TOP_REPAIR_LAST).spef flow/lsu_top/skew.tcl \
	tools/pnr_edit_hooks.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIBS)
TOP_STAGE_EXTRA_skew := REPAIR_IN=$(TOP_REPAIR_LAST) REPAIR_OUT=skew SKEW_SETUP_TARGET=5 SKEW_KEEP=10

# then the drivers of nets that still break the slew limit with several loads are sized up, to 20 ps inside
# the limit (flow/lsu_top/slew.tcl)
TOP_INPUTS_slew := $(TOP_BUILD)/skew.odb $(TOP_BUILD)/skew.spef flow/lsu_top/slew.tcl \
	tools/pnr_edit_hooks.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIBS)
TOP_STAGE_EXTRA_slew := REPAIR_IN=skew REPAIR_OUT=slew SLEW_TARGET=300 SLEW_LEG=150 SLEW_KEEP=20

# then a buffer at each port whose net meets other logic directly (flow/lsu_top/ports.tcl)
TOP_INPUTS_ports := $(TOP_BUILD)/slew.odb $(TOP_BUILD)/slew.spef flow/lsu_top/ports.tcl \
	tools/pnr_edit_hooks.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIBS)
TOP_STAGE_EXTRA_ports := REPAIR_IN=slew REPAIR_OUT=ports

# then the setup of the core clock's output paths is mended against budgets MARGINS_SETUP ps tighter, which
# flat timing over both levels takes from them (flow/lsu_top/margins.tcl)
TOP_INPUTS_margins := $(TOP_BUILD)/ports.odb $(TOP_BUILD)/ports.spef flow/lsu_top/margins.tcl \
	tools/pnr_edit_hooks.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIBS)
TOP_STAGE_EXTRA_margins := REPAIR_IN=ports REPAIR_OUT=margins MARGINS_SETUP=20 MARGINS_CLEAR=5

# and the slew stage once more on the routed wires of all edits, with legs of at most 100 um: on run top-26
# the sign-off read 9 pins over the limit (up to 0.402 ns) where the slew stage had estimated 5
TOP_INPUTS_slew2 := $(TOP_BUILD)/margins.odb $(TOP_BUILD)/margins.spef flow/lsu_top/slew.tcl \
	tools/pnr_edit_hooks.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIBS)
TOP_STAGE_EXTRA_slew2 := REPAIR_IN=margins REPAIR_OUT=slew2 SLEW_TARGET=300 SLEW_LEG=100 SLEW_KEEP=20

TOP_STAGE_EXTRA_final := REPAIR_LAST=slew2
TOP_INPUTS_final := $(TOP_BUILD)/slew2.odb flow/lsu_top/final.tcl flow/lsu_top/report.tcl flow/extract.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIBS)

TOP_STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_BUILD) \
	BANK_LEF=$(TOP_BANK_LEF) BANK_VIEWS=$(TOP_BANK_VIEWS) \
	NETLIST=$(TOP_BUILD)/synth.v SDC_FILE=constraints/lsu_top/func.sdc

.PHONY: top-synth top-floorplan top-pdn top-place top-scan top-clock top-route top-eco top-repair top-tune top-slew top-ports top-margins top-slew2 top-final top-gds top-chains top-abstract top-early top-clean FORCE

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-scan: $(TOP_BUILD)/scan.odb
top-clock: $(TOP_BUILD)/clock.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-repair: $(TOP_BUILD)/$(TOP_REPAIR_LAST).odb
top-tune: $(TOP_BUILD)/tune.odb
top-slew: $(TOP_BUILD)/slew.odb
top-ports: $(TOP_BUILD)/ports.odb
top-margins: $(TOP_BUILD)/margins.odb
top-slew2: $(TOP_BUILD)/slew2.odb
top-final: $(TOP_BUILD)/final.def
top-gds: $(TOP_BUILD)/final.gds

# A stage reruns only when the content of its inputs changes: each sum file is rewritten
# only when the hashes differ, so its time stamp follows the content and not the file dates.
# A stage's output therefore depends on its own sum alone, which in turn waits for the stage before.
$(TOP_BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TOP_INPUTS_$*); echo '$(TOP_STAGE_ENV)$(if $(TOP_STAGE_EXTRA_$*), $(TOP_STAGE_EXTRA_$*))'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(TOP_BUILD)/floorplan.sum: $(TOP_BUILD)/synth.v
$(TOP_BUILD)/pdn.sum: $(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/place.sum: $(TOP_BUILD)/pdn.odb
$(TOP_BUILD)/scan.sum: $(TOP_BUILD)/place.odb
$(TOP_BUILD)/clock.sum: $(TOP_BUILD)/scan.odb
$(TOP_BUILD)/route.sum: $(TOP_BUILD)/clock.odb
$(TOP_BUILD)/eco.sum: $(TOP_BUILD)/route.odb
$(TOP_BUILD)/final.sum: $(TOP_BUILD)/slew2.odb

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sum
	export SYNTH_OUT=$@ SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_TOP=lsu_top \
		DESIGN_FILES="$(TOP_RTL)" DESIGN_SDC=constraints/lsu_top/func.sdc BLACKBOX_LIBS=$(TOP_SYNTH_BANK_LIB); \
		$(call synth_stage,$(TOP_BUILD)/synth.log)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sum
	export $(TOP_STAGE_ENV); $(call pnr_stage,flow/lsu_top/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.sum
	export $(TOP_STAGE_ENV); $(call pnr_stage,flow/lsu_top/pdn.tcl,$(TOP_BUILD)/pdn.log)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.sum
	export $(TOP_STAGE_ENV); $(call pnr_stage,flow/lsu_top/place.tcl,$(TOP_BUILD)/place.log)

# top segments of the scan chains, stitched in placement order
$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.sum
	export $(TOP_STAGE_ENV); $(call pnr_stage,flow/lsu_top/scan.tcl,$(TOP_BUILD)/scan.log)
	grep -E '^scan:' $(TOP_BUILD)/scan.log

# clock trees, then setup and hold at both corners, then hold in the scan modes in a session of its own
$(TOP_BUILD)/clock.odb: $(TOP_BUILD)/clock.sum
	export $(TOP_STAGE_ENV); $(call pnr_stage,flow/lsu_top/clock.tcl,$(TOP_BUILD)/clock.log)
	export $(TOP_STAGE_ENV); $(call pnr_stage,flow/lsu_top/test_hold.tcl,$(TOP_BUILD)/test_hold.log)

# global and detailed routing on M2 to M7, with fill
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.sum
	export $(TOP_STAGE_ENV); $(call pnr_stage,flow/lsu_top/route.tcl,$(TOP_BUILD)/route.log)

# timing repair on the routed wires
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.sum
	export $(TOP_STAGE_ENV); $(call pnr_stage,flow/lsu_top/eco.tcl,$(TOP_BUILD)/eco.log)
	grep -E '^eco:' $(TOP_BUILD)/eco.log

$(TOP_BUILD)/eco.def: $(TOP_BUILD)/eco.odb flow/write_def.tcl
	export $(TOP_STAGE_ENV) LAYOUT_DB=$< LAYOUT_DEF=$@; $(call pnr_stage,flow/write_def.tcl,$(TOP_BUILD)/eco_def.log)

# parasitics of a repaired layout as the sign-off extracts them
$(TOP_BUILD)/%.spef: $(TOP_BUILD)/%.def flow/extract.tcl
	export $(TOP_STAGE_ENV); $(call extract_stage,$<,$@,$(TOP_BANK_LEF),$(TOP_BUILD)/$*_extract.log)

# rounds of repair on those parasitics (TOP_REPAIR_ROUNDS): hold, setup by sizing, and the route of what changed
define top_repair_rules
$$(TOP_BUILD)/repair$(1).sum: $$(TOP_BUILD)/$(call top_repair_in,$(1)).spef
$$(TOP_BUILD)/repair$(1).odb: $$(TOP_BUILD)/repair$(1).sum
	export $$(TOP_STAGE_ENV) $$(TOP_STAGE_EXTRA_repair$(1)); $$(call pnr_stage,flow/lsu_top/repair.tcl,$$(TOP_BUILD)/repair$(1).log)
	grep -E '^repair:' $$(TOP_BUILD)/repair$(1).log
$$(TOP_BUILD)/repair$(1).def: $$(TOP_BUILD)/repair$(1).odb ;
endef
$(foreach round,$(TOP_REPAIR_ROUNDS),$(eval $(call top_repair_rules,$(round))))

$(TOP_BUILD)/tune.sum: $(TOP_BUILD)/$(TOP_TUNE_AFTER).spef
$(TOP_BUILD)/tune.odb: $(TOP_BUILD)/tune.sum
	export $(TOP_STAGE_ENV) $(TOP_STAGE_EXTRA_tune); $(call pnr_stage,flow/lsu_top/tune.tcl,$(TOP_BUILD)/tune.log)
	grep -E '^tune:' $(TOP_BUILD)/tune.log
$(TOP_BUILD)/tune.def: $(TOP_BUILD)/tune.odb ;

$(TOP_BUILD)/skew.sum: $(TOP_BUILD)/$(TOP_REPAIR_LAST).spef
$(TOP_BUILD)/skew.odb: $(TOP_BUILD)/skew.sum
	export $(TOP_STAGE_ENV) $(TOP_STAGE_EXTRA_skew); $(call pnr_stage,flow/lsu_top/skew.tcl,$(TOP_BUILD)/skew.log)
	grep -E '^skew:' $(TOP_BUILD)/skew.log
$(TOP_BUILD)/skew.def: $(TOP_BUILD)/skew.odb ;

$(TOP_BUILD)/slew.sum: $(TOP_BUILD)/skew.spef
$(TOP_BUILD)/slew.odb: $(TOP_BUILD)/slew.sum
	export $(TOP_STAGE_ENV) $(TOP_STAGE_EXTRA_slew); $(call pnr_stage,flow/lsu_top/slew.tcl,$(TOP_BUILD)/slew.log)
	grep -E '^slew:' $(TOP_BUILD)/slew.log
$(TOP_BUILD)/slew.def: $(TOP_BUILD)/slew.odb ;

$(TOP_BUILD)/ports.sum: $(TOP_BUILD)/slew.spef
$(TOP_BUILD)/ports.odb: $(TOP_BUILD)/ports.sum
	export $(TOP_STAGE_ENV) $(TOP_STAGE_EXTRA_ports); $(call pnr_stage,flow/lsu_top/ports.tcl,$(TOP_BUILD)/ports.log)
	grep -E '^ports:' $(TOP_BUILD)/ports.log
$(TOP_BUILD)/ports.def: $(TOP_BUILD)/ports.odb ;

$(TOP_BUILD)/margins.sum: $(TOP_BUILD)/ports.spef
$(TOP_BUILD)/margins.odb: $(TOP_BUILD)/margins.sum
	export $(TOP_STAGE_ENV) $(TOP_STAGE_EXTRA_margins); $(call pnr_stage,flow/lsu_top/margins.tcl,$(TOP_BUILD)/margins.log)
	grep -E '^margins:' $(TOP_BUILD)/margins.log
$(TOP_BUILD)/margins.def: $(TOP_BUILD)/margins.odb ;

$(TOP_BUILD)/slew2.sum: $(TOP_BUILD)/margins.spef
$(TOP_BUILD)/slew2.odb: $(TOP_BUILD)/slew2.sum
	export $(TOP_STAGE_ENV) $(TOP_STAGE_EXTRA_slew2); $(call pnr_stage,flow/lsu_top/slew.tcl,$(TOP_BUILD)/slew2.log)
	grep -E '^slew:' $(TOP_BUILD)/slew2.log
$(TOP_BUILD)/slew2.def: $(TOP_BUILD)/slew2.odb ;


# final layout and netlist, their parasitics as the sign-off extracts them, and the timing on these
$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.sum
	export $(TOP_STAGE_ENV) $(TOP_STAGE_EXTRA_final); $(call pnr_stage,flow/lsu_top/final.tcl,$(TOP_BUILD)/final.log)
	export $(TOP_STAGE_ENV); $(call extract_stage,$(TOP_BUILD)/final.def,$(TOP_BUILD)/final.spef,$(TOP_BANK_LEF),$(TOP_BUILD)/final_extract.log)
	export $(TOP_STAGE_ENV); $(call pnr_stage,flow/lsu_top/report.tcl,$(TOP_BUILD)/report.log)
	grep -E '^(worst slack|tns)' $(TOP_BUILD)/report.log

$(TOP_BUILD)/final.v $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.def ;

# the partitions come from their own layout, whose SRAMs stay empty cells
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_BANK_GDS) flow/lib/gds.py
	$(PYTHON_EXE) flow/lib/gds.py --def $< --out $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(patsubst %,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_%_1x_220121a.lef,R L SL) \
			$(TOP_BANK_LEF) \
		--gds $(patsubst %,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_%_220121a.gds,R L SL) $(TOP_BANK_GDS) \
		--empty 'fakeram*' > $(TOP_BUILD)/gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/gds.log; exit 1; }
	cat $(TOP_BUILD)/gds.log

# chain definitions through the top's segments, the partitions and the bypass multiplexers
TOP_CELL_VIEWS = $(foreach vt,RVT LVT SLVT,$(foreach family,AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)))

top-chains: $(TOP_BUILD)/scan_chains.tsv

$(TOP_BUILD)/scan_chains.tsv: $(TOP_BUILD)/final.v $(BANK_BUILD)/scan_chains.tsv flow/lib/top_chains.py
	python3 flow/lib/top_chains.py --netlist $< --chains 8 --partition $(BANK_BUILD)/scan_chains.tsv \
		--liberty $(TOP_CELL_VIEWS) $(TOP_BANK_LIB) --out $@

# the unit's own views for the core, one corner a session, from constraints without the driving cells
# (copies rewritten only when their content changes)
top-abstract: $(TOP_BUILD)/views/lsu_top.lef $(BANK_CORNERS:%=$(TOP_BUILD)/views/lsu_top_%.lib)

$(TOP_BUILD)/views/sdc/func.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	for file in $(TOP_SDC); do sed -e '/^set_driving_cell/d' -e 's|constraints/lsu_top/|$(@D)/|' $$file > $(@D)/$$(basename $$file).next; \
		if cmp -s $(@D)/$$(basename $$file).next $(@D)/$$(basename $$file); then rm $(@D)/$$(basename $$file).next; \
		else mv $(@D)/$$(basename $$file).next $(@D)/$$(basename $$file); fi; done

$(TOP_BUILD)/views/lsu_top.lef: $(TOP_BUILD)/final.def flow/lsu_top/abstract.tcl
	@mkdir -p $(@D)
	export $(TOP_STAGE_ENV) ABSTRACT_VIEW=lef ABSTRACT_OUT=$(@D); \
		$(call pnr_stage,flow/lsu_top/abstract.tcl,$(@D)/abstract_lef.log)

$(TOP_BUILD)/views/lsu_top_%.lib: $(TOP_BUILD)/final.def flow/lsu_top/abstract.tcl $(TOP_BUILD)/views/sdc/func.sdc
	export $(TOP_STAGE_ENV) ABSTRACT_VIEW=$* ABSTRACT_OUT=$(@D) ABSTRACT_SDC=$(TOP_BUILD)/views/sdc/func.sdc; \
		$(call pnr_stage,flow/lsu_top/abstract.tcl,$(@D)/abstract_$*.log)

# constraints and taps of the placed top in every mode
top-early: $(TOP_BUILD)/place.odb
	signoff run signoff/lsu_top.toml --early $(TOP_BUILD)/place.def

top-clean:
	rm -rf $(TOP_BUILD)

# static drop in scan shift against the top's share, each partition drawing the power of its own shift
# analysis, which make bank-ir-shift writes
.PHONY: top-ir-shift
top-ir-shift: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.spef
	export $(TOP_STAGE_ENV) BANK_BUILD=$(BANK_BUILD); $(call pnr_stage,flow/lsu_top/ir_shift.tcl,$(TOP_BUILD)/ir_shift.log)
	grep -E '^(shift power|bumps|ir_shift):' $(TOP_BUILD)/ir_shift.log

# every check on the final layout of this build folder
.PHONY: top-signoff
top-signoff: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds
	signoff run signoff/lsu_top.toml -D build=$(TOP_BUILD)
