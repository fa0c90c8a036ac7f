# testbench of lsu_top in Verilator

BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 0.909
BENCH_RTL ?= rtl/common/lsu_pkg.sv \
	$(filter-out rtl/common/lsu_pkg.sv,$(wildcard rtl/common/*.sv)) \
	rtl/top/lsu_floorplan.sv \
	$(wildcard rtl/bank/*.sv) \
	$(filter-out rtl/top/lsu_floorplan.sv,$(wildcard rtl/top/*.sv)) \
	$(wildcard sim/*.v)
BENCH_FILES = $(shell cat tb/files.f)
BENCH_RUNS = \
	+test=workload \
	+test=latency \
	+test=codes \
	+test=patterns \
	+test=core_reset \
	+test=ring \
	+test=tap \
	+test=credits_held \
	+test=cold \
	+test=bist_fault+fault_row=45+fault_bit=17+fault_macros=u_bank2.u_meta_cache.g_way[2],u_bank4.u_meta_cache.u_data,u_bank5.u_in_buffer,u_bank6.u_out_buffer.u_low,u_bank7.u_out_buffer.u_high \
	+test=random+seed=1 \
	+test=random+seed=2
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--top-module lsu_tb -j 2

.PHONY: bench bench-pending8 bench-latency

$(BENCH_DIR)/default/Vlsu_tb: $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)/default
	$(BENCH_VERILATOR) --Mdir $(BENCH_DIR)/default $(BENCH_RTL) $(BENCH_FILES)

$(BENCH_DIR)/pending8/Vlsu_tb: $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)/pending8
	$(BENCH_VERILATOR) +define+LSU_PENDING=8 --Mdir $(BENCH_DIR)/pending8 $(BENCH_RTL) $(BENCH_FILES)

# a run passes on a last line of BENCH PASS, past the simulator's own summary
bench: $(BENCH_DIR)/default/Vlsu_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/^+//; s/+/,/g'); \
	  args=$$(echo $$run | sed 's/+/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/default/Vlsu_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(BENCH_DIR)/$$name.log; then \
	    result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-22s %-4s %6.2f s  %s\n' $$name $$result $$(echo "$$end - $$start" | bc) \
	    "$$(grep -h '^FIGURE' $(BENCH_DIR)/$$name.log | tr '\n' ' ')"; \
	done; \
	exit $$failed

bench-pending8: $(BENCH_DIR)/pending8/Vlsu_tb
	$(BENCH_DIR)/pending8/Vlsu_tb +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/pending8.log 2>&1; \
	grep '^FIGURE halflines_per_kcycle\|BENCH' $(BENCH_DIR)/pending8.log

# workload at code 2 and fixed in-order L1 latencies, one run at a time
BENCH_LATENCIES ?= $(shell seq 8 64)

bench-latency: $(BENCH_DIR)/default/Vlsu_tb
	@mkdir -p $(BENCH_DIR)/latency; \
	failed=0; \
	for latency in $(BENCH_LATENCIES); do \
	  log=$(BENCH_DIR)/latency/l1_latency_$$latency.log; \
	  $(BENCH_DIR)/default/Vlsu_tb +test=workload +line_code=2 +l1_latency=$$latency \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    result=pass; else result=FAIL; failed=1; fi; \
	  printf 'l1_latency %-3s %-4s %s\n' $$latency $$result "$$(grep -h '^FIGURE halflines' $$log)"; \
	done; \
	exit $$failed
