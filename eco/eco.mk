# ============================================================================
# eco.mk
# B0 timing ECO of the slice
# ============================================================================

.PHONY: b0-gap-slice b0-calibrate-slice

B0_PERIOD      := 675
B0_GAP         := build/b0-gap
A0_SIGNOFF     ?= $(SIGNOFF_OUT)/dof_slice
A0_PARASITICS  := $(A0_SIGNOFF)/parasitics
B0_TIMING      := scripts/b0_timing.tcl
B0_TIMER        = openroad -threads $(B0_THREADS) -no_splash -exit
B0_THREADS     := 4
B0_TIMEOUT     ?= 1800
B0_SESSIONS    := func_SS func_TT func_FF shift_SS shift_TT shift_FF

# R20's setup slack at func SS, which the timing here must repeat at 704 ps
A0_SETUP_SS    := 23.9

# ----------------------------------------------------------------------------
# Run-time copies of the register libraries
# ----------------------------------------------------------------------------

# The falling clock arc of the kit's clock gates carries a condition on ENA
# and SE, under which the timer passes no edge once shift mode holds SE at 1,
# and the registers behind them fall out of timing and of the mean arrival
# that the port budgets count from. Sign-off times them, so these copies drop
# that condition, as its own copies do.
B0_LIBS     := build/b0-libs
B0_GATE_ARC := /timing_type : combinational_fall;/{n;s/^ *when : "(ENA) + (!ENA \* SE)";$$//}
b0_libs      = $(foreach lib,$(LIB_FILES_$(1)),$(if $(findstring _SEQ_,$(lib)),$(B0_LIBS)/$(notdir $(lib)),$(lib)))

$(B0_LIBS)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '$(B0_GATE_ARC)' $< > $@
	test $$(diff $< $@ | grep -c '^<') -eq 10

# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

# One session for each mode and corner, on a netlist and the SPEF of that
# corner. OpenROAD's timer runs them, because the layout tool's picks another
# register as the reference of the port budgets and read shift SS setup
# 20.5 ps below sign-off, where OpenROAD's equals it. $(1) output folder, $(2) netlist, $(3) SPEF folder, $(4) mode,
# $(5) corner, $(6) period of func mode
define b0_session
$(1)/$(4)_$(5)/summary.rpt: $(2) $(3)/$(5).spef $(B0_TIMING) eco/settings.tcl constraints/dof_slice_$(4).sdc \
                            $$(call b0_libs,$(5))
	@mkdir -p $$(@D)
	@echo "b0 timing: $(4) $(5) at $(6) ps on $(2) into $(1)"
	@MODE=$(4) CORNER=$(5) PERIOD=$(6) NETLIST=$(2) SPEF=$(3)/$(5).spef \
	SDC=constraints/dof_slice_$(4).sdc LIB_FILES="$$(call b0_libs,$(5))" MACRO_LIB=$$(MACRO_LIB) \
	OUT_DIR=$$(@D) timeout $$(B0_TIMEOUT) $$(B0_TIMER) $$(B0_TIMING) \
	  > $$(@D)/session.log 2>&1 || { tail -n 20 $$(@D)/session.log; exit 1; }
endef

# $(1) output folder, $(2) netlist, $(3) SPEF folder
define b0_sessions
$(foreach session,$(B0_SESSIONS),$(eval $(call b0_session,$(1),$(2),$(3),$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))),$(B0_PERIOD))))
endef

# ----------------------------------------------------------------------------
# Gap of the A0 slice at 675 ps
# ----------------------------------------------------------------------------

$(eval $(call b0_sessions,$(B0_GAP),$(SLICE)/6_final.v,$(A0_PARASITICS)))
$(eval $(call b0_session,$(B0_GAP)/at_704,$(SLICE)/6_final.v,$(A0_PARASITICS),func,SS,704))

b0-calibrate-slice: $(B0_GAP)/at_704/func_SS/summary.rpt
	python3 scripts/b0_gap.py calibrate $< $(A0_SETUP_SS)

b0-gap-slice: b0-calibrate-slice $(foreach session,$(B0_SESSIONS),$(B0_GAP)/$(session)/summary.rpt)
	python3 scripts/b0_gap.py report $(B0_GAP) $(SLICE)/6_final.def $(B0_GAP)/gap.rpt

# ----------------------------------------------------------------------------
# Round on A0's routed database
# ----------------------------------------------------------------------------

.PHONY: b0-round-slice b0-timing-slice b0-signoff-slice

B0_SLICE    := build/dof_slice_b0
B0_ROUND    := $(B0_SLICE)/round1
B0_START_DB ?= $(SLICE)/6_final.odb
B0_FLOW     := eco/round.tcl eco/settings.tcl flow/slice/settings.tcl tools/eco/constraints.tcl

$(B0_ROUND)/round.odb: THREADS := $(B0_THREADS)

$(B0_ROUND)/round.odb: $(B0_START_DB) $(A0_PARASITICS)/SS.spef $(A0_PARASITICS)/FF.spef $(B0_FLOW) \
                       $(SLICE_SDC) $(call b0_libs,SS) $(call b0_libs,FF)
	@mkdir -p $(@D)
	ROUND_DIR=$(@D) START_DB=$< SPEF_DIR=$(A0_PARASITICS) ECO_HOOKS=$(CURDIR)/tools/eco \
	LIB_FILES_SS="$(call b0_libs,SS)" LIB_FILES_FF="$(call b0_libs,FF)" \
	  $(PNR_RUN) eco/round.tcl 2>&1 | tee $(@D)/round.log

