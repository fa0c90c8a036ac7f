# simulator: Poppy, the same runs as the bench target

ifndef BENCH_RUNS
include tb/bench.mk
endif

BENCH_POPPY_DIR ?= build/bench-poppy

.PHONY: bench-fourstate

$(BENCH_POPPY_DIR)/files.f: $(BENCH_RTL) tb/files.f
	mkdir -p $(BENCH_POPPY_DIR)
	printf '%s\n' $(BENCH_RTL) $(BENCH_FILES) > $@

bench-fourstate: $(BENCH_POPPY_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/^+//; s/+/,/g'); \
	  args=$$(echo $$run | sed 's/+/ +/g'); \
	  poppy sim -f $(BENCH_POPPY_DIR)/files.f --timescale 1ns/1ps --top lsu_tb --seed 1 \
	    --cache $(BENCH_POPPY_DIR)/cache $$args +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_POPPY_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  last=$$(tail -n 1 $(BENCH_POPPY_DIR)/$$name.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_POPPY_DIR)/$$name.log; then \
	    result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-22s %-4s %s\n' $$name $$result "$$(grep -h '^FIGURE' $(BENCH_POPPY_DIR)/$$name.log | tr '\n' ' ')"; \
	done; \
	exit $$failed
