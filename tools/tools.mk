# pinned, so that runs repeat
SYNTH_THREADS := 4
PNR_THREADS := 4
EQUIV_THREADS := 4

# env DESIGN_TOP, DESIGN_FILES, DESIGN_SDC, SYNTH_OUT, SYNTH_THREADS, BLACKBOX_LIBS
SYNTH_RUN = gatesyn tools/synth.tcl

# $(PNR_RUN) flow/x.tcl; stops at the first Tcl error with exit status 1
PNR_RUN = laypnr -exit -no_splash -threads $(PNR_THREADS)

# the router's and repairs' own steps, which the top's scripts source from PNR_HOOKS
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS

# $(EQUIV_RUN) TOP NETLIST WORKDIR RTL_FILES..; env EQUIV_HOLD (port=value ..), EQUIV_STAGES
EQUIV_RUN = EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv.sh

# $(call pnr_stage,SCRIPT,LOG): a layout step, its log kept, its tail shown when it fails.
# laypnr only warns (STA-0366, STA-0473, STA-3486 and their kin) where a constraint matches nothing, so the log decides that.
pnr_stage = $(PNR_RUN) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }; \
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|keeps nothing|names nothing)' $(2)

# $(call extract_stage,DEF,SPEF,LEFS,LOG): parasitics of a routed DEF by OpenROAD's extractor, the one that the
# sign-off reads; laypnr's own extraction read the top's fast-corner hold 33.8 ps apart from it (README.rst)
EXTRACT_RUN = openroad -exit -no_splash -threads 1
extract_stage = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) EXTRACT_LEFS="$(3)" $(EXTRACT_RUN) flow/extract.tcl > $(4) 2>&1 \
	|| { tail -n 30 $(4); exit 1; }; grep -q '^extract: wrote' $(4) || { tail -n 30 $(4); exit 1; }

# $(call synth_stage,LOG): a synthesis run, with the environment above
synth_stage = $(SYNTH_RUN) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

TOOL_VERSIONS = $(shell gatesyn --version; laypnr -version; eqcheck --version)
