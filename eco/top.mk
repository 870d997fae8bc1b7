# ============================================================================
# top.mk
# B0 timing ECO of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Views of the B0 slice
# ----------------------------------------------------------------------------

.PHONY: b0-views-slice

# The top times each slice by the B0 slice's Liberty, one session a corner
# on the round's database and SPEF, as the A0 views are written. The round
# keeps every pin, so the top keeps A0's abstract.
B0_VIEWS      := $(B0_SLICE)/views
B0_VIEW_LIBS  := $(addprefix $(B0_VIEWS)/dof_slice_,ss.lib tt.lib ff.lib)
B0_SLICE_LEF  := $(SLICE)/views/dof_slice.lef

$(B0_VIEW_LIBS): THREADS := $(B0_THREADS)

# $(1) corner, $(2) its file name
define b0_slice_view
$(B0_VIEWS)/dof_slice_$(2).lib $(B0_VIEWS)/dof_slice_$(2)_arrival.txt &: $(B0_ROUND)/round.odb $(B0_ROUND)/round.spef \
                                                                        eco/slice_views.tcl eco/settings.tcl $(SLICE_SDC)
	@mkdir -p $$(@D)
	ROUND_DIR=$(B0_ROUND) VIEW_DIR=$$(@D) CORNER=$(1) PERIOD=$(B0_PERIOD) ECO_HOOKS=$(CURDIR)/tools/eco \
	  $$(PNR_RUN) eco/slice_views.tcl > $$(@D)/views_$(2).log 2>&1 || { tail -n 20 $$(@D)/views_$(2).log; exit 1; }
endef

$(eval $(call b0_slice_view,SS,ss))
$(eval $(call b0_slice_view,TT,tt))
$(eval $(call b0_slice_view,FF,ff))

b0-views-slice: $(B0_VIEW_LIBS)

# ----------------------------------------------------------------------------
# Timing sessions of the top
# ----------------------------------------------------------------------------

B0_TOP_SESSIONS := $(B0_SESSIONS)

# As the slice's sessions, with the slices timed by the views in $(7):
# $(1) output folder, $(2) netlist, $(3) SPEF folder, $(4) mode, $(5) corner,
# $(6) period of func mode, $(7) slice views folder
define b0_top_session
$(1)/$(4)_$(5)/summary.rpt: $(2) $(3)/$(5).spef $(7)/dof_slice_$(call b0_lower,$(5)).lib $(B0_SLICE_LEF) $(B0_TIMING) \
                            eco/top_settings.tcl constraints/dof_top_$(4).sdc $$(call b0_libs,$(5))
	@mkdir -p $$(@D)
	@echo "b0 timing: dof_top $(4) $(5) at $(6) ps on $(2) into $(1)"
	@DESIGN=dof_top ROUND_SETTINGS=top_settings.tcl MODE=$(4) CORNER=$(5) PERIOD=$(6) NETLIST=$(2) \
	SPEF=$(3)/$(5).spef SDC=constraints/dof_top_$(4).sdc LIB_FILES="$$(call b0_libs,$(5))" \
	MACRO_LIB="$$(MACRO_LIB) $(7)/dof_slice_$(call b0_lower,$(5)).lib" MACRO_LEF="$$(MACRO_LEF) $(B0_SLICE_LEF)" \
	SLICE_LEF=$(B0_SLICE_LEF) OUT_DIR=$$(@D) timeout $$(B0_TIMEOUT) $$(B0_TIMER) $$(B0_TIMING) \
	  > $$(@D)/session.log 2>&1 || { tail -n 20 $$(@D)/session.log; exit 1; }
endef

b0_lower = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))

# $(1) output folder, $(2) netlist, $(3) SPEF folder, $(4) slice views folder
define b0_top_sessions
$(foreach session,$(B0_TOP_SESSIONS),$(eval $(call b0_top_session,$(1),$(2),$(3),$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))),$(B0_PERIOD),$(4))))
endef

# ----------------------------------------------------------------------------
# Gap of the A0 top at 675 ps
# ----------------------------------------------------------------------------

.PHONY: b0-gap-top b0-calibrate-top

