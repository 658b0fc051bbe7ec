# ===========================================================================
# bench.mk : Verilator build and runs of the top-level testbench
# ===========================================================================

# Sources
BENCH_DIR      ?= build/bench
BENCH_RTL_ALL   = rtl/dmr_pkg.sv $(wildcard rtl/lib/*.sv rtl/cells/*.sv rtl/cells/*.v rtl/macros/*.v \
                                           rtl/tile/*.sv rtl/top/*.sv)
BENCH_RTL      ?= $(filter %_pkg.sv,$(BENCH_RTL_ALL)) $(filter-out %_pkg.sv,$(BENCH_RTL_ALL))
BENCH_TB        = tb/dmr_bench_pkg.sv tb/souris_dmr_tb.sv
BENCH_TOP       = souris_dmr_tb
BENCH_BINARY    = $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_PERIOD    = 0.714
BENCH_PLUSARGS ?=

# One entry per run, plusargs joined by commas
BENCH_RUNS ?= \
  test=workload \
  test=stalls,seed=1 \
  test=bubbles,seed=2 \
  test=shapes \
  test=flat \
  test=blockrows \
  test=defaults,seed=1 \
  test=reset_core,seed=3 \
  test=reset_axil,seed=4 \
  test=reset_both,seed=5,verilator+rand+reset+2,verilator+seed+5 \
  test=axil,seed=6

VERILATOR       ?= verilator
BENCH_VFLAGS     = --binary --timing -j 4 -Wno-fatal --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj

HELP_TARGETS       += bench bench-build bench-clean
HELP_bench          = build the top-level testbench and run every run
HELP_bench-build    = build the top-level testbench into $(BENCH_DIR)
HELP_bench-clean    = remove the testbench build

# ===========================================================================
# Build
# ===========================================================================

.PHONY: bench bench-build bench-clean

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_TB) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_VFLAGS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# ===========================================================================
# Runs
# ===========================================================================

# A run passes when its last own line is BENCH PASS; the simulator's closing
# lines start with "- " and are left out.
bench: $(BENCH_BINARY)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD)"; \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf '%-4s %6.1f s  %s\n' $$verdict $$seconds "$$run"; \
	  grep -h '^FIGURE' $$log | sed 's/^/            /'; \
	  if [ $$verdict = FAIL ]; then grep -v '^- ' $$log | tail -n 8 | sed 's/^/            /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-clean:
	rm -rf $(BENCH_DIR)
