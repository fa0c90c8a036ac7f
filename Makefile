# Eyedropper-LSU build

.PHONY: all
all: bank-gds bank-chains top-place

include tools/tools.mk
include tb/bench.mk
include tools/sim.mk
include model/murphi/model.mk
include flow/lsu_bank.mk
include flow/lsu_top.mk
include checks/netsim.mk
include checks/timing.mk

# the top's stages hash the bank's views, which must be built first
$(TOP_BUILD)/synth.sum: $(TOP_SYNTH_BANK_LIB)
$(TOP_BUILD)/floorplan.sum $(TOP_BUILD)/pdn.sum $(TOP_BUILD)/place.sum $(TOP_BUILD)/scan.sum: $(TOP_BANK_LEF) $(TOP_BANK_LIB)
$(TOP_BUILD)/clock.sum $(TOP_BUILD)/route.sum $(TOP_BUILD)/final.sum: $(TOP_BANK_LEF) $(TOP_BANK_LIBS)

# continuous integration: the function checks and the layout checks run side by side
.PHONY: ci ci-function ci-layout ci-bank-layout ci-top-layout check-floorplan

ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-layout

ci-function:
	signoff run signoff/lsu_top.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/lsu_bank.toml --only lock,design,bench,coverage,mutants

ci-layout: ci-bank-layout ci-top-layout

# the bank through global placement, its equivalence with the RTL and its constraints
ci-bank-layout: $(BANK_BUILD)/gplace.def bank-equiv
	signoff run signoff/lsu_bank.toml --early $(BANK_BUILD)/gplace.def
	python3 checks/floorplan.py --targets checks/floorplan.toml --level lsu_bank --pending signoff/pending \
		--def $(BANK_BUILD)/gplace.def --netlist $(BANK_BUILD)/synth.v
	bash tests/checks/floorplan_faults.sh lsu_bank $(BANK_BUILD)/gplace.def --netlist $(BANK_BUILD)/synth.v --pending signoff/pending
	bash tests/checks/scan_paths_faults.sh

# the top's synthesized netlist and floorplan on the placed bank's views
ci-top-layout: bank-abstract-early
	$(MAKE) TOP_BANK_VIEWS=$(BANK_BUILD)/early $(TOP_BUILD)/floorplan.odb
	signoff run signoff/lsu_top.toml --early $(TOP_BUILD)/synth.v -D bank_views=$(BANK_BUILD)/early
	python3 checks/floorplan.py --targets checks/floorplan.toml --level lsu_top --pending signoff/pending \
		--def $(TOP_BUILD)/floorplan.def --floorplan-only --lef $(BANK_BUILD)/early/lsu_bank.lef
	bash tests/checks/floorplan_faults.sh lsu_top $(TOP_BUILD)/floorplan.def --floorplan-only --pending signoff/pending \
		--lef $(BANK_BUILD)/early/lsu_bank.lef
	$(MAKE) TOP_BANK_VIEWS=$(BANK_BUILD)/early reset-paths

# the placed layouts against the floorplan and scan targets
check-floorplan: $(BANK_BUILD)/place.def $(TOP_BUILD)/place.odb
	python3 checks/floorplan.py --targets checks/floorplan.toml --level lsu_bank --pending signoff/pending \
		--def $(BANK_BUILD)/place.def --netlist $(BANK_BUILD)/synth.v
	python3 checks/floorplan.py --targets checks/floorplan.toml --level lsu_top --pending signoff/pending \
		--def $(TOP_BUILD)/place.def --lef $(TOP_BANK_LEF)

# no data input but a synchronizer's takes the asynchronous assertion of rst_n or ring_rst_n
.PHONY: reset-paths
RESET_NETLIST ?= $(TOP_BUILD)/synth.v
RESET_HOLDS ?= test_mode=0

reset-paths: $(RESET_NETLIST)
	python3 checks/reset_paths.py --netlist $(RESET_NETLIST) --liberty $(TOP_CELL_VIEWS) \
		--macro lsu_bank --macro 'fakeram*' --macro 'TAPCELL*' --macro 'FILLER*' --macro 'DECAP*' \
		--reset rst_n --reset ring_rst_n $(RESET_HOLDS:%=--hold %) \
		--allow 'u_reset.u_reset_sync.*' --allow 'u_ring.u_reset_sync.*' \
		--allow 'u_reset.u_reset_clocked.stage1*' --allow 'u_ring.u_reset_clocked.stage1*'
	bash tests/checks/reset_paths_faults.sh