# The gap reads sign-off's own extraction of the A0 top and the B0 slice
# views. Its figures are held first against sign-off's own: func SS setup at
# 704 ps and shift SS setup and hold of A0's sign-off run (record R30), with
# the A0 slice views, and func SS setup at 675 ps of the B0 configuration run
# on the unchanged A0 top (record R31).
A0_TOP_SIGNOFF    ?= $(SIGNOFF_OUT)/dof_top
A0_TOP_PARASITICS := $(A0_TOP_SIGNOFF)/parasitics
A0_TOP_SETUP_SS   := 43.3
A0_TOP_SHIFT_SS   := 1299.5
A0_TOP_SHIFT_HOLD := 25.9
B0_TOP_SETUP_SS   := 20.6
B0_GAP_TOP        := build/b0-gap-top

$(eval $(call b0_top_sessions,$(B0_GAP_TOP),$(TOP)/6_final.v,$(A0_TOP_PARASITICS),$(B0_VIEWS)))
$(eval $(call b0_top_session,$(B0_GAP_TOP)/a0,$(TOP)/6_final.v,$(A0_TOP_PARASITICS),func,SS,704,$(SLICE)/views))
$(eval $(call b0_top_session,$(B0_GAP_TOP)/a0,$(TOP)/6_final.v,$(A0_TOP_PARASITICS),shift,SS,704,$(SLICE)/views))

b0-calibrate-top: $(B0_GAP_TOP)/a0/func_SS/summary.rpt $(B0_GAP_TOP)/a0/shift_SS/summary.rpt \
                  $(B0_GAP_TOP)/func_SS/summary.rpt
	python3 scripts/b0_gap.py calibrate $(B0_GAP_TOP)/a0/func_SS/summary.rpt $(A0_TOP_SETUP_SS)
	python3 scripts/b0_gap.py calibrate $(B0_GAP_TOP)/a0/shift_SS/summary.rpt $(A0_TOP_SHIFT_SS) \
	  "Worst setup slack, shift SS"
	python3 scripts/b0_gap.py calibrate $(B0_GAP_TOP)/a0/shift_SS/summary.rpt $(A0_TOP_SHIFT_HOLD) \
	  "Worst hold slack, shift SS"
	python3 scripts/b0_gap.py calibrate $(B0_GAP_TOP)/func_SS/summary.rpt $(B0_TOP_SETUP_SS)

b0-gap-top: b0-calibrate-top $(foreach session,$(B0_TOP_SESSIONS),$(B0_GAP_TOP)/$(session)/summary.rpt)
	python3 scripts/b0_gap.py report $(B0_GAP_TOP) $(TOP)/6_final.def $(B0_GAP_TOP)/gap.rpt

# ----------------------------------------------------------------------------
# Round on A0's routed top
# ----------------------------------------------------------------------------

.PHONY: b0-round-top

B0_TOP          := build/dof_top_b0
B0_TOP_ROUND    := $(B0_TOP)/round1
B0_TOP_START_DB ?= $(TOP)/6_final.odb
B0_TOP_FLOW     := eco/top_round.tcl eco/top_settings.tcl flow/top/settings.tcl flow/top/stages.tcl \
                   tools/eco/constraints.tcl

$(B0_TOP_ROUND)/round.odb: THREADS := $(B0_THREADS)

$(B0_TOP_ROUND)/round.odb: $(B0_TOP_START_DB) $(A0_TOP_PARASITICS)/SS.spef $(A0_TOP_PARASITICS)/FF.spef \
                           $(B0_TOP_FLOW) $(TOP_SDC) $(B0_SLICE_LEF) $(B0_VIEWS)/dof_slice_ss.lib \
                           $(B0_VIEWS)/dof_slice_ff.lib $(call b0_libs,SS) $(call b0_libs,FF)
	@mkdir -p $(@D)
	ROUND_DIR=$(@D) START_DB=$< SPEF_DIR=$(A0_TOP_PARASITICS) ECO_HOOKS=$(CURDIR)/tools/eco \
	TOP_SDC=$(TOP_SDC) SLICE_LEF=$(B0_SLICE_LEF) \
	SLICE_LIB_SS=$(B0_VIEWS)/dof_slice_ss.lib SLICE_LIB_FF=$(B0_VIEWS)/dof_slice_ff.lib \
	LIB_FILES_SS="$(call b0_libs,SS)" LIB_FILES_FF="$(call b0_libs,FF)" \
	  $(PNR_RUN) eco/top_round.tcl 2>&1 | tee $(@D)/round.log

$(addprefix $(B0_TOP_ROUND)/round.,v def spef sdc): $(B0_TOP_ROUND)/round.odb
	@test -f $@

b0-round-top: $(B0_TOP_ROUND)/round.odb

