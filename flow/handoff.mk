# ============================================================================
# handoff.mk
# Hand-off views of A0 and B0 at both levels
# ============================================================================

.PHONY: handoff handoff-views b0-views-top check-handoff-fault check-handoff-sdc-fault

# The built files are read from HANDOFF_FROM, which may name another build
# tree. Whatever the sessions here write goes under build/ all the same.
HANDOFF_FROM  ?= build
HANDOFF       := build/handoff
HANDOFF_FAULT := build/handoff-fault
A0_PERIOD     := 704
handoff_from   = $(patsubst build/%,$(HANDOFF_FROM)/%,$(1))

# ----------------------------------------------------------------------------
# Views of the B0 top
# ----------------------------------------------------------------------------

# One session for each corner on the round's database and own extraction,
# with the B0 slice's view of that corner, as the A0 top's views are written.
# The slice keeps A0's abstract and clock arrival files.
B0_TOP_VIEWS      := $(B0_TOP)/views
B0_TOP_VIEW_FILES := $(B0_TOP_VIEWS)/dof_top.lef $(addprefix $(B0_TOP_VIEWS)/dof_top_,ss.lib tt.lib ff.lib)
B0_TOP_VIEW_FROM  := $(call handoff_from,$(B0_TOP_ROUND))
B0_TOP_VIEW_LEF   := $(call handoff_from,$(B0_SLICE_LEF))
B0_TOP_VIEW_INPUT := $(B0_TOP_VIEW_FROM)/round.odb $(B0_TOP_VIEW_FROM)/round.spef $(B0_TOP_VIEW_LEF) \
                     $(call handoff_from,$(addprefix $(SLICE)/views/dof_slice_,ss_arrival.txt ff_arrival.txt)) \
                     eco/top_views.tcl eco/top_settings.tcl flow/top/settings.tcl flow/top/stages.tcl $(TOP_SDC)

$(B0_TOP_VIEW_FILES): THREADS := $(B0_THREADS)

# $(1) corner, $(2) its file name, $(3) further results of the session
define b0_top_view
$(B0_TOP_VIEWS)/dof_top_$(2).lib $(3) &: $(B0_TOP_VIEW_INPUT) $(call handoff_from,$(B0_VIEWS)/dof_slice_$(2).lib)
	@mkdir -p $$(@D)
	TOP_BUILD=$(B0_TOP) ROUND_DIR=$(B0_TOP_VIEW_FROM) VIEW_DIR=$$(@D) CORNER=$(1) TOP_SDC=$(TOP_SDC) \
	SLICE_LEF=$(B0_TOP_VIEW_LEF) SLICE_LIB=$(call handoff_from,$(B0_VIEWS)/dof_slice_$(2).lib) \
	ECO_HOOKS=$(CURDIR)/tools/eco \
	  $$(PNR_RUN) eco/top_views.tcl > $$(@D)/views_$(2).log 2>&1 || { tail -n 20 $$(@D)/views_$(2).log; exit 1; }
endef

$(eval $(call b0_top_view,SS,ss,$(B0_TOP_VIEWS)/dof_top.lef))
$(eval $(call b0_top_view,TT,tt,))
$(eval $(call b0_top_view,FF,ff,))

b0-views-top: $(B0_TOP_VIEW_FILES)

# ----------------------------------------------------------------------------
# Extraction of the B0 rounds
# ----------------------------------------------------------------------------

# Each B0 level's parasitics are those of its whole sign-off run. A run that
# ends OPEN or FAIL still writes them, and the hand-off goes on from them
# with the verdict printed. The top's run reads the slice's, so it follows.
# A whole run empties its folder as it starts, so the hand-off must not run
# beside a B0 sign-off run.
B0_SLICE_RUN := $(SIGNOFF_OUT)/dof_slice_b0
B0_TOP_RUN   := $(SIGNOFF_OUT)/dof_top_b0
corner_spefs  = $(addprefix $(1)/parasitics/,SS.spef TT.spef FF.spef)

$(call corner_spefs,$(B0_SLICE_RUN)) &: $(B0_ROUND)/round.gds $(B0_ROUND)/round.def
	$(MAKE) --no-print-directory signoff-slice-b0 || echo "handoff: dof_slice_b0 is not signed off"
	for spef in $(call corner_spefs,$(B0_SLICE_RUN)); do test -s $$spef; done

