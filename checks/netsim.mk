# netlist simulations

include tools/netsim.mk

NETSIM_DIR ?= build/netsim
NETSIM_BANK ?= build/lsu_bank/final.v
NETSIM_BANK_CHAINS ?= build/lsu_bank/scan_chains.tsv
NETSIM_TOP ?= build/lsu_top/final.v
NETSIM_TOP_CHAINS ?= build/lsu_top/scan_chains.tsv
NETSIM_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
NETSIM_CELLS := $(wildcard $(NETSIM_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) \
	$(NETSIM_PLATFORM)/verilog/stdcell/empty.v
NETSIM_SRAMS := sim/fakeram7_64x28.v sim/fakeram7_64x256.v sim/fakeram_256x64.v
NETSIM_JTAG := model/lsu_model_pkg.sv tb/lsu_tb_pkg.sv tb/lsu_jtag_driver.sv
NETSIM_PLUSARGS ?=
comma := ,

# $(call netsim_start,DIR,INPUTS): a clean folder, and every input present
netsim_start = rm -rf $(1)/*.log $(1)/*.txt $(1)/*.sv; mkdir -p $(1); \
	for input in $(2) $(NETSIM_CELLS); do \
	  test -f $$input || { echo "NETSIM FAIL $$input is missing"; exit 1; }; \
	done

# $(call netsim_cells,DIR,NETLISTS): LVT, SLVT and physical cells that the PDK's models lack
netsim_cells = python3 tb/netlist/cells.py $(addprefix --netlist ,$(2)) \
	$(addprefix --models ,$(NETSIM_CELLS) $(NETSIM_SRAMS)) --out $(1)/cells.v

# $(call netsim_timed,DIR,TOP,SOURCES,PLUSARGS): one compile and run with its wall time.
# NETSIM_PLUSARGS goes to every run, for example to shorten a reset on purpose.
netsim_timed = start=$$(date +%s); \
	$(call netsim_run,$(1),$(2),$(3) $(1)/cells.v,$(NETSIM_CELLS),$(4) $(NETSIM_PLUSARGS)) || \
	{ tail -n 30 $(1)/sim.log; echo "NETSIM FAIL $(2) stopped"; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s to compile and simulate"

# $(call netsim_passed,LOG): the testbench's own verdict
netsim_passed = grep -q '^NETSIM PASS$$' $(1) && ! grep -q '^\(NETSIM\|BENCH\) FAIL' $(1) || \
	{ grep '^\(NETSIM\|BENCH\) FAIL' $(1) | head -n 20; echo "NETSIM FAIL in $(1)"; exit 1; }

.PHONY: netsim scan-sim-bank scan-sim-top bist-sim bist-sim-fault reset-sim-bank reset-sim-top netsim-faults

netsim: scan-sim-bank reset-sim-bank scan-sim-top bist-sim bist-sim-fault reset-sim-top

# scan shift through the partition's eight chains
NETSIM_BANK_SCAN := $(NETSIM_DIR)/bank_scan

scan-sim-bank:
	@$(call netsim_start,$(NETSIM_BANK_SCAN),$(NETSIM_BANK) $(NETSIM_BANK_CHAINS))
	$(call netsim_cells,$(NETSIM_BANK_SCAN),$(NETSIM_BANK))
	python3 checks/scan_sim.py probes --bank $(NETSIM_BANK_CHAINS) --out $(NETSIM_BANK_SCAN)/held_bits.svh
	python3 checks/scan_sim.py plan --bank $(NETSIM_BANK_CHAINS) > $(NETSIM_BANK_SCAN)/plusargs.txt
	@$(call netsim_timed,$(NETSIM_BANK_SCAN),bank_scan_tb, \
		tb/netlist/scan_shifter.sv tb/netlist/bank_scan_tb.sv $(NETSIM_BANK) $(NETSIM_SRAMS), \
		$$(cat $(NETSIM_BANK_SCAN)/plusargs.txt) +log=$(NETSIM_BANK_SCAN)/shift.log +held=$(NETSIM_BANK_SCAN)/held.txt)
	python3 checks/scan_sim.py check --bank $(NETSIM_BANK_CHAINS) --log $(NETSIM_BANK_SCAN)/shift.log \
		--held $(NETSIM_BANK_SCAN)/held.txt

# scan shift through the top's eight chains with every partition in, one left out and all left out
NETSIM_TOP_SCAN := $(NETSIM_DIR)/top_scan
NETSIM_SCAN_LEFT_OUT ?= 5
NETSIM_SCANCFGS = 00 $(shell printf '%02x' $$((1 << $(NETSIM_SCAN_LEFT_OUT)))) ff

scan-sim-top:
	@$(call netsim_start,$(NETSIM_TOP_SCAN),$(NETSIM_TOP) $(NETSIM_BANK) $(NETSIM_TOP_CHAINS) $(NETSIM_BANK_CHAINS))
	$(call netsim_cells,$(NETSIM_TOP_SCAN),$(NETSIM_TOP) $(NETSIM_BANK))
	python3 checks/scan_sim.py probes --bank $(NETSIM_BANK_CHAINS) --top $(NETSIM_TOP_CHAINS) \
		--out $(NETSIM_TOP_SCAN)/held_bits.svh
	python3 checks/scan_sim.py plan --bank $(NETSIM_BANK_CHAINS) --top $(NETSIM_TOP_CHAINS) \
		$(addprefix --scancfg ,$(NETSIM_SCANCFGS)) > $(NETSIM_TOP_SCAN)/plusargs.txt
	@$(call netsim_timed,$(NETSIM_TOP_SCAN),top_scan_tb, \
		$(NETSIM_JTAG) tb/netlist/scan_shifter.sv tb/netlist/top_scan_tb.sv $(NETSIM_TOP) $(NETSIM_BANK) $(NETSIM_SRAMS), \
		$$(cat $(NETSIM_TOP_SCAN)/plusargs.txt) +logdir=$(NETSIM_TOP_SCAN))
	@$(call netsim_passed,$(NETSIM_TOP_SCAN)/sim.log)
	python3 checks/scan_sim.py check --bank $(NETSIM_BANK_CHAINS) --top $(NETSIM_TOP_CHAINS) \
		$(foreach setting,$(NETSIM_SCANCFGS),--log $(NETSIM_TOP_SCAN)/shift_$(setting).log) \
		--held $(NETSIM_TOP_SCAN)/held.txt

# four-state reset of the partition alone
NETSIM_BANK_RESET := $(NETSIM_DIR)/bank_reset

reset-sim-bank:
	@$(call netsim_start,$(NETSIM_BANK_RESET),$(NETSIM_BANK))
	$(call netsim_cells,$(NETSIM_BANK_RESET),$(NETSIM_BANK))
	@$(call netsim_timed,$(NETSIM_BANK_RESET),bank_reset_tb,tb/netlist/bank_reset_tb.sv $(NETSIM_BANK) $(NETSIM_SRAMS),)
	@grep '^NETSIM' $(NETSIM_BANK_RESET)/sim.log
	@$(call netsim_passed,$(NETSIM_BANK_RESET)/sim.log)

# four-state reset of the whole design
NETSIM_TOP_RESET := $(NETSIM_DIR)/top_reset

reset-sim-top:
	@$(call netsim_start,$(NETSIM_TOP_RESET),$(NETSIM_TOP) $(NETSIM_BANK))
	$(call netsim_cells,$(NETSIM_TOP_RESET),$(NETSIM_TOP) $(NETSIM_BANK))
	@$(call netsim_timed,$(NETSIM_TOP_RESET),top_reset_tb, \
		tb/netlist/top_reset_tb.sv $(NETSIM_TOP) $(NETSIM_BANK) $(NETSIM_SRAMS),)
	@grep '^NETSIM' $(NETSIM_TOP_RESET)/sim.log
	@$(call netsim_passed,$(NETSIM_TOP_RESET)/sim.log)

# BIST run started and read through the TAP on the whole design
NETSIM_BIST := $(NETSIM_DIR)/bist

bist-sim:
	@$(call netsim_start,$(NETSIM_BIST),$(NETSIM_TOP) $(NETSIM_BANK))
	$(call netsim_cells,$(NETSIM_BIST),$(NETSIM_TOP) $(NETSIM_BANK))
	@$(call netsim_timed,$(NETSIM_BIST),top_bist_tb, \
		$(NETSIM_JTAG) tb/netlist/top_bist_tb.sv $(NETSIM_TOP) $(NETSIM_BANK) $(NETSIM_SRAMS),)
	@grep '^NETSIM\|^FIGURE' $(NETSIM_BIST)/sim.log
	@$(call netsim_passed,$(NETSIM_BIST)/sim.log)

# The same run with one bit of one macro stuck at 1, in copies of the SRAM models. A fault
# is named bank.macro, with the macro index of the BIST register, and its fail bit must
# be the only one set.
NETSIM_FAULT := $(NETSIM_DIR)/bist_fault
NETSIM_FAULTS ?= 5.5 0.4 2.1 3.6 7.7
NETSIM_FAULT_BIT ?= 17
NETSIM_MACROS := u_meta_cache.g_way[0].u_tag.u_macro u_meta_cache.g_way[1].u_tag.u_macro \
	u_meta_cache.g_way[2].u_tag.u_macro u_meta_cache.g_way[3].u_tag.u_macro u_meta_cache.u_data.u_macro \
	u_in_buffer.u_macro.u_macro u_out_buffer.u_low.u_macro u_out_buffer.u_high.u_macro

bist-sim-fault: $(addprefix bist-fault-,$(NETSIM_FAULTS))

bist-fault-%: fault_bank = $(word 1,$(subst ., ,$*))
bist-fault-%: fault_macro = $(word 2,$(subst ., ,$*))
bist-fault-%: fault_dir = $(NETSIM_FAULT)/$*

bist-fault-%:
	@$(call netsim_start,$(fault_dir),$(NETSIM_TOP) $(NETSIM_BANK))
	for model in $(NETSIM_SRAMS); do \
	  copy=$(fault_dir)/$$(basename $$model .v).sv; \
	  sed -e 's/mem\[addr_in\] <= wd_in;/mem[addr_in] <= wd_in | stuck_mask;/' \
	    -e '/^  always @(posedge clk)/i `include "stuck_bit.svh"' $$model > $$copy; \
	  test "$$(grep -c 'wd_in | stuck_mask;' $$copy)" = 1 && test "$$(grep -c 'stuck_bit.svh' $$copy)" = 1 || \
	    { echo "NETSIM FAIL cannot place the stuck bit in $$copy"; exit 1; }; \
	done
	$(call netsim_cells,$(fault_dir),$(NETSIM_TOP) $(NETSIM_BANK))
	@$(call netsim_timed,$(fault_dir),top_bist_tb, \
		$(NETSIM_JTAG) tb/netlist/top_bist_tb.sv $(NETSIM_TOP) $(NETSIM_BANK) \
		$(patsubst sim/%.v,$(fault_dir)/%.sv,$(NETSIM_SRAMS)), \
		'+stuck_macro=u_bank$(fault_bank).$(word $(shell expr $(fault_macro) + 1),$(NETSIM_MACROS))' \
		+stuck_bit=$(NETSIM_FAULT_BIT) $(if $(NETSIM_FAULT_UNEXPECTED),,+expect_fail=$(shell expr 8 \* $(fault_bank) + $(fault_macro))))
	@grep '^NETSIM\|^FIGURE' $(fault_dir)/sim.log
	@test "$$(grep -c '^NETSIM stuck bit' $(fault_dir)/sim.log)" = 1 || \
		{ echo "NETSIM FAIL the stuck bit did not land in exactly one macro"; exit 1; }
	@$(call netsim_passed,$(fault_dir)/sim.log)

# Each check once on a bad input, where it must fail for the reason given: a bank netlist
# with one scan flop bypassed, a partition reset that is never asserted, a core reset that
# is never asserted, and a stuck bit in a run that expects a pass.
NETSIM_BAD := $(NETSIM_DIR)/bad

# $(call netsim_must_fail,TARGET AND VARIABLES,OUTPUT,REASON)
netsim_must_fail = if $(MAKE) --no-print-directory -f checks/netsim.mk NETSIM_DIR=$(NETSIM_BAD) $(1) > $(2) 2>&1; then \
	  echo "netsim-faults: $(firstword $(1)) passed on a bad input"; exit 1; \
	elif grep -q '$(strip $(3))' $(2); then \
	  echo "netsim-faults: $(firstword $(1)) failed as it must: $$(grep -m 1 '$(strip $(3))' $(2))"; \
	else \
	  echo "netsim-faults: $(firstword $(1)) failed for another reason, see $(2)"; exit 1; \
	fi

netsim-faults:
	mkdir -p $(NETSIM_BAD)
	python3 checks/scan_break.py --netlist $(NETSIM_BANK) --chains $(NETSIM_BANK_CHAINS) \
		--out $(NETSIM_BAD)/bank_broken.v
	@$(call netsim_must_fail,scan-sim-bank NETSIM_BANK=$(NETSIM_BAD)/bank_broken.v,$(NETSIM_BAD)/scan.out, \
		^SCAN SIM FAIL partition chain 2: 1919 flops)
	@$(call netsim_must_fail,reset-sim-bank NETSIM_PLUSARGS=+reset_cycles=0,$(NETSIM_BAD)/bank_reset.out, \
		^NETSIM FAIL control outputs unknown after the reset)
	@$(call netsim_must_fail,reset-sim-top NETSIM_PLUSARGS=+no_core_reset,$(NETSIM_BAD)/top_reset.out, \
		^NETSIM FAIL req_ready x ret_valid x l1_req_valid x)
	@$(call netsim_must_fail,bist-fault-5.5 NETSIM_FAULT_UNEXPECTED=1,$(NETSIM_BAD)/bist.out, \
		^BENCH FAIL fail bits 0000200000000000$(comma) expected 0000000000000000)
