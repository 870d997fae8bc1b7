# ============================================================================
# Makefile
# Build of the depth-of-field engine
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := layout-slice

-include tools/tools.mk
-include tb/bench.mk

.PHONY: synth-slice synth-top floorplan-slice place-slice layout-slice views-slice \
        cts-slice route-slice final-slice FORCE

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR             := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS          := RVT LVT SLVT

# Standard-cell Liberty of one corner, all three thresholds
cell_libs = $(foreach vt,$(VT_FLAVORS), \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export LIB_FILES_SS := $(strip $(call cell_libs,SS))
export LIB_FILES_FF := $(strip $(call cell_libs,FF))
export LIB_FILES_TT := $(strip $(call cell_libs,TT))
export LEF_FILES    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                       $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEF    := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export MACRO_LIB    := $(LIB_DIR)/fakeram_256x128.lib

# DFFHQx4 has no scan twin and the latches and negative-edge flops have no
# use here. Scan flops come in only by the swap after synthesis.
export DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# ----------------------------------------------------------------------------
# Part
# ----------------------------------------------------------------------------

# PART=p1 builds the derivative with one pipeline a slice. A part's settings
# file names its levels, which also name its build folders, and holds its
# floorplan figures for the layout scripts and checks.
PART          ?= main
PART_SETTINGS := flow/parts/$(PART).tcl
ifeq ($(wildcard $(PART_SETTINGS)),)
$(error PART=$(PART) has no settings file $(PART_SETTINGS))
endif
export PART

part_value = $(shell sed -n -E 's/^set[[:space:]]+$(1)[[:space:]]+([^[:space:]]+).*/\1/p' $(PART_SETTINGS))

SLICE_LEVEL     := $(call part_value,slice_level)
TOP_LEVEL       := $(call part_value,top_level)
PIPES_PER_SLICE := $(call part_value,pipes_per_slice)

# Own-check folders of any part but the main one end in its name
PART_SUFFIX     := $(if $(filter main,$(PART)),,_$(PART))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# rtl/ holds the main part. Another part synthesizes a copy of the package
# with its own pipeline count, generated in its build folder.
ifeq ($(PART),main)
PART_PKG     := rtl/dof_pkg.sv
else
PART_PKG     := build/rtl_$(PART)/dof_pkg.sv
endif

TOP_ONLY_RTL := rtl/dof_top.sv rtl/dof_ingress.sv rtl/dof_egress.sv rtl/dof_reset.sv \
                rtl/dof_sync.sv rtl/dof_skid.sv rtl/dof_relay.sv rtl/dof_fifo.sv
ALL_RTL      := $(PART_PKG) $(filter-out rtl/dof_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_RTL    ?= $(filter-out $(TOP_ONLY_RTL),$(ALL_RTL))
TOP_RTL      ?= $(ALL_RTL)

build/rtl_$(PART)/dof_pkg.sv: rtl/dof_pkg.sv $(PART_SETTINGS)
	mkdir -p $(@D)
	sed -E 's/(PIPES_PER_SLICE[[:space:]]*=[[:space:]]*)[0-9]+;/\1$(PIPES_PER_SLICE);/' $< > $@
	grep -Eq 'PIPES_PER_SLICE[[:space:]]*=[[:space:]]*$(PIPES_PER_SLICE);' $@

SLICE        := build/$(SLICE_LEVEL)
TOP          := build/$(TOP_LEVEL)
SLICE_FLOW   := flow/slice/settings.tcl $(PART_SETTINGS) tools/tools.mk \
                $(addprefix tools/hooks/,constraints.tcl routed.tcl views.tcl)
SLICE_SDC    := constraints/dof_slice_func.sdc
PERIOD       ?=

# ----------------------------------------------------------------------------
# Input records
# ----------------------------------------------------------------------------

# A stage's record holds the sha256 of its inputs and settings and is
# rewritten only when they change, so a stage reruns on new content alone.
# Makes that run side by side check the same records, so each writes its own
# scratch copy.
define record_inputs
	@mkdir -p $(@D)/logs $(@D)/reports
	@scratch=$@.new.$$$$; \
	{ sha256sum $(filter-out FORCE,$^); echo "settings: $(1)"; } > $$scratch; \
	if cmp -s $$scratch $@; then rm -f $$scratch; else mv -f $$scratch $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth-slice: $(SLICE)/1_synth.v

synth-top: $(TOP)/1_synth.v

$(SLICE)/1_synth.sha: $(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call record_inputs,PERIOD=$(PERIOD) $(LIB_FILES_SS) $(MACRO_LIB) $(DONT_USE))

$(SLICE)/1_synth.v: $(SLICE)/1_synth.sha
	DESIGN=dof_slice OUT_DIR=$(SLICE) RTL_FILES="$(SLICE_RTL)" SDC_FILE=$(SLICE_SDC) \
	LIB_FILES="$(LIB_FILES_SS)" MACRO_LIBS="$(MACRO_LIB)" BLACKBOXES= \
	RESET_INPUTS=rst_n PERIOD=$(PERIOD) THREADS=$(THREADS) \
	  $(SYNTH_RUN) 2>&1 | tee $(SLICE)/logs/1_synth.log

# The top takes the slice as a black box, timed by the slice's slow view once
# the placed slice has written one.
SLICE_VIEW := $(wildcard $(SLICE)/views/dof_slice_ss.lib)

$(TOP)/1_synth.sha: $(TOP_RTL) constraints/dof_top_func.sdc $(SLICE_VIEW) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call record_inputs,PERIOD=$(PERIOD) $(LIB_FILES_SS) $(DONT_USE))

$(TOP)/1_synth.v: $(TOP)/1_synth.sha
	DESIGN=dof_top OUT_DIR=$(TOP) RTL_FILES="$(TOP_RTL)" SDC_FILE=constraints/dof_top_func.sdc \
	LIB_FILES="$(LIB_FILES_SS)" MACRO_LIBS="$(SLICE_VIEW)" BLACKBOXES=dof_slice \
	RESET_INPUTS=rst_n PERIOD=$(PERIOD) THREADS=$(THREADS) \
	  $(SYNTH_RUN) 2>&1 | tee $(TOP)/logs/1_synth.log

# ----------------------------------------------------------------------------
# Slice layout
# ----------------------------------------------------------------------------

# One session for each step: record, then the script on the record's inputs.
# $(1) result, $(2) script, $(3) previous result
define slice_step
$(SLICE)/$(1).sha: $(3) flow/slice/$(2).tcl $(SLICE_FLOW) $(SLICE_SDC) FORCE
	$$(call record_inputs,PERIOD=$$(PERIOD) $$(LIB_FILES_SS) $$(LIB_FILES_FF) $$(DONT_USE))

$(SLICE)/$(1).odb: $(SLICE)/$(1).sha
	PERIOD=$$(PERIOD) $$(PNR_RUN) flow/slice/$(2).tcl 2>&1 | tee $(SLICE)/logs/$(1).log
endef

$(eval $(call slice_step,2_1_scan,scan_replace,$(SLICE)/1_synth.v))
$(eval $(call slice_step,2_2_outline,floorplan,$(SLICE)/2_1_scan.odb))
$(eval $(call slice_step,2_3_macros,macros,$(SLICE)/2_2_outline.odb))
$(eval $(call slice_step,2_4_pins,pins,$(SLICE)/2_3_macros.odb))
$(eval $(call slice_step,2_floorplan,pdn,$(SLICE)/2_4_pins.odb))
$(eval $(call slice_step,3_1_global,global_place,$(SLICE)/2_floorplan.odb))
$(eval $(call slice_step,3_2_scan,scan_stitch,$(SLICE)/3_1_global.odb))
$(eval $(call slice_step,3_place,place,$(SLICE)/3_2_scan.odb))
$(eval $(call slice_step,4_1_tree,cts,$(SLICE)/3_place.odb))
$(eval $(call slice_step,4_cts,cts_repair,$(SLICE)/4_1_tree.odb))
$(eval $(call slice_step,5_1_grt,global_route,$(SLICE)/4_cts.odb))
$(eval $(call slice_step,5_route,route,$(SLICE)/5_1_grt.odb))
$(eval $(call slice_step,5_2_eco,eco,$(SLICE)/5_route.odb))
$(eval $(call slice_step,6_final,finish,$(SLICE)/5_2_eco.odb))

# The finish step writes the netlist, parasitics and constraints beside its
# database.
$(addprefix $(SLICE)/6_final.,v spef sdc def): $(SLICE)/6_final.odb
	@test -f $@

floorplan-slice: $(SLICE)/2_floorplan.odb

place-slice: $(SLICE)/3_place.odb

cts-slice: $(SLICE)/4_cts.odb

route-slice: $(SLICE)/5_route.odb

layout-slice: place-slice

# The GDS is streamed by KLayout from the final DEF, with the kit's cell
# layouts in place of the LEF views.
$(SLICE)/6_final.gds: $(SLICE)/6_final.odb flow/slice/gds.py
	$(PYTHON_EXE) flow/slice/gds.py $(SLICE)/6_final.def $@ dof_slice 2>&1 | tee $(SLICE)/logs/6_gds.log

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

# Abstract and timing views for the top, one session for each corner. They
# come from the placed slice until the routed one exists, and from the routed
# slice once it does.
SLICE_VIEWS := $(SLICE)/views/dof_slice.lef $(addprefix $(SLICE)/views/dof_slice_,ss.lib tt.lib ff.lib ss_arrival.txt ff_arrival.txt)
VIEW_STAGE  ?= $(if $(filter final-slice,$(MAKECMDGOALS))$(wildcard $(SLICE)/6_final.odb),6_final,3_place)

views-slice: $(SLICE_VIEWS)

final-slice: $(SLICE)/6_final.gds $(SLICE_VIEWS)

$(SLICE)/views.sha: $(SLICE)/$(VIEW_STAGE).odb flow/slice/views.tcl $(SLICE_FLOW) $(SLICE_SDC) FORCE
	$(call record_inputs,VIEW_STAGE=$(VIEW_STAGE) PERIOD=$(PERIOD) $(LIB_FILES_SS) $(LIB_FILES_TT) $(LIB_FILES_FF))

$(SLICE)/views/dof_slice_ss.lib $(SLICE)/views/dof_slice.lef $(SLICE)/views/dof_slice_ss_arrival.txt &: $(SLICE)/views.sha flow/slice/pin_access.py
	VIEW_STAGE=$(VIEW_STAGE) CORNER=SS PERIOD=$(PERIOD) $(PNR_RUN) flow/slice/views.tcl 2>&1 | tee $(SLICE)/logs/views_ss.log
	python3 flow/slice/pin_access.py $(SLICE)/views/dof_slice_abstract.lef $(SLICE)/views/dof_slice.lef

$(SLICE)/views/dof_slice_tt.lib $(SLICE)/views/dof_slice_tt_arrival.txt &: $(SLICE)/views.sha
	VIEW_STAGE=$(VIEW_STAGE) CORNER=TT PERIOD=$(PERIOD) $(PNR_RUN) flow/slice/views.tcl 2>&1 | tee $(SLICE)/logs/views_tt.log

$(SLICE)/views/dof_slice_ff.lib $(SLICE)/views/dof_slice_ff_arrival.txt &: $(SLICE)/views.sha
	VIEW_STAGE=$(VIEW_STAGE) CORNER=FF PERIOD=$(PERIOD) $(PNR_RUN) flow/slice/views.tcl 2>&1 | tee $(SLICE)/logs/views_ff.log

FORCE:

-include flow/top/top.mk

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-start check-floorplan-fault check-flow-slack check-route-slice \
        check-route-top early ci

OPENROAD_PYTHON := openroad -python -no_splash -exit

# Each level against the part's floorplan figures. $(1) level, $(2) DEF,
# $(3) further options
check_floorplan = $(OPENROAD_PYTHON) scripts/check_floorplan.py -- $(1) $(2) --part $(PART_SETTINGS) $(3)

check-floorplan: $(SLICE)/2_floorplan.odb $(SLICE)/3_place.odb $(TOP)/3_place.odb
	$(call check_floorplan,$(SLICE_LEVEL),$(SLICE)/2_floorplan.def,--stage floorplan)
	$(call check_floorplan,$(SLICE_LEVEL),$(SLICE)/3_place.def,--stage place)
	$(call check_floorplan,$(TOP_LEVEL),$(TOP)/3_place.def,--stage place --lef $(SLICE)/views/dof_slice.lef)

# Both levels before placement, the top on the slice abstract that its
# floorplan took
check-floorplan-start: $(SLICE)/2_floorplan.odb $(TOP)/2_floorplan.odb
	$(call check_floorplan,$(SLICE_LEVEL),$(SLICE)/2_floorplan.def,--stage floorplan)
	$(call check_floorplan,$(TOP_LEVEL),$(TOP)/2_floorplan.def,--stage floorplan --lef $(TOP_SLICE_LEF))

# A north-row macro turned to S, and a slice moved 10 um east of its column,
# must each fail the check.
FLOORPLAN_FAULT := build/faults$(PART_SUFFIX)

check-floorplan-fault: $(SLICE)/2_floorplan.odb $(TOP)/2_floorplan.odb
	mkdir -p $(FLOORPLAN_FAULT)
	sed -E '0,/fakeram_256x128 \+ FIXED \( ([0-9]+) ([0-9]+) \) FN ;/s//fakeram_256x128 + FIXED ( \1 \2 ) S ;/' \
	  $(SLICE)/2_floorplan.def > $(FLOORPLAN_FAULT)/turned_macro.def
	test "$$(diff $(SLICE)/2_floorplan.def $(FLOORPLAN_FAULT)/turned_macro.def | grep -c '^>')" -eq 1
	if $(call check_floorplan,$(SLICE_LEVEL),$(FLOORPLAN_FAULT)/turned_macro.def,--stage floorplan) \
	     > $(FLOORPLAN_FAULT)/turned_macro.log 2>&1; then \
	  echo "check-floorplan passed a turned macro"; exit 1; \
	fi
	grep "^FAIL  macro rows and orientation" $(FLOORPLAN_FAULT)/turned_macro.log
	awk '$$2 == "u_slice1" && $$3 == "dof_slice" {$$7 += 10000} {print}' \
	  $(TOP)/2_floorplan.def > $(FLOORPLAN_FAULT)/moved_slice.def
	test "$$(diff $(TOP)/2_floorplan.def $(FLOORPLAN_FAULT)/moved_slice.def | grep -c '^>')" -eq 1
	if $(call check_floorplan,$(TOP_LEVEL),$(FLOORPLAN_FAULT)/moved_slice.def,--stage floorplan --lef $(TOP_SLICE_LEF)) \
	     > $(FLOORPLAN_FAULT)/moved_slice.log 2>&1; then \
	  echo "check-floorplan passed a slice off its column"; exit 1; \
	fi
	grep "^FAIL  channels at most" $(FLOORPLAN_FAULT)/moved_slice.log

check-flow-slack: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	python3 scripts/check_flow_slack.py place_setup_$(SLICE_LEVEL) $(SLICE)/reports/3_place.rpt \
	  "Worst setup slack, flow period"
	python3 scripts/check_flow_slack.py place_setup_$(TOP_LEVEL) $(TOP)/reports/3_place.rpt \
	  "Worst setup slack, flow period"

# The routed slice: router violations, and setup and hold at its corners
check-route-slice: $(SLICE)/6_final.odb
	python3 scripts/check_flow_slack.py route_drc_$(SLICE_LEVEL) $(SLICE)/reports/5_route.rpt \
	  "Router violations" --count
	python3 scripts/check_flow_slack.py route_drc_$(SLICE_LEVEL) $(SLICE)/reports/5_2_eco.rpt \
	  "Router violations" --count
	python3 scripts/check_flow_slack.py route_setup_$(SLICE_LEVEL) $(SLICE)/reports/6_final.rpt \
	  "Worst setup slack, SS"
	python3 scripts/check_flow_slack.py route_hold_$(SLICE_LEVEL) $(SLICE)/reports/6_final.rpt \
	  "Worst hold slack, FF"

# The routed top: router violations, and setup and hold at the A0 period
check-route-top: $(TOP)/6_final.odb
	python3 scripts/check_flow_slack.py route_drc_$(TOP_LEVEL) $(TOP)/reports/5_route.rpt \
	  "Router violations" --count
	python3 scripts/check_flow_slack.py route_drc_$(TOP_LEVEL) $(TOP)/reports/5_2_eco.rpt \
	  "Router violations" --count
	python3 scripts/check_flow_slack.py route_setup_$(TOP_LEVEL) $(TOP)/reports/6_final.rpt \
	  "Worst setup slack, SS, at 704 ps"
	python3 scripts/check_flow_slack.py route_hold_$(TOP_LEVEL) $(TOP)/reports/6_final.rpt \
	  "Worst hold slack, FF, at 704 ps"

# Constraints, exceptions and taps of each placed level, in every mode and corner
early: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	signoff run signoff/$(SLICE_LEVEL).toml --early $(SLICE)/3_place.def --out build/signoff/ci-$(SLICE_LEVEL)-early
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP)/3_place.def --out build/signoff/ci-$(TOP_LEVEL)-early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Two lanes run side by side: the function checks (bench, mutants, coverage,
# four-state reset) and the layout of both levels with its checks. The slice
# views must exist before the top's make file is read, so each layout step
# that needs them runs in a make of its own.
.PHONY: ci-function ci-layout

ci:
	signoff lock
	$(MAKE) -j3 ci-function ci-layout ci-derivative

# The function lane's three parts share nothing, so they run side by side:
# the top's sign-off checks, the slice's, and the project's own checks with
# the survivors' proofs.
ci-function:
	$(MAKE) -j3 ci-function-top ci-function-slice ci-function-own

.PHONY: ci-function-top ci-function-slice ci-function-own

CI_TOP_CHECKS ?= lock,design,bench,mutants,coverage

# The design descriptions name the part's package, which a clean tree lacks
# until the part's build writes it.
ci-function-top ci-function-slice: $(PART_PKG)

ci-function-top:
	signoff run signoff/$(TOP_LEVEL).toml --only $(CI_TOP_CHECKS) --out build/signoff/ci-$(TOP_LEVEL)-function

ci-function-slice:
	signoff run signoff/$(SLICE_LEVEL).toml --only lock,design,bench,coverage --out build/signoff/ci-$(SLICE_LEVEL)-function

ci-function-own:
	$(MAKE) xcheck check-xcheck-fault check-cell-drop-fault
	$(MAKE) -j2 proofs
	$(MAKE) check-proof-fault

# The derivative's lane: bench and coverage at both levels, then synthesis
# and the floorplan checks with their damaged inputs. Its mutation run stands
# in its whole sign-off runs, since it takes about 18 minutes.
.PHONY: ci-derivative

ci-derivative:
	$(MAKE) PART=p1 CI_TOP_CHECKS=lock,design,bench,coverage -j2 ci-function-top ci-function-slice
	$(MAKE) PART=p1 check-floorplan-start check-floorplan-fault

ci-layout:
	$(MAKE) final-slice
	$(MAKE) check-route-slice
	$(MAKE) layout-top
	$(MAKE) early
	$(MAKE) final-top
	$(MAKE) check-route-top
	$(MAKE) check-floorplan check-floorplan-fault check-flow-slack
	$(MAKE) flat-timing clock-report check-flat-fault check-clock-fault
	$(MAKE) equiv-slice equiv-top
	$(MAKE) scan-flush-slice scan-flush-top
	$(MAKE) check-equiv-fault check-scan-fault

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: pictures pictures-routed

pictures: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	mkdir -p build/pictures
	$(OPENROAD_PYTHON) scripts/layout_boxes.py -- $(SLICE)/3_place.def build/pictures/$(SLICE_LEVEL)_place.csv
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/$(SLICE_LEVEL)_place.csv doc/images/$(SLICE_LEVEL)_place.png
	$(OPENROAD_PYTHON) scripts/layout_boxes.py -- $(TOP)/3_place.def build/pictures/$(TOP_LEVEL)_place.csv \
	  --lef $(SLICE)/views/dof_slice.lef
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/$(TOP_LEVEL)_place.csv doc/images/$(TOP_LEVEL)_place.png

pictures-routed: $(SLICE)/6_final.odb $(TOP)/6_final.odb
	mkdir -p build/pictures
	$(OPENROAD_PYTHON) scripts/layout_boxes.py -- $(SLICE)/6_final.def build/pictures/$(SLICE_LEVEL)_route.csv
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/$(SLICE_LEVEL)_route.csv doc/images/$(SLICE_LEVEL)_route.png
	$(OPENROAD_PYTHON) scripts/layout_boxes.py -- $(TOP)/6_final.def build/pictures/$(TOP_LEVEL)_route.csv \
	  --lef $(SLICE)/views/dof_slice.lef
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/$(TOP_LEVEL)_route.csv doc/images/$(TOP_LEVEL)_route.png

# ============================================================================
# Own checks
# ============================================================================

include tools/equiv.mk

.PHONY: equiv-slice equiv-top check-equiv-fault

# ----------------------------------------------------------------------------
# Equivalence of the last layout netlist
# ----------------------------------------------------------------------------

# The routed database takes over from the placed one once it exists.
EQUIV_SLICE_DB ?= $(firstword $(wildcard $(SLICE)/5_2_eco.odb $(SLICE)/5_route.odb $(SLICE)/4_cts.odb) $(SLICE)/3_place.odb)
EQUIV_TOP_DB   ?= $(firstword $(wildcard $(TOP)/5_2_eco.odb $(TOP)/5_route.odb $(TOP)/4_cts.odb) $(TOP)/3_place.odb)
EQUIV_SLICE    := build/equiv-slice$(PART_SUFFIX)
EQUIV_TOP      := build/equiv-top$(PART_SUFFIX)
EQUIV_FAULT    := build/equiv-fault$(PART_SUFFIX)

$(EQUIV_SLICE)/in/netlist.v $(EQUIV_TOP)/in/netlist.v: THREADS := 4

# Scan outputs leave the netlist copy as they leave the reference. With
# scan_en held low the chains carry no function.
$(EQUIV_SLICE)/in/netlist.v: $(EQUIV_SLICE_DB) scripts/write_netlist.tcl scripts/drop_ports.py
	DATABASE=$< NETLIST=$(EQUIV_SLICE)/netlist.v $(PNR_RUN) scripts/write_netlist.tcl \
	  2>&1 | tail -n 1
	python3 scripts/drop_ports.py $(EQUIV_SLICE)/netlist.v $@ --port scan_out

$(EQUIV_TOP)/in/netlist.v: $(EQUIV_TOP_DB) scripts/write_netlist.tcl scripts/drop_ports.py
	DATABASE=$< NETLIST=$(EQUIV_TOP)/netlist.v $(PNR_RUN) scripts/write_netlist.tcl \
	  2>&1 | tail -n 1
	python3 scripts/drop_ports.py $(EQUIV_TOP)/netlist.v $@ --port scan_out

$(EQUIV_SLICE)/in/ref.v: $(SLICE_RTL) tools/equiv.mk
	$(call equiv_reference,$(EQUIV_SLICE),dof_slice,$(SLICE_RTL),,$(LIB_FILES_SS) $(MACRO_LIB))

# The slice is a black box here, proved at its own level.
$(EQUIV_TOP)/in/ref.v: $(TOP_RTL) tools/equiv.mk
	$(call equiv_reference,$(EQUIV_TOP),dof_top,$(TOP_RTL),dof_slice,$(LIB_FILES_SS))

equiv-slice: $(EQUIV_SLICE)/in/ref.v $(EQUIV_SLICE)/in/netlist.v tools/equiv_job.yaml
	$(call equiv_run,$(EQUIV_SLICE),dof_slice,$(LIB_FILES_SS) $(MACRO_LIB),$(SLICE)/1_synth.stages,0)

equiv-top: $(EQUIV_TOP)/in/ref.v $(EQUIV_TOP)/in/netlist.v tools/equiv_job.yaml
	$(call equiv_run,$(EQUIV_TOP),dof_top,$(LIB_FILES_SS),$(TOP)/1_synth.stages,0)

# One AND2 of the slice netlist becomes an OR2 in a copy, which must be
# found unequal (exit 1).
check-equiv-fault: $(EQUIV_SLICE)/in/ref.v $(EQUIV_SLICE)/in/netlist.v tools/equiv_job.yaml
	rm -rf $(EQUIV_FAULT)
	mkdir -p $(EQUIV_FAULT)/in
	cp $(EQUIV_SLICE)/in/ref.v $(EQUIV_SLICE)/in/ref.v.boxes $(EQUIV_FAULT)/in/
	sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(EQUIV_SLICE)/in/netlist.v \
	  > $(EQUIV_FAULT)/in/netlist.v
	test "$$(diff $(EQUIV_SLICE)/in/netlist.v $(EQUIV_FAULT)/in/netlist.v | grep -c '^>')" -eq 1
	$(call equiv_run,$(EQUIV_FAULT),dof_slice,$(LIB_FILES_SS) $(MACRO_LIB),$(SLICE)/1_synth.stages,1)

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

include tools/sim.mk

.PHONY: xcheck check-xcheck-fault

XCHECK       := build/xcheck$(PART_SUFFIX)
XCHECK_FAULT := build/xcheck-fault$(PART_SUFFIX)
XCHECK_TOP   := $(TOP_RTL) $(sort $(wildcard tb/models/*.v)) tests/xcheck/dof_top_xcheck_tb.sv
XCHECK_SLICE := $(SLICE_RTL) $(sort $(wildcard tb/models/*.v)) tests/xcheck/dof_slice_xcheck_tb.sv

# $(1) testbench top, $(2) sources, $(3) log. Passes on exit 0 with the
# testbench's own pass line.
define xcheck_run
	@mkdir -p $(dir $(3))
	@status=0; \
	$(call sim_command,$(1),$(2)) > $(3) 2>&1 || status=$$?; \
	grep -h '^XCHECK' $(3) || tail -n 20 $(3); \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(3) && ! grep -q 'XCHECK FAIL' $(3)
endef

# The same run must fail, with the testbench's own fail line.
define xcheck_fault_run
	@mkdir -p $(dir $(3))
	@status=0; \
	$(call sim_command,$(1),$(2)) > $(3) 2>&1 || status=$$?; \
	grep -h 'XCHECK' $(3) || tail -n 20 $(3); \
	echo "$(1) on a damaged copy: exit $$status, failure expected"; \
	test $$status -ne 0 && grep -q 'XCHECK FAIL' $(3)
endef

xcheck: $(XCHECK_TOP) $(XCHECK_SLICE)
	$(call xcheck_run,dof_top_xcheck_tb,$(XCHECK_TOP),$(XCHECK)/dof_top.log)
	$(call xcheck_run,dof_slice_xcheck_tb,$(XCHECK_SLICE),$(XCHECK)/dof_slice.log)

# Copies of one file at each level lose the reset of a register behind a
# control output: the skid buffer's valid at the top, in_credit in the slice.
check-xcheck-fault: $(XCHECK_TOP) $(XCHECK_SLICE)
	rm -rf $(XCHECK_FAULT)
	mkdir -p $(XCHECK_FAULT)/top $(XCHECK_FAULT)/slice
	sed '/^ *main_valid *<= *1.b0;$$/d' rtl/dof_skid.sv > $(XCHECK_FAULT)/top/dof_skid.sv
	sed '/^ *in_credit *<= *.0;$$/d' rtl/dof_slice.sv > $(XCHECK_FAULT)/slice/dof_slice.sv
	test "$$(diff rtl/dof_skid.sv $(XCHECK_FAULT)/top/dof_skid.sv | grep -c '^<')" -eq 1
	test "$$(diff rtl/dof_slice.sv $(XCHECK_FAULT)/slice/dof_slice.sv | grep -c '^<')" -eq 1
	$(call xcheck_fault_run,dof_top_xcheck_tb,$(patsubst rtl/dof_skid.sv,$(XCHECK_FAULT)/top/dof_skid.sv,$(XCHECK_TOP)),$(XCHECK_FAULT)/dof_top.log)
	$(call xcheck_fault_run,dof_slice_xcheck_tb,$(patsubst rtl/dof_slice.sv,$(XCHECK_FAULT)/slice/dof_slice.sv,$(XCHECK_SLICE)),$(XCHECK_FAULT)/dof_slice.log)

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------

.PHONY: scan-flush-slice scan-flush-top check-scan-fault

SCAN_SLICE     := build/scan-slice$(PART_SUFFIX)
SCAN_FAULT     := build/scan-fault$(PART_SUFFIX)
SCAN_SLICE_DB  ?= $(EQUIV_SLICE_DB)
SCAN_SLICE_RPT := $(SLICE)/reports/3_2_scan.rpt
SCAN_CELL_DIR  := $(PLATFORM_DIR)/verilog/stdcell
SCAN_CELLS     := $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*.v)
SCAN_MODELS    := $(foreach vt,R L SL,$(patsubst $(SCAN_CELL_DIR)/%.v,$(SCAN_SLICE)/cells/%_$(vt).v,$(SCAN_CELLS)))
SCAN_BENCH     := tb/models/fakeram_256x128.v tests/scan/dof_slice_scan_tb.sv
SCAN_TOP       := build/scan-top$(PART_SUFFIX)
SCAN_TOP_DB    ?= $(EQUIV_TOP_DB)
SCAN_TOP_LOG   := $(TOP)/logs/3_place.log
SCAN_TOP_BENCH := tb/models/fakeram_256x128.v tests/scan/dof_top_scan_tb.sv

$(SCAN_SLICE)/netlist.v $(SCAN_TOP)/netlist.v: THREADS := 4

# The kit models only its RVT cells. The other thresholds share their
# function, so each gets a copy under its own names.
$(SCAN_MODELS) &: $(SCAN_CELLS)
	test -n "$(SCAN_CELLS)"
	mkdir -p $(SCAN_SLICE)/cells
	for model in $(SCAN_CELLS); do \
	  for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	      > $(SCAN_SLICE)/cells/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done

$(SCAN_SLICE)/netlist.v: $(SCAN_SLICE_DB) scripts/write_netlist.tcl
	DATABASE=$< NETLIST=$@ $(PNR_RUN) scripts/write_netlist.tcl 2>&1 | tail -n 1

$(SCAN_TOP)/netlist.v: $(SCAN_TOP_DB) scripts/write_netlist.tcl
	DATABASE=$< NETLIST=$@ $(PNR_RUN) scripts/write_netlist.tcl 2>&1 | tail -n 1

# Chain lengths and polarities as plusargs: the slice's from its stitching
# report, the top's own from the placement log, and each of the six slices
# in the top on scan_in bits 4s to 4s+3.
scan_slice_chains = awk '/^[0-9]+ +scan_in/ \
  {printf "+length%d=%d +inverted%d=%d ", $$1, $$4, $$1, ($$5 == "inverted")}' $(SCAN_SLICE_RPT)
scan_top_chains = awk '/^[0-9]+ +scan_in/ {for (s = 0; s < 6; s++) \
  printf "+length%d=%d +inverted%d=%d ", 4*s+$$1, $$4, 4*s+$$1, ($$5 == "inverted")}' $(SCAN_SLICE_RPT); \
  awk '/^scan: chain [0-9]+ holds/ \
  {printf "+length%d=%d +inverted%d=%d ", $$3, $$5, $$3, $$5 % 2}' $(SCAN_TOP_LOG)

# $(1) testbench, $(2) sources, $(3) chain command, $(4) log, $(5) PASS or
# FAIL expected
define scan_flush
	@mkdir -p $(dir $(4))
	@status=0; \
	chains="$$($(3))"; \
	$(call sim_netlist_command,$(1),$(SCAN_MODELS) $(2)) $$chains > $(4) 2>&1 || status=$$?; \
	grep -h 'SCAN' $(4) || tail -n 20 $(4); \
	echo "scan flush $(1) on $(lastword $(2)): exit $$status, $(5) expected"; \
	if [ "$(5)" = PASS ]; then \
	  test $$status -eq 0 && grep -q '^SCAN PASS' $(4) && ! grep -q 'SCAN FAIL' $(4); \
	else \
	  test $$status -ne 0 && grep -q 'SCAN FAIL' $(4); \
	fi
endef

scan-flush-slice: $(SCAN_SLICE)/netlist.v $(SCAN_MODELS) $(SCAN_BENCH) $(SCAN_SLICE_RPT)
	$(call scan_flush,dof_slice_scan_tb,$(SCAN_BENCH) $(SCAN_SLICE)/netlist.v,$(scan_slice_chains),$(SCAN_SLICE)/flush.log,PASS)

# The top runs with the slice's own layout netlist in each slice.
scan-flush-top: $(SCAN_TOP)/netlist.v $(SCAN_SLICE)/netlist.v $(SCAN_MODELS) $(SCAN_TOP_BENCH) \
                $(SCAN_SLICE_RPT) $(SCAN_TOP_LOG)
	$(call scan_flush,dof_top_scan_tb,$(SCAN_TOP_BENCH) $(SCAN_SLICE)/netlist.v $(SCAN_TOP)/netlist.v,$(scan_top_chains),$(SCAN_TOP)/flush.log,PASS)

# Copies of the slice netlist with one link tied low, and with the SI pins
# of two flops swapped, which shortens the chain by two, must both fail.
check-scan-fault: $(SCAN_SLICE)/netlist.v $(SCAN_MODELS) $(SCAN_BENCH) $(SCAN_SLICE_RPT) scripts/break_scan_chain.py
	mkdir -p $(SCAN_FAULT)
	python3 scripts/break_scan_chain.py $(SCAN_SLICE)/netlist.v $(SCAN_SLICE_RPT) $(SCAN_FAULT)/cut.v \
	  --chain 1 --position 1000 --mode cut
	python3 scripts/break_scan_chain.py $(SCAN_SLICE)/netlist.v $(SCAN_SLICE_RPT) $(SCAN_FAULT)/swap.v \
	  --chain 2 --position 2000 --mode swap
	$(call scan_flush,dof_slice_scan_tb,$(SCAN_BENCH) $(SCAN_FAULT)/cut.v,$(scan_slice_chains),$(SCAN_FAULT)/cut.log,FAIL)
	$(call scan_flush,dof_slice_scan_tb,$(SCAN_BENCH) $(SCAN_FAULT)/swap.v,$(scan_slice_chains),$(SCAN_FAULT)/swap.log,FAIL)

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------

.PHONY: flat-timing clock-report check-flat-fault check-clock-fault

FLAT          := build/flat$(PART_SUFFIX)
FLAT_FAULT    := build/flat-fault$(PART_SUFFIX)
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff

# The routed top once it exists. Until then the placed top, with a clock
# tree and parasitics estimated in a session of its own, stands in for it.
FLAT_TOP ?= $(if $(wildcard $(TOP)/6_final.spef),routed,placed)
ifeq ($(FLAT_TOP),routed)
FLAT_TOP_NETLIST := $(TOP)/6_final.v
FLAT_TOP_SPEF    := $(TOP)/6_final.spef
FLAT_TOP_STAGE   := routed, extracted
else
FLAT_TOP_NETLIST := $(FLAT)/stand_in/dof_top.v
FLAT_TOP_SPEF    := $(FLAT)/stand_in/dof_top.spef
FLAT_TOP_STAGE   := placed, stand-in clock tree, estimated on a trial global route
endif

FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(SLICE)/6_final.v $(SLICE)/6_final.spef \
               scripts/flat_session.tcl

# A session that hangs fails after half an hour, as one that crashes does
FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 1800
FLAT_RUN      = timeout $(FLAT_TIMEOUT) $(PNR_RUN)

$(FLAT)/stand_in/dof_top.v $(FLAT)/stand_in/dof_top.spef flat-timing clock-report \
  check-flat-fault check-clock-fault: THREADS := $(FLAT_THREADS)

$(FLAT)/stand_in/dof_top.v $(FLAT)/stand_in/dof_top.spef &: $(TOP)/3_place.odb $(SLICE)/views/dof_slice_ss.lib \
                                                            scripts/flat_top_estimate.tcl
	mkdir -p $(FLAT)/logs
	DATABASE=$< OUT_DIR=$(FLAT)/stand_in LIB_FILES="$(LIB_FILES_SS)" SLICE_LIB=$(SLICE)/views/dof_slice_ss.lib \
	TOP_SDC=constraints/dof_top_func.sdc $(FLAT_RUN) scripts/flat_top_estimate.tcl 2>&1 | tee $(FLAT)/logs/stand_in.log

# $(1) mode, $(2) corner
flat_env = MODE=$(1) CORNER=$(2) PERIOD=$(PERIOD) LIB_FILES="$(LIB_FILES_$(2))" MACRO_LIB=$(MACRO_LIB) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TOP_SDC=constraints/dof_top_$(1).sdc \
  SLICE_NETLIST=$(SLICE)/6_final.v SLICE_SPEF=$(SLICE)/6_final.spef SLICE_SDC=constraints/dof_slice_$(1).sdc \
  TOP_STAGE="$(FLAT_TOP_STAGE)"

# One session for each mode and corner: setup at SS, hold at SS and FF.
# $(1) session, $(2) mode, $(3) corner
define flat_session
$(FLAT)/$(1).sha: $(FLAT_INPUTS) scripts/flat_timing.tcl constraints/dof_top_$(2).sdc \
                  constraints/dof_slice_$(2).sdc FORCE
	$$(call record_inputs,FLAT_TOP=$$(FLAT_TOP) PERIOD=$$(PERIOD) $$(LIB_FILES_$(3)) $$(MACRO_LIB))

$(FLAT)/reports/$(1)/summary.rpt: $(FLAT)/$(1).sha
	$$(call flat_env,$(2),$(3)) OUT_DIR=$$(@D) $$(FLAT_RUN) scripts/flat_timing.tcl 2>&1 \
	  | tee $(FLAT)/logs/$(1).log
endef

$(eval $(call flat_session,func_ss,func,SS))
$(eval $(call flat_session,func_ff,func,FF))
$(eval $(call flat_session,shift_ss,shift,SS))
$(eval $(call flat_session,shift_ff,shift,FF))

# Each figure is held against the pending list. $(1) setup or hold,
# $(2) mode, $(3) corner
flat_check = python3 scripts/check_flow_slack.py flat_$(1)_$(2)_$(3) $(FLAT)/reports/$(2)_$(3)/summary.rpt \
  "Worst $(1) slack, $(2) $(subst ss,SS,$(subst ff,FF,$(3)))"

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/reports/$(session)/summary.rpt)
	@status=0; \
	$(call flat_check,setup,func,ss) || status=1; \
	$(call flat_check,hold,func,ss) || status=1; \
	$(call flat_check,hold,func,ff) || status=1; \
	$(call flat_check,setup,shift,ss) || status=1; \
	$(call flat_check,hold,shift,ss) || status=1; \
	$(call flat_check,hold,shift,ff) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock insertion and skew across both levels
# ----------------------------------------------------------------------------

# The slice pins' spread and each slice's register mean against the top's
# may not exceed the constraints' setup uncertainty, which each level already
# reserves for skew between two registers, so that a path across a slice edge
# sees no more skew than one inside a level.
CLOCK_SKEW_LIMIT := 20

define clock_session
$(FLAT)/clock_$(1).sha: $(FLAT_INPUTS) scripts/clock_report.tcl constraints/dof_top_func.sdc \
                        constraints/dof_slice_func.sdc FORCE
	$$(call record_inputs,FLAT_TOP=$$(FLAT_TOP) CLOCK_SKEW_LIMIT=$$(CLOCK_SKEW_LIMIT) $$(LIB_FILES_$(2)) $$(MACRO_LIB))

$(FLAT)/reports/clock_$(1)/clock.rpt: $(FLAT)/clock_$(1).sha
	$$(call flat_env,func,$(2)) CLOCK_SKEW_LIMIT=$$(CLOCK_SKEW_LIMIT) OUT_DIR=$$(@D) \
	  $$(FLAT_RUN) scripts/clock_report.tcl 2>&1 \
	  | tee $(FLAT)/logs/clock_$(1).log
endef

$(eval $(call clock_session,ss,SS))
$(eval $(call clock_session,ff,FF))

# $(1) figure key, $(2) corner, $(3) report
clock_check = python3 scripts/check_flow_slack.py clock_$(1)_$(2) $(3) \
  "$(if $(filter spread,$(1)),Pin spread,Slice offset) margin, $(subst ss,SS,$(subst ff,FF,$(2)))"

clock-report: $(FLAT)/reports/clock_ss/clock.rpt $(FLAT)/reports/clock_ff/clock.rpt
	@status=0; \
	$(call clock_check,spread,ss,$(FLAT)/reports/clock_ss/clock.rpt) || status=1; \
	$(call clock_check,offset,ss,$(FLAT)/reports/clock_ss/clock.rpt) || status=1; \
	$(call clock_check,spread,ff,$(FLAT)/reports/clock_ff/clock.rpt) || status=1; \
	$(call clock_check,offset,ff,$(FLAT)/reports/clock_ff/clock.rpt) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Flat checks on damaged inputs
# ----------------------------------------------------------------------------

# A copy of the slice SPEF without its first net must stop flat timing
# before any figure is written.
check-flat-fault: $(FLAT_INPUTS) scripts/flat_timing.tcl
	rm -rf $(FLAT_FAULT)/timing
	mkdir -p $(FLAT_FAULT)
	awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
	  $(SLICE)/6_final.spef > $(FLAT_FAULT)/dof_slice.spef
	test $$(( $$(grep -c '^\*D_NET' $(SLICE)/6_final.spef) - $$(grep -c '^\*D_NET' $(FLAT_FAULT)/dof_slice.spef) )) -eq 1
	if $(call flat_env,func,SS) SLICE_SPEF=$(FLAT_FAULT)/dof_slice.spef OUT_DIR=$(FLAT_FAULT)/timing \
	     $(FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_FAULT)/timing.log 2>&1; then \
	  echo "flat timing passed a slice SPEF with a net missing"; exit 1; \
	fi
	grep -h "loaded nets without parasitics" $(FLAT_FAULT)/timing.log
	test ! -e $(FLAT_FAULT)/timing/summary.rpt

# Copies of the top netlist and SPEF in which u_slice3's clock pin is tied
# low must stop the clock report at the first register without a clock.
check-clock-fault: $(FLAT_INPUTS) scripts/clock_report.tcl scripts/unclock_slice.py scripts/late_slice_clock.py
	rm -rf $(FLAT_FAULT)/clock $(FLAT_FAULT)/late_clock
	mkdir -p $(FLAT_FAULT)
	python3 scripts/unclock_slice.py $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) u_slice3 \
	  $(FLAT_FAULT)/dof_top.v $(FLAT_FAULT)/dof_top.spef
	if $(call flat_env,func,SS) TOP_NETLIST=$(FLAT_FAULT)/dof_top.v TOP_SPEF=$(FLAT_FAULT)/dof_top.spef \
	     CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) OUT_DIR=$(FLAT_FAULT)/clock \
	     $(FLAT_RUN) scripts/clock_report.tcl > $(FLAT_FAULT)/clock.log 2>&1; then \
	  echo "the clock report passed a slice without a clock"; exit 1; \
	fi
	grep -h "no clock arrival at u_slice3/" $(FLAT_FAULT)/clock.log
	python3 scripts/late_slice_clock.py $(FLAT_TOP_SPEF) u_slice3 1000 $(FLAT_FAULT)/late_clock.spef
	$(call flat_env,func,SS) TOP_SPEF=$(FLAT_FAULT)/late_clock.spef CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  OUT_DIR=$(FLAT_FAULT)/late_clock $(FLAT_RUN) scripts/clock_report.tcl > $(FLAT_FAULT)/late_clock.log 2>&1
	! $(call clock_check,spread,ss,$(FLAT_FAULT)/late_clock/clock.rpt) --pending /dev/null \
	  > $(FLAT_FAULT)/late_clock_check.log
	grep -h "FLOW CHECK FAIL clock_spread_ss: Pin spread margin, SS -" $(FLAT_FAULT)/late_clock_check.log

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff signoff-slice signoff-top

SIGNOFF_OUT := build/signoff

# A whole run of one level, in its own folder. The top's levels check reads
# the slice's run from its default folder, so each keeps its design's name.
# Only SIGNOFF PASS passes: OPEN exits 0 but leaves the level unsigned.
# Runs go side by side in make signoff, so each takes SIGNOFF_CORES cores.
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv, which
# a release run compares its own with, so a release follows a recorded run.
# $(1) design
SIGNOFF_CORES   ?= 5
SIGNOFF_RECORD  ?=
SIGNOFF_RELEASE ?=

define signoff_level
	mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(SIGNOFF_OUT)/$(1) 2>&1 \
	  | tee $(SIGNOFF_OUT)/$(1).log || status=$$?; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_OUT)/$(1).log | tail -n 1 || true); \
	echo "$(1): $${verdict:-no verdict}, exit $$status"; \
	if [ "$$verdict" = "SIGNOFF OPEN" ]; then \
	  echo "$(1) is not signed off: every miss is on the pending list"; \
	fi; \
	test "$$verdict" = "SIGNOFF PASS"
endef

# The B0 rounds start from sign-off's own extraction of the A0 layouts. A run
# of the slack check alone writes it, so the rounds need not wait for the
# whole runs, which extract the same layouts with the same rules. A failing
# slack item does not stop the round, whose timing is judged on its own
# layout; a missing SPEF does.
A0_SIGNOFF     := $(SIGNOFF_OUT)/a0-slice-slack
A0_TOP_SIGNOFF := $(SIGNOFF_OUT)/a0-top-slack

$(addprefix $(A0_SIGNOFF)/parasitics/,SS.spef TT.spef FF.spef) &: $(SLICE)/6_final.gds $(SLICE)/6_final.def
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/dof_slice.toml -j 4 --only slack --out $(A0_SIGNOFF) > $(SIGNOFF_OUT)/a0-slice-slack.log 2>&1 || true
	tail -n 3 $(SIGNOFF_OUT)/a0-slice-slack.log
	test -s $(A0_SIGNOFF)/parasitics/SS.spef -a -s $(A0_SIGNOFF)/parasitics/FF.spef

# Drop at the top's own cells, from the pin voltages of the top's sign-off
# run, leaving out the slices, whose drop the next check takes. 1.5% is the
# top's share of the drop.
CELL_DROP = python3 scripts/check_cell_drop.py

.PHONY: cell-drop-top check-cell-drop-fault

cell-drop-top:
	$(CELL_DROP) $(SIGNOFF_OUT)/$(TOP_LEVEL)/ir/VDD.voltage.csv 0.63 1.5 --block u_slice --net VDD
	$(CELL_DROP) $(SIGNOFF_OUT)/$(TOP_LEVEL)/ir/VSS.voltage.csv 0.63 1.5 --block u_slice --net VSS

check-cell-drop-fault:
	mkdir -p build
	$(CELL_DROP) tests/cases/cell_drop_met.csv 0.63 1.5 --block u_slice --net VDD
	! $(CELL_DROP) tests/cases/cell_drop_missed.csv 0.63 1.5 --block u_slice --net VDD \
	  > build/cell_drop_missed.log
	grep -q '^CELL DROP FAIL VDD: 15.00 mV' build/cell_drop_missed.log

# Drop of the top's grid at each slice, with the slice's load entering its M6
# straps at every via where the slice's own sign-off run draws it, and the
# sum with the slice's own drop. The fault case loads each VDD strap at its
# centre alone, as sign-off does, and must fail on the limit.
SLICE_DROP = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 python3 scripts/check_slice_drop.py \
  --top-def $(SIGNOFF_OUT)/$(TOP_LEVEL)/layout/final.def --top-settings flow/top/settings.tcl \
  --top-limits signoff/$(TOP_LEVEL).limits.toml --slice-limits signoff/$(SLICE_LEVEL).limits.toml \
  --bumps signoff/$(TOP_LEVEL)_bumps.toml --cell-power $(SIGNOFF_OUT)/$(TOP_LEVEL)/power/instances.tsv \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --layer-rc $(PLATFORM_DIR)/setRC.tcl \
  --slice-lef $(SLICE)/views/dof_slice.lef
SLICE_IR = $(SIGNOFF_OUT)/$(SLICE_LEVEL)/ir

.PHONY: slice-drop-top check-slice-drop-fault

slice-drop-top:
	$(SLICE_DROP) --net VDD --slice-current $(SLICE_IR)/VDD.current.csv --slice-voltage $(SLICE_IR)/VDD.voltage.csv
	$(SLICE_DROP) --net VSS --slice-current $(SLICE_IR)/VSS.current.csv --slice-voltage $(SLICE_IR)/VSS.voltage.csv

check-slice-drop-fault:
	mkdir -p build
	! $(SLICE_DROP) --net VDD --slice-current tests/cases/slice_drop_lumped.csv \
	  --slice-voltage $(SLICE_IR)/VDD.voltage.csv > build/slice_drop_lumped.log
	grep -q '^SLICE DROP FAIL VDD: top grid' build/slice_drop_lumped.log

# Power by cell group from each whole run's instance table, for the
# integration notes. The slice adds sign-off's 2.5 mW for each SRAM, and the
# top leaves its slices out.
.PHONY: power-breakdown

power-breakdown:
	@for level in dof_slice dof_slice_b0; do \
	  echo "$$level:"; \
	  python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/$$level/power/instances.tsv --macro fakeram_256x128=2.5 || exit 1; \
	done
	@for level in dof_top dof_top_b0; do \
	  echo "$$level, own cells:"; \
	  python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/$$level/power/instances.tsv --skip u_slice || exit 1; \
	done

signoff-slice:
	$(call signoff_level,$(SLICE_LEVEL))

signoff-top:
	$(call signoff_level,$(TOP_LEVEL))

# Each level to GDS at A0 and B0, every whole sign-off run, then every own
# check and its damaged-input run, on the routed databases. From a clean
# checkout every stage is built; in a used tree the input records rebuild what
# changed. Each step runs in a make of its own, since the top's make file
# reads the slice's views:
#
#   final-slice -> signoff-slice ----------------------> signoff-top -> drop-checks
#               -> final-top -> own-checks                 ^ (after final-top)
#               -> b0-slice -> signoff-slice-b0 ---------> signoff-top-b0 -> handoff
#                           -> b0-top (after final-top) -> b0-checks  ^ (after b0-top)
#
# The top's levels check reads the slice's whole run, so each top run waits
# for its slice's. scripts/signoff_schedule.py starts each step once the
# steps that it waits for have passed and its planning figure of peak memory
# (flow/signoff_steps.tsv, with the cores it takes) fits beside the running
# steps' into the memory that the machine had free at the start, less
# SIGNOFF_RESERVE_GB. A failed step stops only the steps that wait for it,
# and the target fails if any step fails. Each step's log, and a table of
# each step's start, time and sampled peak memory, stand in
# build/signoff-steps.
SIGNOFF_STEPS      := build/signoff-steps
SIGNOFF_TABLE      := flow/signoff_steps.tsv
SIGNOFF_RESERVE_GB ?= 2.5
SIGNOFF_CHECKS := check-route-slice check-route-top check-flow-slack check-floorplan \
                  flat-timing clock-report equiv-slice equiv-top xcheck scan-flush-slice scan-flush-top \
                  check-floorplan-fault check-flat-fault check-clock-fault check-equiv-fault \
                  check-xcheck-fault check-scan-fault check-cell-drop-fault check-b0-fault \
                  check-handoff-fault check-handoff-sdc-fault
SIGNOFF_DROP   := cell-drop-top slice-drop-top check-slice-drop-fault
SIGNOFF_B0     := b0-check-slice b0-equiv-rtl b0-equiv-a0 b0-check-top b0-equiv-top-rtl b0-equiv-top-a0 \
                  flat-timing-b0 clock-report-b0

.PHONY: own-checks drop-checks b0-checks

# $(1) name, $(2) targets run one after another, each to its end
define signoff_chain
$(1):
	@failed=""; \
	for step in $(2); do \
	  echo "==== $(1): $$$$step"; \
	  $$(MAKE) --no-print-directory $$$$step FLAT_TOP=routed || failed="$$$$failed $$$$step"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "$(1): failed:$$$$failed"; exit 1; fi
endef

$(eval $(call signoff_chain,own-checks,$(SIGNOFF_CHECKS)))
$(eval $(call signoff_chain,drop-checks,$(SIGNOFF_DROP)))
$(eval $(call signoff_chain,b0-checks,$(SIGNOFF_B0)))

signoff:
	@rm -rf $(SIGNOFF_STEPS); mkdir -p $(SIGNOFF_STEPS)
	@status=0; \
	python3 scripts/signoff_schedule.py --table $(SIGNOFF_TABLE) --out $(SIGNOFF_STEPS) \
	  --reserve-gb $(SIGNOFF_RESERVE_GB) --make "$(MAKE)" -- \
	  SIGNOFF_RECORD=$(SIGNOFF_RECORD) SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) || status=1; \
	for design in dof_slice dof_top dof_slice_b0 dof_top_b0; do \
	  verdict=$$(grep -so '^SIGNOFF [A-Z]*' $(SIGNOFF_OUT)/$$design.log | tail -n 1 || true); \
	  echo "$$design: $${verdict:-no verdict}"; \
	done; \
	if [ $$status -ne 0 ]; then \
	  echo "signoff: NOT SIGNED OFF: see the steps that failed or were not run above"; \
	  exit 1; \
	fi; \
	echo "signoff: every level SIGNOFF PASS and every own check passed"

# ============================================================================
# B0 timing ECO
# ============================================================================

include eco/eco.mk

# ----------------------------------------------------------------------------
# B0 at both levels
# ----------------------------------------------------------------------------

.PHONY: b0 signoff-b0 signoff-slice-b0 signoff-top-b0

.PHONY: b0-slice b0-top

# The slice's round with its GDS and views, and the top's round with its GDS
b0-slice: $(B0_ROUND)/round.gds $(B0_VIEW_LIBS)

b0-top: $(B0_TOP_ROUND)/round.gds

$(addprefix $(A0_TOP_SIGNOFF)/parasitics/,SS.spef TT.spef FF.spef) &: $(TOP)/6_final.gds $(TOP)/6_final.def
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/dof_top.toml -j 4 --only slack --out $(A0_TOP_SIGNOFF) > $(SIGNOFF_OUT)/a0-top-slack.log 2>&1 || true
	tail -n 3 $(SIGNOFF_OUT)/a0-top-slack.log
	test -s $(A0_TOP_SIGNOFF)/parasitics/SS.spef -a -s $(A0_TOP_SIGNOFF)/parasitics/FF.spef

# The slice's round, the B0 slice views and the top's round, each built from
# A0's routed databases, with the GDS, limit checks and equivalence of both
# rounds
b0: b0-slice b0-top
	$(MAKE) --no-print-directory b0-checks

# Whole runs of each level's B0 configuration
signoff-slice-b0:
	$(call signoff_level,dof_slice_b0)

signoff-top-b0:
	$(call signoff_level,dof_top_b0)

# Release runs of every level with the release bars, each compared with the
# figures that a recorded run wrote to runs/signoff.csv. The slices go first,
# side by side, since the tops' levels checks read their runs. The tops then
# run one after the other, because a whole run of the top needs about 20 GB.
.PHONY: release

release:
	@status=0; \
	$(MAKE) --no-print-directory -j2 signoff-slice signoff-slice-b0 SIGNOFF_RELEASE=--release || status=1; \
	$(MAKE) --no-print-directory signoff-top SIGNOFF_RELEASE=--release || status=1; \
	$(MAKE) --no-print-directory signoff-top-b0 SIGNOFF_RELEASE=--release || status=1; \
	exit $$status

signoff-b0:
	@status=0; \
	$(MAKE) --no-print-directory signoff-slice-b0 || status=1; \
	$(MAKE) --no-print-directory signoff-top-b0 || status=1; \
	exit $$status

# ============================================================================
# Hand-off views
# ============================================================================

include flow/handoff.mk