$(call corner_spefs,$(B0_TOP_RUN)) &: $(B0_TOP_ROUND)/round.gds $(B0_TOP_ROUND)/round.def $(B0_VIEW_LIBS) \
                                      $(call corner_spefs,$(B0_SLICE_RUN))
	$(MAKE) --no-print-directory signoff-top-b0 || echo "handoff: dof_top_b0 is not signed off"
	for spef in $(call corner_spefs,$(B0_TOP_RUN)); do test -s $$spef; done

# ----------------------------------------------------------------------------
# Sources of each folder
# ----------------------------------------------------------------------------

# Every view as built, by stepping and level. The B0 slice keeps A0's
# abstract, and the B0 top's abstract and timing views are written here.
HANDOFF_PERIOD_a0          := $(A0_PERIOD)
HANDOFF_PERIOD_b0          := $(B0_PERIOD)

HANDOFF_GDS_a0_dof_slice   := $(call handoff_from,$(SLICE)/6_final.gds)
HANDOFF_LEF_a0_dof_slice   := $(call handoff_from,$(SLICE)/views/dof_slice.lef)
HANDOFF_LIBS_a0_dof_slice  := $(call handoff_from,$(SLICE)/views)
HANDOFF_V_a0_dof_slice     := $(call handoff_from,$(SLICE)/6_final.v)
HANDOFF_RUN_a0_dof_slice   := $(call handoff_from,$(A0_SIGNOFF))

HANDOFF_GDS_a0_dof_top     := $(call handoff_from,$(TOP)/6_final.gds)
HANDOFF_LEF_a0_dof_top     := $(call handoff_from,$(TOP)/views/dof_top.lef)
HANDOFF_LIBS_a0_dof_top    := $(call handoff_from,$(TOP)/views)
HANDOFF_V_a0_dof_top       := $(call handoff_from,$(TOP)/6_final.v)
HANDOFF_RUN_a0_dof_top     := $(call handoff_from,$(A0_TOP_SIGNOFF))

HANDOFF_GDS_b0_dof_slice   := $(call handoff_from,$(B0_ROUND)/round.gds)
HANDOFF_LEF_b0_dof_slice   := $(call handoff_from,$(B0_SLICE_LEF))
HANDOFF_LIBS_b0_dof_slice  := $(call handoff_from,$(B0_VIEWS))
HANDOFF_V_b0_dof_slice     := $(call handoff_from,$(B0_ROUND)/round.v)
HANDOFF_RUN_b0_dof_slice   := $(call handoff_from,$(B0_SLICE_RUN))

HANDOFF_GDS_b0_dof_top     := $(call handoff_from,$(B0_TOP_ROUND)/round.gds)
HANDOFF_LEF_b0_dof_top     := $(B0_TOP_VIEWS)/dof_top.lef
HANDOFF_LIBS_b0_dof_top    := $(B0_TOP_VIEWS)
HANDOFF_V_b0_dof_top       := $(call handoff_from,$(B0_TOP_ROUND)/round.v)
HANDOFF_RUN_b0_dof_top     := $(call handoff_from,$(B0_TOP_RUN))

HANDOFF_CORNERS := SS TT FF
handoff_lower    = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))
handoff_upper    = $(subst a0,A0,$(subst b0,B0,$(1)))

# ----------------------------------------------------------------------------
# Constraints with the period resolved
# ----------------------------------------------------------------------------

# One session for each stepping, level and mode on the routed netlist and
# sign-off's extraction, in OpenROAD's timer, which picks the reference
# register of the port budgets as sign-off does (tools/eco/README.rst). The
# written file needs neither PERIOD nor sign-off's SDC procedures. At the
# top the slices are timed by their own stepping's views.
HANDOFF_SDC := $(HANDOFF)/sdc

# The macro views of a stepping's level at one corner. $(1) stepping,
# $(2) level, $(3) corner
handoff_macro_lib = $(if $(filter dof_top,$(2)),$(HANDOFF_LIBS_$(1)_dof_slice)/dof_slice_$(call handoff_lower,$(3)).lib,$(MACRO_LIB))
handoff_macro_lef = $(MACRO_LEF) $(if $(filter dof_top,$(2)),$(HANDOFF_LEF_$(1)_dof_slice))

