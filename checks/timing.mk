STA_BUILD := build/sta
STA_THREADS ?= 2
STA_TOP_DB ?= build/lsu_top/place.odb
STA_BANK_LIB ?= build/lsu_bank/lsu_bank_slow.lib

# Until the top is routed, its netlist is written from an earlier database (STA_TOP_DB) and its
# parasitics are estimated from the placement. Point TOP_NETLIST and TOP_SPEF at the routed top's files instead.
TOP_NETLIST ?= $(STA_BUILD)/top/lsu_top.v
TOP_SPEF ?= $(STA_BUILD)/top/lsu_top.spef
BANK_NETLIST ?= build/lsu_bank/final.v
BANK_SPEF ?= build/lsu_bank/final.spef
BANK_DB ?= build/lsu_bank/final.odb

FLAT_MODES := func bist shift capture
FLAT_CORNERS := slow fast
FLAT_UNANNOTATED_LIMIT ?= 10
SLVT_LIMIT_PCT := 28

FLAT_RESULTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(STA_BUILD)/flat/$(mode)_$(corner).txt))
CLOCK_RESULTS := $(foreach level,lsu_bank lsu_top,$(foreach corner,$(FLAT_CORNERS),$(STA_BUILD)/clocks/$(level)_$(corner).txt))

STA_SCRIPTS := $(addprefix checks/timing/,common.tcl link.tcl flat.tcl clocks.tcl) flow/lib/libraries.tcl
STA_INPUTS = $(TOP_NETLIST) $(TOP_SPEF) $(BANK_NETLIST) $(BANK_SPEF) $(BANK_DB) \
	$(wildcard constraints/lsu_top/*.sdc) $(wildcard constraints/lsu_bank/*.sdc) $(STA_SCRIPTS) signoff/lsu_top.toml
STA_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
	BANK_NETLIST=$(BANK_NETLIST) BANK_SPEF=$(BANK_SPEF) BANK_DB=$(BANK_DB)

# only files of this folder are made here, so that no check starts a layout run
STA_OWN_INPUTS = $(filter $(STA_BUILD)/%,$(TOP_NETLIST) $(TOP_SPEF))

.PHONY: flat-timing clock-report cell-mix sta-clean FORCE

# the timer's figures do not depend on its thread count
$(STA_BUILD)/%: PNR_THREADS = $(STA_THREADS)

# Inputs are compared by content, and a result is made again only when a hash changes.
# A missing input stops the check here.
$(STA_BUILD)/inputs.sum: FORCE $(STA_OWN_INPUTS)
	@mkdir -p $(@D)
	@{ sha256sum $(STA_INPUTS) && echo '$(STA_ENV)'; } > $@.next || { rm -f $@.next; exit 1; }
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(STA_BUILD)/top/lsu_top.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STA_TOP_DB) $(STA_BANK_LIB) checks/timing/top_netlist.tcl; } > $@.next || { rm -f $@.next; exit 1; }
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(STA_BUILD)/top/lsu_top.v $(STA_BUILD)/top/lsu_top.spef &: $(STA_BUILD)/top/lsu_top.sum
	TOP_DB=$(STA_TOP_DB) BANK_LIB=$(STA_BANK_LIB) PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST_OUT=$(STA_BUILD)/top/lsu_top.v SPEF_OUT=$(STA_BUILD)/top/lsu_top.spef \
	$(call pnr_stage,checks/timing/top_netlist.tcl,$(STA_BUILD)/top/netlist.log)

# flat timing, one session for each mode and corner
$(STA_BUILD)/flat/%.txt: $(STA_BUILD)/inputs.sum
	@mkdir -p $(@D)
	$(STA_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) RESULT=$@.next REPORT=$(@:.txt=.rpt) \
	$(call pnr_stage,checks/timing/flat.tcl,$(@:.txt=.log))
	mv $@.next $@

flat-timing: $(FLAT_RESULTS)
	tclsh checks/timing/summary.tcl $(STA_BUILD)/flat/summary.txt $(FLAT_UNANNOTATED_LIMIT) signoff/lsu_top.toml \
		"$(FLAT_CORNERS)" $(FLAT_RESULTS)

# clock arrivals, the bank alone and the top flat
$(STA_BUILD)/clocks/lsu_bank_%.txt: $(STA_BUILD)/inputs.sum
	@mkdir -p $(@D)
	$(STA_ENV) LEVEL=lsu_bank CORNER=$* CLOCKS=clk RESULT=$@.next REPORT=$(@:.txt=.rpt) \
	$(call pnr_stage,checks/timing/clocks.tcl,$(@:.txt=.log))
	mv $@.next $@

$(STA_BUILD)/clocks/lsu_top_%.txt: $(STA_BUILD)/inputs.sum
	@mkdir -p $(@D)
	$(STA_ENV) LEVEL=lsu_top MODE=func CORNER=$* CLOCKS="clk ring_clk tck" RESULT=$@.next REPORT=$(@:.txt=.rpt) \
	$(call pnr_stage,checks/timing/clocks.tcl,$(@:.txt=.log))
	mv $@.next $@

clock-report: $(CLOCK_RESULTS)
	tclsh checks/timing/clock_summary.tcl $(STA_BUILD)/clocks/summary.txt $(CLOCK_RESULTS)

# threshold flavors of each level
cell-mix: $(filter $(STA_BUILD)/%,$(TOP_NETLIST))
	@mkdir -p $(STA_BUILD)/cells
	python3 checks/cells.py --slvt-limit $(SLVT_LIMIT_PCT) --macro 'fakeram*' --macro lsu_bank \
		--netlist lsu_bank $(BANK_NETLIST) --netlist lsu_top $(TOP_NETLIST) > $(STA_BUILD)/cells/summary.txt; \
		status=$$?; cat $(STA_BUILD)/cells/summary.txt; exit $$status

sta-clean:
	rm -rf $(STA_BUILD)
