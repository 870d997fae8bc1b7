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

.PHONY: synth-slice synth-top floorplan-slice place-slice layout-slice views-slice FORCE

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
# Sources
# ----------------------------------------------------------------------------

TOP_ONLY_RTL := rtl/dof_top.sv rtl/dof_ingress.sv rtl/dof_egress.sv rtl/dof_reset.sv \
                rtl/dof_sync.sv rtl/dof_skid.sv rtl/dof_relay.sv rtl/dof_fifo.sv
ALL_RTL      := rtl/dof_pkg.sv $(filter-out rtl/dof_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_RTL    ?= $(filter-out $(TOP_ONLY_RTL),$(ALL_RTL))
TOP_RTL      ?= $(ALL_RTL)

SLICE        := build/dof_slice
TOP          := build/dof_top
SLICE_FLOW   := flow/slice/settings.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl)
SLICE_SDC    := constraints/dof_slice_func.sdc
PERIOD       ?=

# ----------------------------------------------------------------------------
# Input records
# ----------------------------------------------------------------------------

# A stage's record holds the sha256 of its inputs and settings and is
# rewritten only when they change, so a stage reruns on new content alone.
define record_inputs
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo "settings: $(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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
	$$(call record_inputs,PERIOD=$$(PERIOD) $$(LIB_FILES_SS) $$(DONT_USE))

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

floorplan-slice: $(SLICE)/2_floorplan.odb

place-slice: $(SLICE)/3_place.odb

layout-slice: place-slice

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

# Early abstract and timing views of the placed slice for the top, one
# session for each corner.
SLICE_VIEWS := $(SLICE)/views/dof_slice.lef $(addprefix $(SLICE)/views/dof_slice_,ss.lib tt.lib ff.lib)

views-slice: $(SLICE_VIEWS)

$(SLICE)/views.sha: $(SLICE)/3_place.odb flow/slice/views.tcl $(SLICE_FLOW) $(SLICE_SDC) FORCE
	$(call record_inputs,PERIOD=$(PERIOD) $(LIB_FILES_SS) $(LIB_FILES_TT) $(LIB_FILES_FF))

$(SLICE)/views/dof_slice_ss.lib $(SLICE)/views/dof_slice.lef &: $(SLICE)/views.sha
	CORNER=SS PERIOD=$(PERIOD) $(PNR_RUN) flow/slice/views.tcl 2>&1 | tee $(SLICE)/logs/views_ss.log

$(SLICE)/views/dof_slice_tt.lib: $(SLICE)/views.sha
	CORNER=TT PERIOD=$(PERIOD) $(PNR_RUN) flow/slice/views.tcl 2>&1 | tee $(SLICE)/logs/views_tt.log

$(SLICE)/views/dof_slice_ff.lib: $(SLICE)/views.sha
	CORNER=FF PERIOD=$(PERIOD) $(PNR_RUN) flow/slice/views.tcl 2>&1 | tee $(SLICE)/logs/views_ff.log

FORCE:

-include flow/top/top.mk

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-fault check-flow-slack early ci

OPENROAD_PYTHON := openroad -python -no_splash -exit

check-floorplan: $(SLICE)/2_floorplan.odb $(SLICE)/3_place.odb $(TOP)/3_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py -- dof_slice $(SLICE)/2_floorplan.def --stage floorplan
	$(OPENROAD_PYTHON) scripts/check_floorplan.py -- dof_slice $(SLICE)/3_place.def --stage place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py -- dof_top $(TOP)/3_place.def --stage place \
	  --lef $(SLICE)/views/dof_slice.lef

# A north-row macro turned to S must fail the check.
check-floorplan-fault: $(SLICE)/2_floorplan.odb
	mkdir -p build/faults
	sed -E '0,/fakeram_256x128 \+ FIXED \( ([0-9]+) ([0-9]+) \) FN ;/s//fakeram_256x128 + FIXED ( \1 \2 ) S ;/' \
	  $(SLICE)/2_floorplan.def > build/faults/turned_macro.def
	! cmp -s $(SLICE)/2_floorplan.def build/faults/turned_macro.def
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py -- dof_slice build/faults/turned_macro.def \
	     --stage floorplan > build/faults/turned_macro.log 2>&1; then \
	  echo "check-floorplan passed a turned macro"; exit 1; \
	fi
	grep -q "^FAIL  macro rows and orientation" build/faults/turned_macro.log

check-flow-slack: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	python3 scripts/check_flow_slack.py dof_slice $(SLICE)/reports/3_place.rpt
	python3 scripts/check_flow_slack.py dof_top $(TOP)/reports/3_place.rpt

# Constraints, exceptions and taps of each placed level, in every mode and corner
early: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	signoff run signoff/dof_slice.toml --early $(SLICE)/3_place.def --out build/signoff/ci-dof_slice-early
	signoff run signoff/dof_top.toml --early $(TOP)/3_place.def --out build/signoff/ci-dof_top-early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The slice views must exist before the top's make file is read, so the top
# runs in a make of its own.
ci:
	signoff lock
	signoff run signoff/dof_top.toml --only lock,design,bench,mutants --out build/signoff/ci-dof_top-function
	signoff run signoff/dof_slice.toml --only lock,design,bench --out build/signoff/ci-dof_slice-function
	$(MAKE) layout-slice views-slice
	$(MAKE) layout-top
	$(MAKE) early
	$(MAKE) check-floorplan check-floorplan-fault check-flow-slack

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: pictures

pictures: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	mkdir -p build/pictures
	$(OPENROAD_PYTHON) scripts/layout_boxes.py -- $(SLICE)/3_place.def build/pictures/dof_slice_place.csv
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/dof_slice_place.csv doc/images/dof_slice_place.png
	$(OPENROAD_PYTHON) scripts/layout_boxes.py -- $(TOP)/3_place.def build/pictures/dof_top_place.csv \
	  --lef $(SLICE)/views/dof_slice.lef
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/dof_top_place.csv doc/images/dof_top_place.png
