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

# A survivor of a mutation run is rebuilt from a copy of the RTL with its
# patch from tb/mutants applied, in every instance of the module.
MUTANT_DIR     ?= build/bench-mutant

$(MUTANT_DIR)/%/dof_tb: tb/mutants/%.patch $(BENCH_RTL) $(BENCH_SOURCES)
	rm -rf $(MUTANT_DIR)/$*/rtl
	mkdir -p $(MUTANT_DIR)/$*/rtl
	cp rtl/*.sv $(MUTANT_DIR)/$*/rtl/
	patch -s -d $(MUTANT_DIR)/$* -p1 < $<
	! cmp -s rtl/$$(sed -n 's|^+++ b/rtl/||p' $<) $(MUTANT_DIR)/$*/rtl/$$(sed -n 's|^+++ b/rtl/||p' $<)
	verilator $(BENCH_FLAGS) --Mdir $(MUTANT_DIR)/$*/obj -o ../dof_tb \
	  $(patsubst rtl/%,$(MUTANT_DIR)/$*/rtl/%,$(BENCH_RTL)) $(BENCH_SOURCES)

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

# ----------------------------------------------------------------------------
# Equivalence of survivors
# ----------------------------------------------------------------------------

# A survivor that changes no output is proved equal to the original RTL. The
# proof folder holds the original files in gold/ and the patched copy of the
# changed module, renamed with _mutant, in gate/. Only PASS of every task
# passes, and every task of the file must report; an undecided proof, or
# one stopped by the time limit, fails.
PROOF_DIR    ?= build/proofs
PROOF_MODELS  = tb/models/ICGx1_ASAP7_75t_R.v
PROOFS        = slice_entry_reset top_stripe_last_reset top_accumulator_reset

proof_module_slice_entry_reset     = dof_out_fifo
proof_module_top_stripe_last_reset = dof_sequencer
proof_module_top_accumulator_reset = dof_accumulator
proof_tasks_slice_entry_reset      = 2
proof_tasks_top_stripe_last_reset  = 3
proof_tasks_top_accumulator_reset  = 5
proof_module_fault_entry_shift     = dof_out_fifo
proof_module_fault_stripe_last_set = dof_sequencer
proof_module_fault_first_band      = dof_accumulator

# $(1) proof, $(2) patch, $(3) sby file
define proof_run
	rm -rf $(PROOF_DIR)/$(1)
	mkdir -p $(PROOF_DIR)/$(1)/gold $(PROOF_DIR)/$(1)/gate/rtl
	cp rtl/*.sv $(PROOF_DIR)/$(1)/gold/
	cp rtl/*.sv $(PROOF_DIR)/$(1)/gate/rtl/
	patch -s -d $(PROOF_DIR)/$(1)/gate -p1 < tb/mutants/$(2).patch
	sed 's/^module $(proof_module_$(2)) /module $(proof_module_$(2))_mutant /' \
	  $(PROOF_DIR)/$(1)/gate/rtl/$(proof_module_$(2)).sv > $(PROOF_DIR)/$(1)/gate/$(proof_module_$(2))_mutant.sv
	! cmp -s $(PROOF_DIR)/$(1)/gate/rtl/$(proof_module_$(2)).sv rtl/$(proof_module_$(2)).sv
	cp $(PROOF_MODELS) tb/proofs/*.sv tb/proofs/*.v tb/proofs/$(3).sby $(PROOF_DIR)/$(1)/
	cd $(PROOF_DIR)/$(1) && timeout 1800 sby -f $(3).sby > sby.log 2>&1 || true
	grep -h "DONE" $(PROOF_DIR)/$(1)/sby.log
endef

.PHONY: proofs $(addprefix proof-,$(PROOFS)) check-proof-fault

proofs: $(addprefix proof-,$(PROOFS))

$(addprefix proof-,$(PROOFS)): proof-%:
	$(call proof_run,$*,$*,$*)
	test "$$(grep -c 'DONE (PASS' $(PROOF_DIR)/$*/sby.log)" -eq $(proof_tasks_$*)
	test "$$(grep -c 'DONE (' $(PROOF_DIR)/$*/sby.log)" -eq $(proof_tasks_$*)
	! grep -q 'DONE (\(FAIL\|ERROR\|UNKNOWN\|TIMEOUT\)' $(PROOF_DIR)/$*/sby.log

# A FIFO that keeps its head on a pop must fail the entry-reset proof, a
# sequencer slot that leaves reset with stripe_last set must fail the bounded
# run of the stripe_last proof, and the accumulator mutant on a sequencer
# whose first box is an inner box must fail the read order.
check-proof-fault:
	$(call proof_run,fault_entry_shift,fault_entry_shift,slice_entry_reset)
	grep -q 'slice_entry_reset_fifo.*DONE (FAIL' $(PROOF_DIR)/fault_entry_shift/sby.log
	$(call proof_run,fault_stripe_last_set,fault_stripe_last_set,top_stripe_last_reset)
	grep -q 'top_stripe_last_reset_bmc.*DONE (FAIL' $(PROOF_DIR)/fault_stripe_last_set/sby.log
	$(call proof_run,fault_first_band,fault_first_band,top_accumulator_reset)
	grep -q 'top_accumulator_reset_reads.*DONE (FAIL' $(PROOF_DIR)/fault_first_band/sby.log
