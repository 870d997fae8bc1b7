# ============================================================================
# tb/bench.mk
# Testbench build and runs in Verilator
# ============================================================================

BENCH_PERIOD_NS ?= 0.704
BENCH_TIMEOUT   ?= 300
BENCH_JOBS      ?= 4
BENCH_DIR       ?= build/bench
BENCH_P1_DIR    ?= build/bench-p1

# one run per entry, commas standing for spaces between plusargs
BENCH_RUNS ?= test=workload \
              test=random,seed=1 \
              test=random,seed=2 \
              test=random,seed=3 \
              test=heights \
              test=handover \
              test=config \
              test=errors \
              test=tables \
              test=reset,verilator+rand+reset+2,verilator+seed+11

BENCH_RTL     = rtl/dof_pkg.sv $(filter-out rtl/dof_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS  = $(sort $(wildcard tb/models/*.v))
BENCH_SOURCES = $(BENCH_MODELS) tb/dof_tb.sv
BENCH_FLAGS   = --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dof_tb -j $(BENCH_JOBS)

.PHONY: bench bench-p1 bench-build bench-p1-build bench-cases

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

# The vectors are committed; this rewrites them from the model.
bench-cases:
	python3 model/dof_model.py --self-test
	python3 model/gen_cases.py

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

$(BENCH_DIR)/dof_tb: $(BENCH_RTL) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o ../dof_tb $(BENCH_RTL) $(BENCH_SOURCES)

# The six-pipeline engine is built from a copy of the RTL with one constant
# changed, so rtl/ itself always holds the planned size.
$(BENCH_P1_DIR)/dof_tb: $(BENCH_RTL) $(BENCH_SOURCES)
	rm -rf $(BENCH_P1_DIR)/rtl
	mkdir -p $(BENCH_P1_DIR)/rtl
	cp rtl/*.sv $(BENCH_P1_DIR)/rtl/
	sed -i -E 's/(PIPES_PER_SLICE[[:space:]]*=[[:space:]]*)2;/\11;/' $(BENCH_P1_DIR)/rtl/dof_pkg.sv
	grep -Eq 'PIPES_PER_SLICE[[:space:]]*=[[:space:]]*1;' $(BENCH_P1_DIR)/rtl/dof_pkg.sv
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_P1_DIR)/obj -o ../dof_tb \
	  $(patsubst rtl/%,$(BENCH_P1_DIR)/rtl/%,$(BENCH_RTL)) $(BENCH_SOURCES)

bench-build: $(BENCH_DIR)/dof_tb

bench-p1-build: $(BENCH_P1_DIR)/dof_tb

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only when its last line, Verilator's own lines aside, is
# BENCH PASS and nothing failed. A time-out or crash fails it.
define bench_runs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "$$run" | tr ',' ' ' | sed -E 's/(^| )/\1+/g'); \
	  log=$(1)/$$(echo "$$run" | tr '=+' '--').log; \
	  start=$$(date +%s%N); \
	  timeout $(BENCH_TIMEOUT) $(1)/dof_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  verdict=$$(grep -Ev '^(- |FIGURE )' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] \
	     && ! grep -Eq 'BENCH FAIL|%Error|%Fatal|Assertion failed|file not found' $$log; then \
	    printf 'PASS  %-64s %4d.%d s\n' "$$args" $$((tenths / 10)) $$((tenths % 10)); \
	  else \
	    printf 'FAIL  %-64s %4d.%d s  (%s)\n' "$$args" $$((tenths / 10)) $$((tenths % 10)) "$$log"; \
	    failed=1; \
	  fi; \
	  grep -h '^FIGURE' $$log || true; \
	done; \
	exit $$failed
endef

bench: $(BENCH_DIR)/dof_tb
	$(call bench_runs,$(BENCH_DIR))

bench-p1: $(BENCH_P1_DIR)/dof_tb
	$(call bench_runs,$(BENCH_P1_DIR))