# The round's GDS, merged with the B0 slice's as the top's own is
$(B0_TOP_ROUND)/round.gds: $(B0_TOP_ROUND)/round.def flow/top/gds.py $(B0_ROUND)/round.gds $(B0_SLICE_LEF)
	$(PYTHON_EXE) flow/top/gds.py $< $(B0_SLICE_LEF) $(B0_ROUND)/round.gds $@ dof_top dof_slice \
	  2>&1 | tee $(B0_TOP_ROUND)/gds.log

# ----------------------------------------------------------------------------
# Timing of the top's round
# ----------------------------------------------------------------------------

.PHONY: b0-timing-top

# On the parasitics that sign-off extracted from the round's layout, which
# its run of the B0 configuration leaves in its output folder
B0_TOP_SIGNOFF := $(SIGNOFF_OUT)/b0-top
B0_TOP_TIMED   := build/b0-timing-top

$(eval $(call b0_top_sessions,$(B0_TOP_TIMED),$(B0_TOP_ROUND)/round.v,$(B0_TOP_SIGNOFF)/parasitics,$(B0_VIEWS)))

b0-timing-top: $(foreach session,$(B0_TOP_SESSIONS),$(B0_TOP_TIMED)/$(session)/summary.rpt)
	python3 scripts/b0_gap.py report $(B0_TOP_TIMED) $(TOP)/6_final.def $(B0_TOP_TIMED)/timing.rpt

# ----------------------------------------------------------------------------
# Limits of the top's round
# ----------------------------------------------------------------------------

.PHONY: b0-check-top

b0-check-top: $(TOP)/6_final.def $(B0_TOP_ROUND)/round.def
	@status=0; \
	for check in $(B0_CHECKS); do \
	  $(B0_CHECK) $$check $(TOP)/6_final.def $(B0_TOP_ROUND)/round.def || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Equivalence of the top's round
# ----------------------------------------------------------------------------

.PHONY: b0-equiv-top-rtl b0-equiv-top-a0

B0_EQUIV_TOP_RTL := build/b0-equiv-top-rtl
B0_EQUIV_TOP_A0  := build/b0-equiv-top-a0

# The round's netlist, and A0's, without their scan outputs. The slice is a
# black box, proved at its own level.
$(B0_EQUIV_TOP_RTL)/in/netlist.v $(B0_EQUIV_TOP_A0)/in/netlist.v: $(B0_TOP_ROUND)/round.v scripts/drop_ports.py
	mkdir -p $(@D)
	python3 scripts/drop_ports.py $< $@ --port scan_out

$(B0_EQUIV_TOP_RTL)/in/ref.v: $(TOP_RTL) tools/equiv.mk
	$(call equiv_reference,$(B0_EQUIV_TOP_RTL),dof_top,$(TOP_RTL),dof_slice,$(LIB_FILES_SS))

$(B0_EQUIV_TOP_A0)/in/ref.v: $(TOP)/6_final.v $(B0_EQUIV_TOP_RTL)/in/ref.v scripts/drop_ports.py
	mkdir -p $(@D)
	python3 scripts/drop_ports.py $< $@ --port scan_out
	cp $(B0_EQUIV_TOP_RTL)/in/ref.v.boxes $@.boxes

b0-equiv-top-rtl: $(B0_EQUIV_TOP_RTL)/in/ref.v $(B0_EQUIV_TOP_RTL)/in/netlist.v tools/equiv_job.yaml
	$(call equiv_run,$(B0_EQUIV_TOP_RTL),dof_top,$(LIB_FILES_SS),$(TOP)/1_synth.stages,0)

b0-equiv-top-a0: $(B0_EQUIV_TOP_A0)/in/ref.v $(B0_EQUIV_TOP_A0)/in/netlist.v tools/equiv_job.yaml
	$(call equiv_run,$(B0_EQUIV_TOP_A0),dof_top,$(LIB_FILES_SS),$(TOP)/1_synth.stages,0)

# ----------------------------------------------------------------------------
# Sign-off of the top's round
# ----------------------------------------------------------------------------

.PHONY: b0-signoff-top

b0-signoff-top: $(B0_TOP_ROUND)/round.def $(B0_TOP_ROUND)/round.gds $(B0_VIEW_LIBS)
	signoff run signoff/dof_top_b0.toml --only slack,electrical,clocks,frozen --out $(B0_TOP_SIGNOFF)

# ----------------------------------------------------------------------------
# Flat timing of B0 at 675 ps
# ----------------------------------------------------------------------------

.PHONY: flat-timing-b0 clock-report-b0

# Both rounds' netlists with their own extraction, in the sessions of the A0
# flat timing, with func mode at the B0 period
FLAT_B0 := build/flat-b0

