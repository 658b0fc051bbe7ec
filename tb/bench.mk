# ===========================================================================
# bench.mk : Verilator build and runs of the top-level testbench
# ===========================================================================

# Sources
BENCH_DIR      ?= build/bench
BENCH_RTL_ROOT ?= rtl
BENCH_RTL_ALL   = $(BENCH_RTL_ROOT)/dmr_pkg.sv $(wildcard $(addprefix $(BENCH_RTL_ROOT)/,lib/*.sv cells/*.sv \
                                           cells/*.v macros/*.v tile/*.sv top/*.sv))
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
  test=reset_source \
  test=axil,seed=6

VERILATOR       ?= verilator
BENCH_JOBS      ?= 4
BENCH_VFLAGS     = --binary --timing -j $(BENCH_JOBS) -Wno-fatal --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj

# Other bin counts, each on its own copy of the RTL and the model
BENCH_BINS      ?= 4 6 16
BENCH_BINS_DIR  ?= build/bench_bins
BENCH_BINS_RTL  ?= rtl
BENCH_BINS_RUNS ?= test=reset_cut test=reset_idle

HELP_TARGETS       += bench bench-build bench-bins bench-clean
HELP_bench          = build the top-level testbench and run every run
HELP_bench-build    = build the top-level testbench into $(BENCH_DIR)
HELP_bench-bins     = run BENCH_BINS_RUNS at each N_BINS of BENCH_BINS, with cases from the model at that count
HELP_bench-clean    = remove the testbench build

# ===========================================================================
# Build
# ===========================================================================

.PHONY: bench bench-build bench-bins bench-clean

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

# The model reads N_BINS from the package beside it, so each copy of the model
# writes the cases of its own copy of the RTL.
bench-bins:
	@status=0; \
	for bins in $(BENCH_BINS); do \
	  folder=$(BENCH_BINS_DIR)/bins_$$bins; \
	  echo "N_BINS $$bins"; \
	  rm -rf $$folder/rtl $$folder/model $$folder/tests; \
	  mkdir -p $$folder/tests/cases; \
	  cp -r $(BENCH_BINS_RTL) $$folder/rtl; \
	  cp -r model $$folder/model; \
	  sed -i -E "s/(localparam int N_BINS +=) [0-9]+;/\1 $$bins;/" $$folder/rtl/dmr_pkg.sv; \
	  if ! grep -q -E "localparam int N_BINS += $$bins;" $$folder/rtl/dmr_pkg.sv; then \
	    echo "FAIL N_BINS $$bins not set in $$folder/rtl/dmr_pkg.sv"; status=1; continue; \
	  fi; \
	  if ! python3 $$folder/model/gen_cases.py > $$folder/cases.log 2>&1; then \
	    tail -n 8 $$folder/cases.log; echo "FAIL cases at N_BINS $$bins"; status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory bench BENCH_DIR=$$folder/bench BENCH_RTL_ROOT=$$folder/rtl \
	    BENCH_RUNS="$(BENCH_BINS_RUNS)" BENCH_PLUSARGS="$(BENCH_PLUSARGS) +cases=$$folder/tests/cases" \
	    || status=1; \
	done; \
	exit $$status

bench-clean:
	rm -rf $(BENCH_DIR)
