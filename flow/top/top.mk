# ============================================================================
# top.mk
# Top level layout, GDS and views
# ============================================================================

.PHONY: floorplan-top place-top irdrop-top layout-top cts-top route-top final-top \
        views-top bumps-top

TOP_FLOW := flow/top/settings.tcl $(PART_SETTINGS) flow/top/scan.tcl $(wildcard tools/hooks/*.tcl)
TOP_SDC  := constraints/dof_top_func.sdc

# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------

# The placed slice's views, once written. Until then a stand-in abstract of
# the planned outline and ports lets the top be floorplanned.
ifneq ($(wildcard $(SLICE)/views/dof_slice.lef),)
TOP_SLICE_LEF := $(SLICE)/views/dof_slice.lef
TOP_SLICE_LIB := $(SLICE)/views/dof_slice_ss.lib
else
TOP_SLICE_LEF := $(TOP)/provisional/dof_slice.lef
TOP_SLICE_LIB := $(TOP)/provisional/dof_slice_SS.lib
endif

$(TOP)/provisional.sha: flow/top/provisional.tcl flow/top/settings.tcl $(PART_SETTINGS) FORCE
	$(call record_inputs,)

$(TOP)/provisional/dof_slice.lef $(TOP)/provisional/dof_slice_SS.lib &: $(TOP)/provisional.sha
	TOP_BUILD=$(TOP) tclsh flow/top/provisional.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

TOP_ENV = TOP_BUILD=$(TOP) TOP_NETLIST=$(TOP)/1_synth.v TOP_SDC=$(TOP_SDC) \
          SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) PERIOD=$(PERIOD)

# The top runs on four threads beside the slice's runs
$(TOP)/2_floorplan.odb $(TOP)/3_place.odb $(TOP)/reports/3_place_irdrop.rpt: THREADS := 4

$(TOP)/2_floorplan.sha: $(TOP)/1_synth.v $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SDC) $(TOP_FLOW) \
                        flow/top/floorplan.tcl flow/top/slices.tcl flow/top/pins.tcl flow/top/pdn.tcl FORCE
	$(call record_inputs,PERIOD=$(PERIOD) $(LIB_FILES_SS))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sha
	$(TOP_ENV) $(PNR_RUN) flow/top/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log

$(TOP)/3_place.sha: $(TOP)/2_floorplan.odb $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SDC) $(TOP_FLOW) \
                    flow/top/place.tcl FORCE
	$(call record_inputs,PERIOD=$(PERIOD) $(LIB_FILES_SS))

$(TOP)/3_place.odb: $(TOP)/3_place.sha
	$(TOP_ENV) $(PNR_RUN) flow/top/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log

$(TOP)/irdrop.sha: $(TOP)/3_place.odb $(TOP_FLOW) flow/top/irdrop.tcl FORCE
	$(call record_inputs,PERIOD=$(PERIOD))

# Sign-off feeds each rail at the bump points of the grid. The generated
# sources are committed, and written again when the grid moves.
bumps-top: $(TOP)/2_floorplan.odb flow/top/bump_sources.tcl
	tclsh flow/top/bump_sources.tcl $(TOP)/bump_points.csv signoff/$(TOP_LEVEL)_bumps.toml

$(TOP)/reports/3_place_irdrop.rpt: $(TOP)/irdrop.sha
	$(TOP_ENV) $(PNR_RUN) flow/top/irdrop.tcl 2>&1 | tee $(TOP)/logs/3_place_irdrop.log

floorplan-top: $(TOP)/2_floorplan.odb

place-top: $(TOP)/3_place.odb

irdrop-top: $(TOP)/reports/3_place_irdrop.rpt

layout-top: place-top irdrop-top

# ----------------------------------------------------------------------------
# Clock tree to routed layout
# ----------------------------------------------------------------------------

# From the tree on, each stage times the slow and the fast corner with the
# slice's own views of both, so it waits for the routed slice's views.
TOP_LATE_FLOW   := flow/top/settings.tcl $(PART_SETTINGS) flow/top/stages.tcl $(wildcard tools/hooks/*.tcl)
TOP_SLICE_VIEWS := $(SLICE)/views/dof_slice.lef $(addprefix $(SLICE)/views/dof_slice_,ss.lib ff.lib tt.lib ss_arrival.txt ff_arrival.txt)
TOP_LATE_ENV     = $(TOP_ENV) SLICE_LEF=$(SLICE)/views/dof_slice.lef SLICE_LIB=$(SLICE)/views/dof_slice_ss.lib

# $(1) result, $(2) script, $(3) previous result
define top_step
$(TOP)/$(1).sha: $(3) flow/top/$(2).tcl $(TOP_LATE_FLOW) $(TOP_SDC) $(TOP_SLICE_VIEWS) FORCE
	$$(call record_inputs,PERIOD=$$(PERIOD) $$(LIB_FILES_SS) $$(LIB_FILES_FF))

$(TOP)/$(1).odb: $(TOP)/$(1).sha
	$$(TOP_LATE_ENV) $$(PNR_RUN) flow/top/$(2).tcl 2>&1 | tee $(TOP)/logs/$(1).log
endef

$(eval $(call top_step,4_1_tree,cts,$(TOP)/3_place.odb flow/top/clock_trunk.tcl))
$(eval $(call top_step,4_2_repair,cts_repair,$(TOP)/4_1_tree.odb))
$(eval $(call top_step,4_cts,shift_hold,$(TOP)/4_2_repair.odb))

$(TOP)/4_cts.sha: constraints/dof_top_shift.sdc
$(eval $(call top_step,5_1_grt,global_route,$(TOP)/4_cts.odb))
$(eval $(call top_step,5_route,route,$(TOP)/5_1_grt.odb))
$(eval $(call top_step,5_2_eco,eco,$(TOP)/5_route.odb))
$(eval $(call top_step,6_final,finish,$(TOP)/5_2_eco.odb))

# These stages repeat exactly only at a fixed thread count.
$(addprefix $(TOP)/,4_1_tree.odb 4_2_repair.odb 4_cts.odb 5_1_grt.odb 5_route.odb 5_2_eco.odb 6_final.odb views/dof_top_ss.lib \
  views/dof_top_tt.lib views/dof_top_ff.lib): THREADS := 6

# The finish step writes the netlist, parasitics and constraints beside its
# database.
$(addprefix $(TOP)/6_final.,v spef sdc def): $(TOP)/6_final.odb
	@test -f $@

cts-top: $(TOP)/4_cts.odb

route-top: $(TOP)/5_route.odb

# The routed slices are merged into the top's GDS by KLayout.
$(TOP)/6_final.gds: $(TOP)/6_final.odb flow/top/gds.py $(SLICE)/6_final.gds $(SLICE)/views/dof_slice.lef
	$(PYTHON_EXE) flow/top/gds.py $(TOP)/6_final.def $(SLICE)/views/dof_slice.lef $(SLICE)/6_final.gds \
	  $@ dof_top dof_slice 2>&1 | tee $(TOP)/logs/6_gds.log

# Wires that cross a slice, with their lengths and slack
.PHONY: crossings-top

crossings-top: $(TOP)/6_final.odb flow/top/crossings.tcl
	$(TOP_LATE_ENV) $(PNR_RUN) flow/top/crossings.tcl 2>&1 | tee $(TOP)/logs/6_crossings.log

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

# Abstract and timing views, one session for each corner, beside copies of
# the GDS, netlist, parasitics and constraints.
TOP_VIEWS := $(TOP)/views/dof_top.lef $(addprefix $(TOP)/views/dof_top_,ss.lib tt.lib ff.lib) \
             $(addprefix $(TOP)/views/dof_top.,gds v spef sdc)

$(TOP)/views.sha: $(TOP)/6_final.odb flow/top/views.tcl $(TOP_LATE_FLOW) $(TOP_SDC) $(TOP_SLICE_VIEWS) FORCE
	$(call record_inputs,PERIOD=$(PERIOD) $(LIB_FILES_SS) $(LIB_FILES_TT) $(LIB_FILES_FF))

$(TOP)/views/dof_top_ss.lib $(TOP)/views/dof_top.lef &: $(TOP)/views.sha
	CORNER=SS $(TOP_LATE_ENV) $(PNR_RUN) flow/top/views.tcl 2>&1 | tee $(TOP)/logs/views_ss.log

$(TOP)/views/dof_top_tt.lib: $(TOP)/views.sha
	CORNER=TT $(TOP_LATE_ENV) $(PNR_RUN) flow/top/views.tcl 2>&1 | tee $(TOP)/logs/views_tt.log

$(TOP)/views/dof_top_ff.lib: $(TOP)/views.sha
	CORNER=FF $(TOP_LATE_ENV) $(PNR_RUN) flow/top/views.tcl 2>&1 | tee $(TOP)/logs/views_ff.log

$(TOP)/views/dof_top.%: $(TOP)/6_final.%
	mkdir -p $(@D)
	cp $< $@

views-top: $(TOP_VIEWS)

# The routed top is built on the slice's own views. Where they don't exist
# yet, this make file took the stand-in abstract, so the slice is built first
# and the top in a make of its own, which reads the slice's views.
ifneq ($(wildcard $(SLICE)/views/dof_slice.lef),)
final-top: $(TOP)/6_final.gds $(TOP_VIEWS)
else
final-top:
	@echo "final-top: the slice's views are not built yet, so the slice goes first"
	$(MAKE) --no-print-directory final-slice
	$(MAKE) --no-print-directory final-top
endif
