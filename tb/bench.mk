# Top-level bench, local build and runs

BENCH_DIR := build/tb
BENCH_PERIOD_NS ?= 0.941
BENCH_JOBS ?= 2
BENCH_RUNS ?= workload interleave streams same_line snoop_race snoop_table core_reset ring_reset errors backoff credits random
BENCH_SOURCES := tb/pwt_reference.sv tb/pwt_fabric.sv tb/pwt_host.sv tb/pwt_snooper.sv tb/pwt_ring_master.sv \
                 tb/pwt_scoreboard.sv tb/pwt_tb.sv
BENCH_DESIGN := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.v))

.PHONY: bench-local bench-build

bench-build: $(BENCH_DIR)/obj/Vpwt_tb

# Build as the sign-off runner does, warnings shown but not fatal
$(BENCH_DIR)/obj/Vpwt_tb: $(BENCH_DESIGN) $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module pwt_tb -Mdir $(BENCH_DIR)/obj $(BENCH_DESIGN) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# Run every test, one log each; the random run uses seed 1
bench-local: bench-build
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  arguments="+test=$$run"; \
	  if [ $$run = random ]; then arguments="$$arguments +seed=1"; fi; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vpwt_tb $$arguments +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  figures=$$(grep -E '^FIGURE ' $(BENCH_DIR)/$$run.log | cut -d' ' -f2- | paste -sd ',' -); \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -qE '%Error|Assertion failed' $(BENCH_DIR)/$$run.log; then \
	    failed=$$((failed + 1)); verdict="$${verdict:-no verdict (exit $$code)}"; \
	  fi; \
	  printf 'bench %-12s %5.1f s  %s  %s\n' $$run $$seconds "$$verdict" "$$figures"; \
	done; \
	printf 'bench: %.1f s for all runs\n' $$total; \
	if [ $$failed -ne 0 ]; then echo "bench: $$failed runs failed, logs in $(BENCH_DIR)"; exit 1; fi; \
	echo "bench: every run passed"
