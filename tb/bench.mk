# Testbench build and runs

BENCH_DIR := build/bench
BENCH_TOP := wcc_tb
BENCH_SOURCES := rtl/common/wcc_pkg.sv \
  $(filter-out rtl/common/wcc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/slice/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) \
  tb/fakeram_256x128.sv \
  tb/wcc_tb.sv

# One run per entry; commas separate the plusargs of a run
BENCH_RUNS := test=workload test=raster test=partial test=snoop test=snoop_order test=evict test=config \
  test=backpressure test=reset test=mbist test=random,seed=1 test=random,seed=2

# Runs of the eight-slice bench
BENCH_RUNS_8 := test=snoop_order test=evict
BENCH_PARAMS :=

BENCH_FLAGS := --binary --timing -j 4 --timescale 1ns/1ps --top-module $(BENCH_TOP) \
  --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: bench bench-build bench-8

bench-build: $(BENCH_DIR)/obj/V$(BENCH_TOP)

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building with Verilator"
	verilator $(BENCH_FLAGS) $(BENCH_PARAMS) --Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# Run every entry from the project's root; a run passes when its last line is BENCH PASS
bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/V$(BENCH_TOP) +verilator+seed+1 $$args +period_ns=1 > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -E '^(FIGURE |- )' $$log | grep -v '^\s*$$' | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	    verdict=PASS; \
	  else \
	    verdict="FAIL: $$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error|%Fatal' $$log || echo "$$last")"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  printf '%-24s %6.1f s  %s\n' "$$run" "$$seconds" "$$verdict"; \
	  grep '^FIGURE ' $$log | sed 's/^/    /'; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench: $$failed runs failed"; exit 1; fi; \
	echo "bench: every run passed"

# Build a second bench with eight slices in its own folder and run BENCH_RUNS_8 there. A netlist of the top has no
# parameters, so only this build passes the slice count to the dut.
bench-8:
	@$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DIR=$(BENCH_DIR)/eight \
	  BENCH_PARAMS="-GNUM_SLICES=8 -DPASS_NUM_SLICES" BENCH_RUNS="$(BENCH_RUNS_8)"
