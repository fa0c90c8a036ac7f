# netlist simulations in Poppy, four-state and without timing
NETSIM_THREADS := 2

# $(call netsim_run,DIR,TOP,SOURCES,LIBRARIES,PLUSARGS): compiles and runs into DIR/sim.log.
# LIBRARIES only lend the modules that the sources instantiate. DIR and tb/netlist are on the include path.
netsim_run = poppy sim --top $(2) --timescale 1ns/1ps -nospecify --threads $(NETSIM_THREADS) \
	--build-threads $(NETSIM_THREADS) --cache $(1)/cache +incdir+$(1) +incdir+tb/netlist $(3) $(addprefix -v ,$(4)) $(5) \
	> $(1)/sim.log 2>&1