$(addprefix $(B0_ROUND)/round.,v def spef sdc): $(B0_ROUND)/round.odb
	@test -f $@

b0-round-slice: $(B0_ROUND)/round.odb

# The round's GDS, streamed from its DEF as the slice's own is
$(B0_ROUND)/round.gds: $(B0_ROUND)/round.def flow/slice/gds.py
	$(PYTHON_EXE) flow/slice/gds.py $< $@ dof_slice 2>&1 | tee $(B0_ROUND)/gds.log

# ----------------------------------------------------------------------------
# Timing of the round
# ----------------------------------------------------------------------------

# On the parasitics that sign-off extracted from the round's layout, which
# its run of the B0 configuration leaves in its output folder
B0_SIGNOFF := $(SIGNOFF_OUT)/b0-slice
B0_TIMED   := build/b0-timing

$(eval $(call b0_sessions,$(B0_TIMED),$(B0_ROUND)/round.v,$(B0_SIGNOFF)/parasitics))

b0-timing-slice: $(foreach session,$(B0_SESSIONS),$(B0_TIMED)/$(session)/summary.rpt)
	python3 scripts/b0_gap.py report $(B0_TIMED) $(SLICE)/6_final.def $(B0_TIMED)/timing.rpt

b0-signoff-slice: $(B0_ROUND)/round.def $(B0_ROUND)/round.gds
	signoff run signoff/dof_slice_b0.toml --only slack,electrical,clocks,frozen --out $(B0_SIGNOFF)

# ----------------------------------------------------------------------------
# Limits of the round
# ----------------------------------------------------------------------------

.PHONY: b0-check-slice check-b0-fault

B0_CHECK  := python3 scripts/b0_check.py
B0_CHECKS := touch clock slvt supply

b0-check-slice: $(SLICE)/6_final.def $(B0_ROUND)/round.def
	@status=0; \
	for check in $(B0_CHECKS); do \
	  $(B0_CHECK) $$check $(SLICE)/6_final.def $(B0_ROUND)/round.def || status=1; \
	done; \
	exit $$status

# A small layout and a round on it that keeps every limit pass each check,
# and each damaged copy of the round must fail its own check with its reason.
# $(1) check, $(2) damaged case, $(3) reason printed
define b0_fault
	! $(B0_CHECK) $(1) tests/cases/b0_a0.def tests/cases/$(2) > build/b0-fault/$(2).log
	grep -q '^B0 CHECK FAIL $(1): $(3)' build/b0-fault/$(2).log
endef

check-b0-fault:
	@mkdir -p build/b0-fault
	for check in $(B0_CHECKS); do \
	  $(B0_CHECK) $$check tests/cases/b0_a0.def tests/cases/b0_round.def; \
	done
	$(call b0_fault,touch,b0_touched.def,3 of 40 instances touched)
	$(call b0_fault,clock,b0_flop_added.def,1 flops added)
	$(call b0_fault,clock,b0_sink_moved.def,sinks or drivers of clock net clk_1 changed)
	$(call b0_fault,clock,b0_tree_swapped.def,clock tree cell clkbuf_1 changed)
	$(call b0_fault,slvt,b0_slvt.def,SLVT 32.5%)
	$(call b0_fault,supply,b0_supply.def,supply wiring differs)

# ----------------------------------------------------------------------------
# Equivalence of the round
# ----------------------------------------------------------------------------

.PHONY: b0-equiv-rtl b0-equiv-a0

B0_EQUIV_RTL := build/b0-equiv-rtl
B0_EQUIV_A0  := build/b0-equiv-a0

# The round's netlist, and A0's, without their scan outputs
$(B0_EQUIV_RTL)/in/netlist.v $(B0_EQUIV_A0)/in/netlist.v: $(B0_ROUND)/round.v scripts/drop_ports.py
	mkdir -p $(@D)
	python3 scripts/drop_ports.py $< $@ --port scan_out

$(B0_EQUIV_RTL)/in/ref.v: $(SLICE_RTL) tools/equiv.mk
	$(call equiv_reference,$(B0_EQUIV_RTL),dof_slice,$(SLICE_RTL),,$(LIB_FILES_SS) $(MACRO_LIB))

# A0's netlist stands as the reference, with the black-box list of the RTL's.
$(B0_EQUIV_A0)/in/ref.v: $(SLICE)/6_final.v $(B0_EQUIV_RTL)/in/ref.v scripts/drop_ports.py
	mkdir -p $(@D)
	python3 scripts/drop_ports.py $< $@ --port scan_out
	cp $(B0_EQUIV_RTL)/in/ref.v.boxes $@.boxes

b0-equiv-rtl: $(B0_EQUIV_RTL)/in/ref.v $(B0_EQUIV_RTL)/in/netlist.v tools/equiv_job.yaml
	$(call equiv_run,$(B0_EQUIV_RTL),dof_slice,$(LIB_FILES_SS) $(MACRO_LIB),$(SLICE)/1_synth.stages,0)

b0-equiv-a0: $(B0_EQUIV_A0)/in/ref.v $(B0_EQUIV_A0)/in/netlist.v tools/equiv_job.yaml
	$(call equiv_run,$(B0_EQUIV_A0),dof_slice,$(LIB_FILES_SS) $(MACRO_LIB),$(SLICE)/1_synth.stages,0)
include eco/top.mk