# $(1) stepping, $(2) level, $(3) mode
define handoff_sdc
$(HANDOFF_SDC)/$(1)_$(2)_$(3).sdc: $(HANDOFF_V_$(1)_$(2)) $(call corner_spefs,$(HANDOFF_RUN_$(1)_$(2))) \
  constraints/$(2)_$(3).sdc scripts/handoff_sdc.tcl $(foreach corner,$(HANDOFF_CORNERS),$(call b0_libs,$(corner))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_macro_lib,$(1),$(2),$(corner))) $(call handoff_macro_lef,$(1),$(2))
	@mkdir -p $$(@D)
	@echo "handoff sdc: $(2) $(call handoff_upper,$(1)) $(3) on $(HANDOFF_V_$(1)_$(2))"
	@DESIGN=$(2) STEPPING=$(call handoff_upper,$(1)) MODE=$(3) PERIOD=$(HANDOFF_PERIOD_$(1)) \
	CORNERS="$(HANDOFF_CORNERS)" NETLIST=$(HANDOFF_V_$(1)_$(2)) SPEF_DIR=$(HANDOFF_RUN_$(1)_$(2))/parasitics \
	SDC=constraints/$(2)_$(3).sdc MACRO_LEF="$(call handoff_macro_lef,$(1),$(2))" OUT=$$@ \
	$(foreach corner,$(HANDOFF_CORNERS),LIB_FILES_$(corner)="$$(call b0_libs,$(corner)) $(call handoff_macro_lib,$(1),$(2),$(corner))") \
	  timeout $$(B0_TIMEOUT) $$(B0_TIMER) scripts/handoff_sdc.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
endef

$(foreach stepping,a0 b0,$(foreach level,dof_slice dof_top,$(foreach mode,func shift, \
  $(eval $(call handoff_sdc,$(stepping),$(level),$(mode))))))

# ----------------------------------------------------------------------------
# Folders
# ----------------------------------------------------------------------------

# Each folder's views as NAME=SOURCE. $(1) stepping, $(2) level
handoff_views = $(2).gds=$(HANDOFF_GDS_$(1)_$(2)) $(2).lef=$(HANDOFF_LEF_$(1)_$(2)) \
  $(foreach corner,ss tt ff,$(2)_$(corner).lib=$(HANDOFF_LIBS_$(1)_$(2))/$(2)_$(corner).lib) \
  $(2).v=$(HANDOFF_V_$(1)_$(2)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(call handoff_lower,$(corner)).spef=$(HANDOFF_RUN_$(1)_$(2))/parasitics/$(corner).spef) \
  $(foreach mode,func shift,$(2)_$(mode).sdc=$(HANDOFF_SDC)/$(1)_$(2)_$(mode).sdc)

# $(1) stepping, $(2) level
define handoff_folder
$(HANDOFF)/$(1)/$(2)/manifest.txt: $(foreach view,$(call handoff_views,$(1),$(2)),$(lastword $(subst =, ,$(view)))) \
                                   scripts/handoff_collect.py
	python3 scripts/handoff_collect.py $$(@D) $(call handoff_views,$(1),$(2))
endef

HANDOFF_FOLDERS := a0/dof_slice a0/dof_top b0/dof_slice b0/dof_top

$(foreach folder,$(HANDOFF_FOLDERS),$(eval $(call handoff_folder,$(subst /,,$(dir $(folder))),$(notdir $(folder)))))

handoff-views: $(foreach folder,$(HANDOFF_FOLDERS),$(HANDOFF)/$(folder)/manifest.txt)
	@for folder in $(HANDOFF_FOLDERS); do \
	  echo "$(HANDOFF)/$$folder:"; sed 's/^/  /' $(HANDOFF)/$$folder/manifest.txt; \
	done

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Each level is built in a make of its own, as in make signoff, since the
# top's make file reads the slice's views. A tree named by HANDOFF_FROM is
# only read.
handoff:
ifeq ($(HANDOFF_FROM),build)
	$(MAKE) --no-print-directory final-slice
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory b0-slice
	$(MAKE) --no-print-directory b0-top
endif
	$(MAKE) --no-print-directory handoff-views

# ----------------------------------------------------------------------------
# Collection on damaged inputs
# ----------------------------------------------------------------------------