# small layout pictures for the run records, from the layouts as they stand
.PHONY: pictures
pictures:
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS= PICTURE_DEF=$(BANK_BUILD)/place.def PICTURE_WIDTH=600 \
		PICTURE_PNG=runs/lsu_bank_place.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -no_init flow/picture.tcl > $(BANK_BUILD)/picture.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS=$(TOP_BANK_LEF) PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_WIDTH=600 \
		PICTURE_PNG=runs/lsu_top_place.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -no_init flow/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS=$(TOP_BANK_LEF) PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_WIDTH=600 \
		PICTURE_PNG=runs/lsu_top_route.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -no_init flow/picture.tcl > $(TOP_BUILD)/picture_route.log 2>&1

# hand-off views of both levels: layout, abstract, timing views, netlist, parasitics, constraints, chains
.PHONY: handoff
HANDOFF := build/handoff

handoff: bank-gds bank-abstract bank-chains top-gds top-abstract top-chains
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/lsu_bank/sdc $(HANDOFF)/lsu_top/sdc
	cp $(BANK_BUILD)/final.gds $(HANDOFF)/lsu_bank/lsu_bank.gds
	cp $(BANK_BUILD)/final.v $(HANDOFF)/lsu_bank/lsu_bank.v
	cp $(BANK_BUILD)/final.spef $(HANDOFF)/lsu_bank/lsu_bank.spef
	cp $(BANK_BUILD)/lsu_bank.lef $(BANK_CORNERS:%=$(BANK_BUILD)/lsu_bank_%.lib) $(HANDOFF)/lsu_bank/
	cp $(BANK_BUILD)/scan_chains.tsv $(HANDOFF)/lsu_bank/lsu_bank_chains.tsv
	cp constraints/lsu_bank/*.sdc $(HANDOFF)/lsu_bank/sdc/
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/lsu_top/lsu_top.gds
	cp $(TOP_BUILD)/final.v $(HANDOFF)/lsu_top/lsu_top.v
	cp $(TOP_BUILD)/final.spef $(HANDOFF)/lsu_top/lsu_top.spef
	cp $(TOP_BUILD)/views/lsu_top.lef $(BANK_CORNERS:%=$(TOP_BUILD)/views/lsu_top_%.lib) $(HANDOFF)/lsu_top/
	cp $(TOP_BUILD)/scan_chains.tsv $(HANDOFF)/lsu_top/lsu_top_chains.tsv
	cp constraints/lsu_top/*.sdc $(HANDOFF)/lsu_top/sdc/
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > SHA256SUMS
	ls -l $(HANDOFF)/lsu_bank $(HANDOFF)/lsu_top

# From a clean checkout: both levels to GDS, the sign-off command on each, then the project's own checks
# on the final netlists and layouts. The bank's run comes first, because the top's reads its verdict.
.PHONY: signoff own-checks
signoff: handoff
	signoff run signoff/lsu_bank.toml
	signoff run signoff/lsu_top.toml
	$(MAKE) own-checks

own-checks: handoff
	python3 checks/floorplan.py --targets checks/floorplan.toml --level lsu_bank --pending signoff/pending \
		--def $(BANK_BUILD)/final.def --netlist $(BANK_BUILD)/synth.v
	python3 checks/floorplan.py --targets checks/floorplan.toml --level lsu_top --pending signoff/pending \
		--def $(TOP_BUILD)/final.def --lef $(TOP_BANK_LEF)
	python3 checks/scan_paths.py --netlist $(BANK_BUILD)/final.v --chains 8
	$(MAKE) reset-paths RESET_NETLIST=$(TOP_BUILD)/final.v RESET_HOLDS="test_mode=0 scan_en=0"
	bash tests/checks/scan_paths_faults.sh
	$(MAKE) bank-ir-shift top-ir-shift
	$(MAKE) netsim netsim-faults
	$(MAKE) cell-mix clock-report flat-timing TOP_NETLIST=$(TOP_BUILD)/final.v TOP_SPEF=$(TOP_BUILD)/final.spef