flat_b0_inputs = $(B0_TOP_ROUND)/round.v $(B0_TOP_ROUND)/round.spef $(B0_ROUND)/round.v $(B0_ROUND)/round.spef \
  scripts/flat_session.tcl
flat_b0_env = MODE=$(1) CORNER=$(2) PERIOD=$(B0_PERIOD) LIB_FILES="$(LIB_FILES_$(2))" MACRO_LIB=$(MACRO_LIB) \
  TOP_NETLIST=$(B0_TOP_ROUND)/round.v TOP_SPEF=$(B0_TOP_ROUND)/round.spef TOP_SDC=constraints/dof_top_$(1).sdc \
  SLICE_NETLIST=$(B0_ROUND)/round.v SLICE_SPEF=$(B0_ROUND)/round.spef SLICE_SDC=constraints/dof_slice_$(1).sdc \
  TOP_STAGE="B0 round, routed, extracted"

$(FLAT_B0)/reports/%/summary.rpt $(FLAT_B0)/reports/clock_%/clock.rpt: THREADS := $(FLAT_THREADS)

# $(1) session, $(2) mode, $(3) corner
define flat_b0_session
$(FLAT_B0)/reports/$(1)/summary.rpt: $(flat_b0_inputs) scripts/flat_timing.tcl constraints/dof_top_$(2).sdc \
                                     constraints/dof_slice_$(2).sdc
	@mkdir -p $$(@D) $(FLAT_B0)/logs
	$$(call flat_b0_env,$(2),$(3)) OUT_DIR=$$(@D) $$(FLAT_RUN) scripts/flat_timing.tcl 2>&1 \
	  | tee $(FLAT_B0)/logs/$(1).log
endef

$(eval $(call flat_b0_session,func_ss,func,SS))
$(eval $(call flat_b0_session,func_ff,func,FF))
$(eval $(call flat_b0_session,shift_ss,shift,SS))
$(eval $(call flat_b0_session,shift_ff,shift,FF))

# $(1) setup or hold, $(2) mode, $(3) corner
flat_b0_check = python3 scripts/check_flow_slack.py flat_b0_$(1)_$(2)_$(3) $(FLAT_B0)/reports/$(2)_$(3)/summary.rpt \
  "Worst $(1) slack, $(2) $(subst ss,SS,$(subst ff,FF,$(3)))"

flat-timing-b0: $(foreach session,$(FLAT_SESSIONS),$(FLAT_B0)/reports/$(session)/summary.rpt)
	@status=0; \
	$(call flat_b0_check,setup,func,ss) || status=1; \
	$(call flat_b0_check,hold,func,ss) || status=1; \
	$(call flat_b0_check,hold,func,ff) || status=1; \
	$(call flat_b0_check,setup,shift,ss) || status=1; \
	$(call flat_b0_check,hold,shift,ss) || status=1; \
	$(call flat_b0_check,hold,shift,ff) || status=1; \
	exit $$status

# $(1) session, $(2) corner
define clock_b0_session
$(FLAT_B0)/reports/clock_$(1)/clock.rpt: $(flat_b0_inputs) scripts/clock_report.tcl constraints/dof_top_func.sdc \
                                         constraints/dof_slice_func.sdc
	@mkdir -p $$(@D) $(FLAT_B0)/logs
	$$(call flat_b0_env,func,$(2)) CLOCK_SKEW_LIMIT=$$(CLOCK_SKEW_LIMIT) OUT_DIR=$$(@D) \
	  $$(FLAT_RUN) scripts/clock_report.tcl 2>&1 | tee $(FLAT_B0)/logs/clock_$(1).log
endef

$(eval $(call clock_b0_session,ss,SS))
$(eval $(call clock_b0_session,ff,FF))

clock-report-b0: $(FLAT_B0)/reports/clock_ss/clock.rpt $(FLAT_B0)/reports/clock_ff/clock.rpt
	@status=0; \
	for corner in ss ff; do \
	  python3 scripts/check_flow_slack.py clock_b0_spread_$$corner $(FLAT_B0)/reports/clock_$$corner/clock.rpt \
	    "Pin spread margin, $$(echo $$corner | tr a-z A-Z)" || status=1; \
	  python3 scripts/check_flow_slack.py clock_b0_offset_$$corner $(FLAT_B0)/reports/clock_$$corner/clock.rpt \
	    "Slice offset margin, $$(echo $$corner | tr a-z A-Z)" || status=1; \
	done; \
	exit $$status