# A folder with every view in place passes. The same folder with an empty
# SPEF, and then with its netlist missing, must fail with the reason and
# leave no folder behind, not even the one written before.
handoff_fault_views = dof_slice.v=$(HANDOFF_FAULT)/in/$(1) dof_slice_ss.spef=$(HANDOFF_FAULT)/in/$(2)
handoff_fault_run   = python3 scripts/handoff_collect.py $(HANDOFF_FAULT)/folder $(call handoff_fault_views,$(1),$(2))

check-handoff-fault: scripts/handoff_collect.py
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/in
	printf 'module dof_slice (clk);\n  input clk;\nendmodule\n' > $(HANDOFF_FAULT)/in/dof_slice.v
	printf '*SPEF "ieee 1481-1999"\n*DESIGN "dof_slice"\n' > $(HANDOFF_FAULT)/in/SS.spef
	: > $(HANDOFF_FAULT)/in/empty.spef
	$(call handoff_fault_run,dof_slice.v,SS.spef)
	test $$(grep -c . $(HANDOFF_FAULT)/folder/manifest.txt) -eq 3
	! $(call handoff_fault_run,dof_slice.v,empty.spef) > $(HANDOFF_FAULT)/empty.log
	grep -q '^HANDOFF FAIL .*: dof_slice_ss.spef: .*/empty.spef is empty' $(HANDOFF_FAULT)/empty.log
	test ! -e $(HANDOFF_FAULT)/folder
	$(call handoff_fault_run,dof_slice.v,SS.spef)
	! $(call handoff_fault_run,netlist.v,SS.spef) > $(HANDOFF_FAULT)/missing.log
	grep -q '^HANDOFF FAIL .*: dof_slice.v: .*/netlist.v is missing' $(HANDOFF_FAULT)/missing.log
	test ! -e $(HANDOFF_FAULT)/folder

# A copy of the top's functional constraints with the period fixed at A0's,
# read for B0, must stop the constraints session before it writes a file.
HANDOFF_SDC_FAULT := $(HANDOFF_FAULT)/sdc
HANDOFF_SDC_FROM  := $(call handoff_from,$(TOP)/6_final.v $(TOP)/6_final.spef $(SLICE)/views/dof_slice_ss.lib \
                       $(SLICE)/views/dof_slice.lef)

check-handoff-sdc-fault: $(HANDOFF_SDC_FROM) constraints/dof_top_func.sdc scripts/handoff_sdc.tcl $(call b0_libs,SS)
	rm -rf $(HANDOFF_SDC_FAULT)
	mkdir -p $(HANDOFF_SDC_FAULT)/spef
	sed 's/^set period \$$::PERIOD$$/set period 704/' constraints/dof_top_func.sdc > $(HANDOFF_SDC_FAULT)/fixed_period.sdc
	test "$$(diff constraints/dof_top_func.sdc $(HANDOFF_SDC_FAULT)/fixed_period.sdc | grep -c '^<')" -eq 1
	ln -s $(abspath $(word 2,$(HANDOFF_SDC_FROM))) $(HANDOFF_SDC_FAULT)/spef/SS.spef
	if DESIGN=dof_top STEPPING=B0 MODE=func PERIOD=$(B0_PERIOD) CORNERS=SS NETLIST=$(word 1,$(HANDOFF_SDC_FROM)) \
	   SPEF_DIR=$(HANDOFF_SDC_FAULT)/spef SDC=$(HANDOFF_SDC_FAULT)/fixed_period.sdc \
	   MACRO_LEF="$(MACRO_LEF) $(word 4,$(HANDOFF_SDC_FROM))" LIB_FILES_SS="$(call b0_libs,SS) $(word 3,$(HANDOFF_SDC_FROM))" \
	   OUT=$(HANDOFF_SDC_FAULT)/dof_top_func.sdc timeout $(B0_TIMEOUT) $(B0_TIMER) scripts/handoff_sdc.tcl \
	     > $(HANDOFF_SDC_FAULT)/session.log 2>&1; then \
	  echo "the constraints session passed a period of 704 ps for B0"; exit 1; \
	fi
	grep -h "handoff sdc: clk is not written at $(B0_PERIOD) ps" $(HANDOFF_SDC_FAULT)/session.log
	test ! -e $(HANDOFF_SDC_FAULT)/dof_top_func.sdc
