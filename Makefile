# Mahseer-GPL build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

BUILD := build
SLICE := $(BUILD)/slice
TOP := $(BUILD)/mahseer

# Python packages of the drop maps and the chip drop
# scripts/requirements.txt pins them, and they go into an environment of
# the build's own, made from the machine's Python 3. Its stamp is a copy of
# that list, so the environment is made again only when the list's
# content changes. pip needs a package index on the first run.
PYTHON_ENV := $(BUILD)/python
PLOT_PYTHON := $(PYTHON_ENV)/bin/python3
PYTHON_ENV_STAMP := $(PYTHON_ENV)/requirements.txt

# Kit views
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(KIT_DIR)/lib/NLDM
VT_FLAVOURS := R L SL
CELL_LIBS := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
# Cell libraries of another corner (TT or FF), with the macros' only view
corner_libs = $(subst _SS_,_$(1)_,$(CELL_LIBS)) $(MACRO_LIBS)

MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(MACROS:%=$(KIT_DIR)/lef/%.lef)
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Flops map to DFFHQN, whose scan twin is SDFH, and the smallest cells
# and the delay cells stay out as in the kit's own flow.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# Views of hardened blocks, set for the top
EXTRA_LEFS ?=
EXTRA_LIBS ?=

export KIT_DIR TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE THREADS EXTRA_LEFS EXTRA_LIBS
export FLOW_DIR := flow
export LIB_FILES := $(CELL_LIBS) $(MACRO_LIBS)

# Open tools for the checks, pictures and GDS
CHECK_RUN = openroad -no_splash -exit
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
GDS_RUN = $(or $(PYTHON_EXE),python3) flow/merge_gds.py

# RTL
# The slice's files are those that sign-off reads for it.
RTL_FILES := rtl/mahseer_pkg.sv $(filter-out rtl/mahseer_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/slice.json"))["files"]))' 2>/dev/null)
SLICE_SDC ?= constraints/slice/func.sdc
TOP_SDC ?= constraints/mahseer/func.sdc
SLICE_SDC_INPUTS := $(wildcard constraints/slice/*.sdc)
TOP_SDC_INPUTS := $(wildcard constraints/mahseer/*.sdc)

# Slice size parameter, empty for the RTL's own value
L1_FANOUT ?=
SLICE_PARAMETERS := $(if $(L1_FANOUT),L1_FANOUT=$(L1_FANOUT))


.PHONY: function-check function-slice function-mahseer mahseer-early unit-engine
.PHONY: all check signoff signoff-levels python-env check-signoff-python check-signoff-python-bad model check-scripts check-flow slice slice-ci slice-synth slice-floorplan slice-pdn slice-place \
  slice-check slice-check-placed slice-equivalence slice-early slice-size slice-abstract slice-picture \
  slice-cts slice-route-global slice-route-detail slice-final slice-gds slice-handoff \
  slice-routed-picture slice-power-libs slice-route slice-signoff \
  mahseer mahseer-synth mahseer-place mahseer-check mahseer-bumps mahseer-picture check-supplies \
  mahseer-cts mahseer-route-global mahseer-route-detail mahseer-final mahseer-gds mahseer-handoff \
  mahseer-routed-picture mahseer-route mahseer-signoff \
  clean-slice clean-mahseer FORCE

all: slice

# What CI runs
check: function-check unit-engine fourstate fourstate-loss fourstate-glitch fourstate-supply-first late-close-proof \
  late-close-proof-bad check-router-upf check-signoff-python check-signoff-python-bad slice-ci check-frozen-slice-bad \
  mahseer-early

# Flags of both whole runs, such as --release or --record
SIGNOFF_FLAGS ?=

# Every level from the RTL to GDS, its whole sign-off run and the
# project's own checks of the routed design. Run it with -k, so that each
# check reports even when an earlier one fails. A missing Python package
# stops it before the layouts.
signoff: check-signoff-python
	$(MAKE) signoff-levels

# The Python environment, and the packages that make signoff checks for,
# in that environment and, as the bad input, in one made without them
python-env: $(PYTHON_ENV_STAMP)

$(PYTHON_ENV_STAMP): scripts/requirements.txt
	@if cmp -s $< $@; then touch $@; else \
	  rm -rf $(PYTHON_ENV) && python3 -m venv $(PYTHON_ENV) && \
	  $(PLOT_PYTHON) -m pip install --quiet --no-cache-dir --disable-pip-version-check --only-binary :all: -r $< && \
	  cp $< $@ || { echo "python-env: could not install $< into $(PYTHON_ENV)"; exit 1; }; fi

check-signoff-python: $(PYTHON_ENV_STAMP)
	SIGNOFF_PYTHON=$(PLOT_PYTHON) tools/require.sh signoff

check-signoff-python-bad:
	@rm -rf $(CHECK_CASES)/bare_python && mkdir -p $(CHECK_CASES)
	python3 -m venv --without-pip $(CHECK_CASES)/bare_python
	@echo "$@: an environment without the packages, which must fail"
	@if SIGNOFF_PYTHON=$(CHECK_CASES)/bare_python/bin/python3 tools/require.sh signoff > $(CHECK_CASES)/bare_python.log 2>&1; then \
	  echo "$@: the check passed an environment without numpy and matplotlib"; exit 1; fi
	@grep "cannot import numpy" $(CHECK_CASES)/bare_python.log
	@grep "cannot import matplotlib" $(CHECK_CASES)/bare_python.log
	@echo "$@: 1 passed, 0 failed"

signoff-levels: slice-signoff mahseer-signoff mahseer-check slice-scan-shift mahseer-scan-shift \
  check-scan-shift-bad flat-timing check-flat-timing-bad check-routed check-routed-bad check-frozen-bad \
  hold-buffers check-hold-buffers-bad fourstate fourstate-reset-netlist fourstate-power-off-netlist \
  fourstate-reset-final fourstate-power-off-final fourstate-loss fourstate-loss-netlist fourstate-loss-final \
  fourstate-glitch fourstate-glitch-netlist fourstate-glitch-final fourstate-supply-first late-close-proof \
  late-close-proof-bad check-assertion-path-bad eco-mutants eco-mutants-bad

# Sign-off's function checks at both levels, each in a folder of its own
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function-check: function-slice function-mahseer

function-slice:
	signoff run signoff/slice.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/slice.function

function-mahseer:
	signoff run signoff/mahseer.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/mahseer.function

# Unit bench of the update engine, with a model of slice 0's tables
ENGINE_UNIT := $(BUILD)/unit/engine
unit-engine:
	@mkdir -p $(ENGINE_UNIT)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(ENGINE_UNIT) -o engine_tb --top-module engine_tb \
	  rtl/mahseer_pkg.sv rtl/mahseer_hash.sv rtl/mahseer_engine_path.sv rtl/mahseer_engine.sv \
	  tests/unit/engine_tb.sv > $(ENGINE_UNIT)/build.log
	$(ENGINE_UNIT)/engine_tb

# Early sign-off of the top on its synthesized netlist
mahseer-early: $(TOP)/1_synth.v
	signoff run signoff/mahseer.toml --early $(TOP)/1_synth.v

model:
	$(MAKE) -C model

# Content stamps
# A stage runs again only when the content of its inputs changes, so each
# has a sum file that is rewritten only when the sums differ.
define stamp
@mkdir -p $(@D)/logs $(@D)/reports
@sha256sum $(filter-out FORCE,$^) > $@.new
@echo "settings: $(1)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One layout stage: level, stage script, database name
define layout
RESULTS=$(BUILD)/$(1) REPORTS=$(BUILD)/$(1)/reports LOGS=$(BUILD)/$(1)/logs \
  $(LAYOUT_RUN) flow/$(1)/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log
endef

# --- slice ---

slice: $(SLICE)/3_3_place_detail.odb slice-picture slice-check-placed
slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_1_floorplan.odb
slice-pdn: $(SLICE)/2_2_pdn.odb
slice-place: $(SLICE)/3_3_place_detail.odb

# The part that CI runs: synthesis, the flow through global placement and
# scan stitching, the layout checks, the equivalence check, the early
# sign-off, and the own checks on their bad inputs.
slice-ci: slice-equivalence slice-check check-scripts check-flow slice-early

SLICE_ENV := DESIGN_TOP=mahseer_slice SDC_FILE=$(SLICE_SDC) NETLIST=$(SLICE)/1_synth.v

$(SLICE)/1_synth.sum: $(SLICE_RTL) $(SLICE_SDC_INPUTS) tools/synth.tcl FORCE
	@test -n "$(SLICE_RTL)" || { echo "no slice RTL list in designs/slice.json"; exit 1; }
	$(call stamp,$(SLICE_SDC) $(SLICE_PARAMETERS) $(DONT_USE))

$(SLICE)/1_synth.v: $(SLICE)/1_synth.sum
	$(call synthesize,$(SLICE),mahseer_slice,$(SLICE_SDC),$(SLICE_PARAMETERS),,$(SLICE_RTL))
	tclsh scripts/slvt_share.tcl $@ 25

define synthesize
DESIGN_TOP=$(2) NETLIST=$(1)/1_synth.v STAGES_DIR=$(1)/1_synth_stages \
  REFERENCE=$(1)/1_synth_ref.v REPORTS=$(1)/reports \
  RTL_FILES="$(6)" RTL_INCLUDES="rtl" PARAMETERS="$(4)" BLACKBOXES="$(5)" \
  SDC_FILE=$(3) SDC_DIRS="/opt/signoff constraints" \
  $(SYNTH_RUN) 2>&1 | tee $(1)/logs/1_synth.log
endef

$(SLICE)/2_1_floorplan.sum: $(SLICE)/1_synth.v $(SLICE_SDC_INPUTS) flow/common.tcl \
    flow/slice/settings.tcl flow/slice/floorplan.tcl FORCE
	$(call stamp,$(SLICE_SDC))
$(SLICE)/2_1_floorplan.odb: $(SLICE)/2_1_floorplan.sum
	$(SLICE_ENV) $(call layout,slice,floorplan,2_1_floorplan)

$(SLICE)/2_2_pdn.sum: $(SLICE)/2_1_floorplan.odb flow/common.tcl flow/slice/settings.tcl \
    flow/slice/pdn.tcl FORCE
	$(call stamp,$(SLICE_SDC))
$(SLICE)/2_2_pdn.odb: $(SLICE)/2_2_pdn.sum
	$(SLICE_ENV) $(call layout,slice,pdn,2_2_pdn)

$(SLICE)/2_3_scan_swap.sum: $(SLICE)/2_2_pdn.odb flow/common.tcl flow/slice/settings.tcl \
    flow/slice/scan_swap.tcl FORCE
	$(call stamp,$(SLICE_SDC))
$(SLICE)/2_3_scan_swap.odb: $(SLICE)/2_3_scan_swap.sum
	$(SLICE_ENV) $(call layout,slice,scan_swap,2_3_scan_swap)

$(SLICE)/3_1_place_global.sum: $(SLICE)/2_3_scan_swap.odb $(SLICE_SDC_INPUTS) flow/common.tcl \
    flow/slice/settings.tcl flow/slice/place_global.tcl FORCE
	$(call stamp,$(SLICE_SDC))
$(SLICE)/3_1_place_global.odb: $(SLICE)/3_1_place_global.sum
	$(SLICE_ENV) $(call layout,slice,place_global,3_1_place_global)

$(SLICE)/3_2_scan_stitch.sum: $(SLICE)/3_1_place_global.odb $(SLICE_SDC_INPUTS) flow/common.tcl \
    flow/slice/settings.tcl flow/slice/scan_stitch.tcl FORCE
	$(call stamp,$(SLICE_SDC))
$(SLICE)/3_2_scan_stitch.odb: $(SLICE)/3_2_scan_stitch.sum
	$(SLICE_ENV) $(call layout,slice,scan_stitch,3_2_scan_stitch)

$(SLICE)/3_3_place_detail.sum: $(SLICE)/3_2_scan_stitch.odb $(SLICE_SDC_INPUTS) flow/common.tcl \
    flow/slice/settings.tcl flow/slice/place_detail.tcl FORCE
	$(call stamp,$(SLICE_SDC))
$(SLICE)/3_3_place_detail.odb: $(SLICE)/3_3_place_detail.sum
	$(SLICE_ENV) $(call layout,slice,place_detail,3_3_place_detail)
	tclsh scripts/slvt_share.tcl $(SLICE)/3_3_place_detail.v 25

# Floorplan and scan targets, after stitching and after legalization
slice-check: $(SLICE)/3_2_scan_stitch.odb
	SETTINGS=flow/slice/settings.tcl DEF_FILE=$(SLICE)/3_2_scan_stitch.def LEGAL=0 \
	  $(CHECK_RUN) scripts/check_layout.tcl 2>&1 | tee $(SLICE)/logs/check_layout_3_2.log

slice-check-placed: $(SLICE)/3_3_place_detail.odb
	SETTINGS=flow/slice/settings.tcl DEF_FILE=$(SLICE)/3_3_place_detail.def LEGAL=1 \
	  $(CHECK_RUN) scripts/check_layout.tcl 2>&1 | tee $(SLICE)/logs/check_layout_3_3.log

slice-equivalence: $(SLICE)/3_2_scan_stitch.odb
	DESIGN_TOP=mahseer_slice CANDIDATE=$(SLICE)/3_2_scan_stitch.v \
	  EQ_DIR=$(SLICE)/equivalence STAGES_DIR=$(SLICE)/1_synth_stages \
	  RTL_FILES="$(SLICE_RTL)" RTL_INCLUDES="rtl" PARAMETERS="$(SLICE_PARAMETERS)" \
	  SCAN_OUTPUTS="scan_out" SCAN_ENABLE="scan_en" CLOCKS="clk" BUDGET_SECONDS=600 \
	  $(EQUIVALENCE_RUN) 2>&1 | tee $(SLICE)/logs/equivalence.log

slice-early: $(SLICE)/3_2_scan_stitch.odb
	signoff run signoff/slice.toml --early $(SLICE)/3_2_scan_stitch.def

# Cell count at another level-one fan-out, in a folder of its own
SIZE_DIR = $(BUILD)/slice_l1_$(L1_FANOUT)
slice-size:
	@test -n "$(L1_FANOUT)" || { echo "give L1_FANOUT"; exit 1; }
	@mkdir -p $(SIZE_DIR)/logs $(SIZE_DIR)/reports
	$(call synthesize,$(SIZE_DIR),mahseer_slice,$(SLICE_SDC),L1_FANOUT=$(L1_FANOUT),,$(SLICE_RTL))
	tclsh scripts/slvt_share.tcl $(SIZE_DIR)/1_synth.v 25

# Views of the placed slice for the top
# The views come from constraints without port drivers.
slice-abstract: $(SLICE)/mahseer_slice.lef
$(SLICE)/4_abstract.sum: $(SLICE)/3_3_place_detail.odb $(SLICE_SDC_INPUTS) flow/common.tcl \
    flow/slice/abstract.tcl FORCE
	$(call stamp)
$(SLICE)/mahseer_slice.lef $(SLICE)/mahseer_slice_ss.lib $(SLICE)/mahseer_slice_tt.lib \
    $(SLICE)/mahseer_slice_ff.lib &: $(SLICE)/4_abstract.sum
	DESIGN_TOP=mahseer_slice SDC_FILE=constraints/slice/views.sdc VIEW_CORNER=ss \
	  $(call layout,slice,abstract,4_abstract_ss)
	DESIGN_TOP=mahseer_slice SDC_FILE=constraints/slice/views.sdc VIEW_CORNER=tt \
	  LIB_FILES="$(call corner_libs,TT)" $(call layout,slice,abstract,4_abstract_tt)
	DESIGN_TOP=mahseer_slice SDC_FILE=constraints/slice/views.sdc VIEW_CORNER=ff \
	  LIB_FILES="$(call corner_libs,FF)" $(call layout,slice,abstract,4_abstract_ff)

# Clock tree and routing
# These stages repair at the slow and the fast corner together.
SLICE_ROUTE_ENV := $(SLICE_ENV) FAST_LIB_FILES="$(call corner_libs,FF)"

slice-cts: $(SLICE)/4_1_cts.odb

$(SLICE)/4_1_cts.sum: $(SLICE)/3_3_place_detail.odb $(SLICE_SDC_INPUTS) flow/common.tcl \
    flow/slice/settings.tcl flow/slice/cts.tcl $(LAYOUT_HOOKS) FORCE
	$(call stamp,$(SLICE_SDC))
$(SLICE)/4_1_cts.odb: $(SLICE)/4_1_cts.sum
	$(SLICE_ROUTE_ENV) $(call layout,slice,cts,4_1_cts)

slice-route-global: $(SLICE)/5_1_route_global.odb

$(SLICE)/5_1_route_global.sum: $(SLICE)/4_1_cts.odb $(SLICE_SDC_INPUTS) flow/common.tcl \
    flow/slice/settings.tcl flow/slice/route_global.tcl FORCE
	$(call stamp,$(SLICE_SDC))
$(SLICE)/5_1_route_global.odb: $(SLICE)/5_1_route_global.sum
	$(SLICE_ROUTE_ENV) $(call layout,slice,route_global,5_1_route_global)

slice-route-detail: $(SLICE)/5_2_route_detail.odb

$(SLICE)/5_2_route_detail.sum: $(SLICE)/5_1_route_global.odb $(SLICE_SDC_INPUTS) flow/common.tcl \
    flow/slice/settings.tcl flow/slice/route_detail.tcl FORCE
	$(call stamp,$(SLICE_SDC))
$(SLICE)/5_2_route_detail.odb: $(SLICE)/5_2_route_detail.sum
	$(SLICE_ROUTE_ENV) $(call layout,slice,route_detail,5_2_route_detail)

# The final database, DEF, netlist, SDC and SPEF
slice-final: $(SLICE)/6_final.odb

$(SLICE)/6_final.sum: $(SLICE)/5_2_route_detail.odb $(SLICE_SDC_INPUTS) flow/common.tcl \
    flow/slice/settings.tcl flow/slice/final.tcl FORCE
	$(call stamp,$(SLICE_SDC))
$(SLICE)/6_final.odb: $(SLICE)/6_final.sum
	$(SLICE_ROUTE_ENV) $(call layout,slice,final,6_final)

# GDS of the routed slice, with the kit's cell layouts; the fakerams have
# none and stay empty cells.
slice-gds: $(SLICE)/6_final.gds
$(SLICE)/6_final.gds: $(SLICE)/6_final.odb flow/merge_gds.py
	$(GDS_RUN) --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeram.*' $(SLICE)/6_final.def $@ \
	  2>&1 | tee $(SLICE)/logs/6_final_gds.log

# Views of the routed slice for hand-off: GDS, LEF, Liberty and SPEF at
# SS, TT and FF, netlist and SDC
HANDOFF := $(SLICE)/handoff
slice-handoff: $(HANDOFF)/mahseer_slice.gds $(HANDOFF)/mahseer_slice.v $(HANDOFF)/mahseer_slice.sdc \
  $(HANDOFF)/mahseer_slice.lef

$(SLICE)/7_views.sum: $(SLICE)/6_final.odb $(SLICE_SDC_INPUTS) flow/common.tcl flow/slice/views.tcl FORCE
	$(call stamp)
$(HANDOFF)/mahseer_slice.lef $(foreach corner,ss tt ff,$(HANDOFF)/mahseer_slice_$(corner).lib \
    $(HANDOFF)/mahseer_slice_$(corner).spef) &: $(SLICE)/7_views.sum
	DESIGN_TOP=mahseer_slice SDC_FILE=constraints/slice/views.sdc VIEW_CORNER=ss VIEWS=$(HANDOFF) \
	  $(call layout,slice,views,7_views_ss)
	DESIGN_TOP=mahseer_slice SDC_FILE=constraints/slice/views.sdc VIEW_CORNER=tt VIEWS=$(HANDOFF) \
	  LIB_FILES="$(call corner_libs,TT)" $(call layout,slice,views,7_views_tt)
	DESIGN_TOP=mahseer_slice SDC_FILE=constraints/slice/views.sdc VIEW_CORNER=ff VIEWS=$(HANDOFF) \
	  LIB_FILES="$(call corner_libs,FF)" $(call layout,slice,views,7_views_ff)

$(HANDOFF)/mahseer_slice.gds: $(SLICE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/mahseer_slice.v: $(SLICE)/6_final.odb
	@mkdir -p $(@D)
	cp $(SLICE)/6_final.v $@
$(HANDOFF)/mahseer_slice.sdc: $(SLICE)/6_final.odb
	@mkdir -p $(@D)
	cp $(SLICE)/6_final.sdc $@

slice-routed-picture: $(SLICE)/slice_routed.png
$(SLICE)/slice_routed.png: $(SLICE)/6_final.odb flow/picture.tcl
	DEF_FILE=$(SLICE)/6_final.def IMAGE=$@ $(PICTURE_RUN) flow/picture.tcl \
	  2>&1 | tee $(SLICE)/logs/picture_routed.log

# Fakeram Liberty without internal power, for the power and drop checks
MACRO_POWER_LIBS := $(MACROS:%=$(SLICE)/power_libs/%.lib)
slice-power-libs: $(MACRO_POWER_LIBS)
$(MACRO_POWER_LIBS) &: scripts/macro_power_libs.py $(MACRO_LIBS)
	python3 scripts/macro_power_libs.py $(SLICE)/power_libs $(MACRO_LIBS)

# The whole sign-off of the routed slice, one run at a time on this machine
slice-route: $(SLICE)/6_final.gds slice-routed-picture slice-handoff
slice-signoff: slice-route slice-power-libs
	signoff run signoff/slice.toml -D macro_power_libs=$(SLICE)/power_libs $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/slice.full

# --- top ---

# The top is synthesized and laid out on the routed slice's hand-off views.
SLICE_LEF := $(HANDOFF)/mahseer_slice.lef
SLICE_VIEWS := $(SLICE_LEF) $(HANDOFF)/mahseer_slice_ss.lib
TOP_ENV := DESIGN_TOP=mahseer SDC_FILE=$(TOP_SDC) NETLIST=$(TOP)/1_synth.v \
  EXTRA_LEFS=$(SLICE_LEF) EXTRA_LIBS=$(HANDOFF)/mahseer_slice_ss.lib

mahseer: $(TOP)/3_3_place_detail.odb mahseer-picture mahseer-check mahseer-bumps check-supplies
mahseer-synth: $(TOP)/1_synth.v
mahseer-place: $(TOP)/3_3_place_detail.odb

$(TOP)/1_synth.sum: $(RTL_FILES) $(TOP_SDC_INPUTS) $(SLICE_VIEWS) tools/synth.tcl FORCE
	$(call stamp,$(TOP_SDC) $(DONT_USE))
$(TOP)/1_synth.v: $(TOP)/1_synth.sum
	$(TOP_ENV) $(call synthesize,$(TOP),mahseer,$(TOP_SDC),,,$(RTL_FILES))
	tclsh scripts/slvt_share.tcl $@ 25

$(TOP)/2_1_floorplan.sum: $(TOP)/1_synth.v $(SLICE_VIEWS) $(TOP_SDC_INPUTS) flow/common.tcl \
    flow/mahseer/settings.tcl flow/mahseer/floorplan.tcl constraints/mahseer_router.upf FORCE
	$(call stamp,$(TOP_SDC))
$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.sum
	$(TOP_ENV) $(call layout,mahseer,floorplan,2_1_floorplan)

$(TOP)/2_2_pdn.sum: $(TOP)/2_1_floorplan.odb flow/common.tcl flow/mahseer/settings.tcl \
    flow/mahseer/pdn.tcl FORCE
	$(call stamp,$(TOP_SDC))
$(TOP)/2_2_pdn.odb: $(TOP)/2_2_pdn.sum
	$(TOP_ENV) $(call layout,mahseer,pdn,2_2_pdn)

$(TOP)/2_3_scan_swap.sum: $(TOP)/2_2_pdn.odb flow/common.tcl flow/mahseer/settings.tcl \
    flow/mahseer/scan_swap.tcl FORCE
	$(call stamp,$(TOP_SDC))
$(TOP)/2_3_scan_swap.odb: $(TOP)/2_3_scan_swap.sum
	$(TOP_ENV) $(call layout,mahseer,scan_swap,2_3_scan_swap)

$(TOP)/3_1_place_global.sum: $(TOP)/2_3_scan_swap.odb $(TOP_SDC_INPUTS) flow/common.tcl \
    flow/mahseer/settings.tcl flow/mahseer/place_global.tcl FORCE
	$(call stamp,$(TOP_SDC))
$(TOP)/3_1_place_global.odb: $(TOP)/3_1_place_global.sum
	$(TOP_ENV) $(call layout,mahseer,place_global,3_1_place_global)

$(TOP)/3_2_scan_stitch.sum: $(TOP)/3_1_place_global.odb $(TOP_SDC_INPUTS) flow/common.tcl \
    flow/mahseer/settings.tcl flow/mahseer/scan_stitch.tcl FORCE
	$(call stamp,$(TOP_SDC))
$(TOP)/3_2_scan_stitch.odb: $(TOP)/3_2_scan_stitch.sum
	$(TOP_ENV) $(call layout,mahseer,scan_stitch,3_2_scan_stitch)

$(TOP)/3_3_place_detail.sum: $(TOP)/3_2_scan_stitch.odb $(TOP_SDC_INPUTS) flow/common.tcl \
    flow/mahseer/settings.tcl flow/mahseer/place_detail.tcl flow/mahseer/scan_close.tcl $(LAYOUT_HOOKS) FORCE
	$(call stamp,$(TOP_SDC))
$(TOP)/3_3_place_detail.odb: $(TOP)/3_3_place_detail.sum
	$(TOP_ENV) $(call layout,mahseer,place_detail,3_3_place_detail)
	tclsh scripts/slvt_share.tcl $(TOP)/3_3_place_detail.v 25

# Clock trees and routing of the top
# These stages repair at the slow and the fast corner together, with the
# slices' SS and FF views. The tree balances clk to the slices' registers,
# whose mean insertion the view stage of the slice reports.
TOP_ROUTE_ENV := $(TOP_ENV) FAST_LIB_FILES="$(call corner_libs,FF) $(HANDOFF)/mahseer_slice_ff.lib"
slice_insertion = $(shell sed -n 's/^flow: $(1) view: clk mean arrival at the registers \([0-9.]*\) ps$$/\1/p' \
  $(SLICE)/logs/7_views_$(1).log)

mahseer-cts: $(TOP)/4_1_cts.odb

$(TOP)/4_1_cts.sum: $(TOP)/3_3_place_detail.odb $(SLICE_VIEWS) $(HANDOFF)/mahseer_slice_ff.lib \
    $(TOP_SDC_INPUTS) flow/common.tcl flow/mahseer/settings.tcl flow/mahseer/cts.tcl flow/mahseer/scan_close.tcl $(LAYOUT_HOOKS) FORCE
	$(call stamp,$(TOP_SDC))
$(TOP)/4_1_cts.odb: $(TOP)/4_1_cts.sum
	@test -n "$(call slice_insertion,ss)" -a -n "$(call slice_insertion,ff)" || \
	  { echo "no insertion delay in $(SLICE)/logs/7_views_ss.log or 7_views_ff.log"; exit 1; }
	SLICE_INSERTION="$(call slice_insertion,ss) $(call slice_insertion,ff)" $(TOP_ROUTE_ENV) \
	  $(call layout,mahseer,cts,4_1_cts)

mahseer-route-global: $(TOP)/5_1_route_global.odb

$(TOP)/5_1_route_global.sum: $(TOP)/4_1_cts.odb $(TOP_SDC_INPUTS) flow/common.tcl \
    flow/mahseer/settings.tcl flow/mahseer/route_global.tcl flow/mahseer/scan_close.tcl $(LAYOUT_HOOKS) FORCE
	$(call stamp,$(TOP_SDC))
$(TOP)/5_1_route_global.odb: $(TOP)/5_1_route_global.sum
	$(TOP_ROUTE_ENV) $(call layout,mahseer,route_global,5_1_route_global)

mahseer-route-detail: $(TOP)/5_2_route_detail.odb

$(TOP)/5_2_route_detail.sum: $(TOP)/5_1_route_global.odb $(TOP_SDC_INPUTS) flow/common.tcl \
    flow/mahseer/settings.tcl flow/mahseer/route_detail.tcl FORCE
	$(call stamp,$(TOP_SDC))
$(TOP)/5_2_route_detail.odb: $(TOP)/5_2_route_detail.sum
	$(TOP_ROUTE_ENV) $(call layout,mahseer,route_detail,5_2_route_detail)

# The final database, DEF, netlist, SDC and SPEF
mahseer-final: $(TOP)/6_final.odb

$(TOP)/6_final.sum: $(TOP)/5_2_route_detail.odb $(TOP_SDC_INPUTS) flow/common.tcl \
    flow/mahseer/settings.tcl flow/mahseer/final.tcl FORCE
	$(call stamp,$(TOP_SDC))
$(TOP)/6_final.odb: $(TOP)/6_final.sum
	$(TOP_ROUTE_ENV) $(call layout,mahseer,final,6_final)

# GDS of the routed top, with the kit's cell layouts and the routed
# slice's own GDS in place of its abstract
mahseer-gds: $(TOP)/6_final.gds
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(HANDOFF)/mahseer_slice.gds flow/merge_gds.py
	$(GDS_RUN) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_LEF)) \
	  $(addprefix --gds ,$(CELL_GDS)) --block $(HANDOFF)/mahseer_slice.gds --allow-empty 'fakeram.*' \
	  $(TOP)/6_final.def $@ 2>&1 | tee $(TOP)/logs/6_final_gds.log

# Views of the routed top for hand-off: GDS, LEF, Liberty and SPEF at SS,
# TT and FF, netlist, SDC and the UPF
TOP_HANDOFF := $(TOP)/handoff
mahseer-handoff: $(TOP_HANDOFF)/mahseer.gds $(TOP_HANDOFF)/mahseer.v $(TOP_HANDOFF)/mahseer.sdc \
  $(TOP_HANDOFF)/mahseer.lef $(TOP_HANDOFF)/mahseer.upf

$(TOP)/7_views.sum: $(TOP)/6_final.odb $(TOP_SDC_INPUTS) flow/common.tcl flow/mahseer/views.tcl FORCE
	$(call stamp)
$(TOP_HANDOFF)/mahseer.lef $(foreach corner,ss tt ff,$(TOP_HANDOFF)/mahseer_$(corner).lib \
    $(TOP_HANDOFF)/mahseer_$(corner).spef) &: $(TOP)/7_views.sum
	$(TOP_ENV) VIEW_CORNER=ss VIEWS=$(TOP_HANDOFF) $(call layout,mahseer,views,7_views_ss)
	$(TOP_ENV) VIEW_CORNER=tt VIEWS=$(TOP_HANDOFF) LIB_FILES="$(call corner_libs,TT)" \
	  EXTRA_LIBS=$(HANDOFF)/mahseer_slice_tt.lib $(call layout,mahseer,views,7_views_tt)
	$(TOP_ENV) VIEW_CORNER=ff VIEWS=$(TOP_HANDOFF) LIB_FILES="$(call corner_libs,FF)" \
	  EXTRA_LIBS=$(HANDOFF)/mahseer_slice_ff.lib $(call layout,mahseer,views,7_views_ff)

$(TOP_HANDOFF)/mahseer.gds: $(TOP)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(TOP_HANDOFF)/mahseer.v: $(TOP)/6_final.odb
	@mkdir -p $(@D)
	cp $(TOP)/6_final.v $@
$(TOP_HANDOFF)/mahseer.sdc: $(TOP)/6_final.odb
	@mkdir -p $(@D)
	cp $(TOP)/6_final.sdc $@
$(TOP_HANDOFF)/mahseer.upf: constraints/mahseer.upf
	@mkdir -p $(@D)
	cp $< $@

mahseer-routed-picture: $(TOP)/mahseer_routed.png
$(TOP)/mahseer_routed.png: $(TOP)/6_final.odb flow/picture.tcl
	DEF_FILE=$(TOP)/6_final.def IMAGE=$@ IMAGE_WIDTH=4000 EXTRA_LEFS=$(SLICE_LEF) \
	  $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(TOP)/logs/picture_routed.log

# The whole sign-off of the routed top, one run at a time on this machine
mahseer-route: $(TOP)/6_final.gds mahseer-routed-picture mahseer-handoff
# The power sources in the configuration are a copy of the bump feed
# points, so the run stops when they differ from the layout's.
mahseer-signoff: mahseer-route $(TOP)/bump_sources.toml
	@diff <(grep '"M9"' $(TOP)/bump_sources.toml) <(grep '"M9"' signoff/mahseer.toml) > /dev/null || \
	  { echo "mahseer-signoff: power sources of signoff/mahseer.toml differ from $(TOP)/bump_sources.toml"; exit 1; }
	signoff run signoff/mahseer.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mahseer.full

# Floorplan, scan and supply targets of the placed top
mahseer-check: $(TOP)/3_3_place_detail.odb
	SETTINGS=flow/mahseer/settings.tcl DEF_FILE=$(TOP)/3_3_place_detail.def LEGAL=1 \
	  EXTRA_LEFS=$(SLICE_LEF) \
	  $(CHECK_RUN) scripts/check_layout.tcl 2>&1 | tee $(TOP)/logs/check_layout.log
	SETTINGS=flow/mahseer/settings.tcl DEF_FILE=$(TOP)/3_3_place_detail.def \
	  EXTRA_LEFS=$(SLICE_LEF) \
	  $(CHECK_RUN) scripts/check_supplies.tcl 2>&1 | tee $(TOP)/logs/check_supplies.log

# Bump feed points for the power analysis
mahseer-bumps: $(TOP)/bump_sources.toml
$(TOP)/bump_sources.toml: $(TOP)/3_3_place_detail.odb scripts/bump_sources.tcl
	DEF_FILE=$(TOP)/3_3_place_detail.def OUTPUT=$@ EXTRA_LEFS=$(SLICE_LEF) \
	  $(CHECK_RUN) scripts/bump_sources.tcl 2>&1 | tee $(TOP)/logs/bump_sources.log

# The supply check on its bad input, which needs the slice's outline
check-supplies: $(SLICE_LEF)
	@tclsh tests/cases/bad_layouts.tcl $(BUILD)/cases
	@echo "check-supplies: supplies of $(BUILD)/cases/supplies_bad.def, which must fail"
	@if SETTINGS=flow/mahseer/settings.tcl DEF_FILE=$(BUILD)/cases/supplies_bad.def \
	  EXTRA_LEFS=$(SLICE_LEF) $(CHECK_RUN) scripts/check_supplies.tcl; then \
	  echo "check-supplies: the supply check passed a switched slice on VDD"; exit 1; fi
	@echo "check-supplies: 1 passed, 0 failed"

# --- own checks ---

# Each of the project's own checks must fail on its bad input.
check-scripts:
	@echo "check-scripts: SLVT count of tests/cases/slvt_heavy.v, which must fail"
	@if tclsh scripts/slvt_share.tcl tests/cases/slvt_heavy.v 25; then \
	  echo "check-scripts: the SLVT count passed a netlist two thirds SLVT"; exit 1; fi
	@tclsh tests/cases/bad_layouts.tcl $(BUILD)/cases
	@echo "check-scripts: layout targets of $(BUILD)/cases/layout_bad.def, which must fail"
	@if SETTINGS=flow/slice/settings.tcl DEF_FILE=$(BUILD)/cases/layout_bad.def \
	  $(CHECK_RUN) scripts/check_layout.tcl; then \
	  echo "check-scripts: the layout check passed a turned macro"; exit 1; fi
	@echo "check-scripts: port removal on a netlist without the port, which must fail"
	@if tclsh scripts/drop_ports.tcl tests/cases/slvt_heavy.v /dev/null scan_out; then \
	  echo "check-scripts: port removal passed a missing port"; exit 1; fi
	@echo "check-scripts: 3 passed, 0 failed"

# The flow's own stops, on a placed slice's inputs
check-flow: $(SLICE)/2_1_floorplan.odb
	@mkdir -p $(BUILD)/flow_tests/logs $(BUILD)/flow_tests/reports
	@echo "check-flow: floorplan with a constraint that names a missing port, which must stop"
	@if $(SLICE_ENV) SDC_FILE=tests/cases/unmatched.sdc RESULTS=$(BUILD)/flow_tests \
	  REPORTS=$(BUILD)/flow_tests/reports $(LAYOUT_RUN) flow/slice/floorplan.tcl \
	  > $(BUILD)/flow_tests/logs/unmatched.log 2>&1; then \
	  echo "check-flow: the floorplan took the missing port"; exit 1; fi
	@grep "unmatched:" $(BUILD)/flow_tests/logs/unmatched.log
	@echo "check-flow: two macros on one place, which must stop"
	@if $(SLICE_ENV) RESULTS=$(SLICE) REPORTS=$(BUILD)/flow_tests/reports \
	  $(LAYOUT_RUN) tests/cases/macro_overlap.tcl > $(BUILD)/flow_tests/logs/overlap.log 2>&1; then \
	  echo "check-flow: the macro check took two macros on one place"; exit 1; fi
	@grep "overlap" $(BUILD)/flow_tests/logs/overlap.log
	@echo "check-flow: 2 passed, 0 failed"

# --- pictures ---

slice-picture: $(SLICE)/slice_placed.png
$(SLICE)/slice_placed.png: $(SLICE)/3_3_place_detail.odb flow/picture.tcl
	DEF_FILE=$(SLICE)/3_3_place_detail.def IMAGE=$@ $(PICTURE_RUN) flow/picture.tcl \
	  2>&1 | tee $(SLICE)/logs/picture.log

mahseer-picture: $(TOP)/mahseer_placed.png
$(TOP)/mahseer_placed.png: $(TOP)/3_3_place_detail.odb flow/picture.tcl
	DEF_FILE=$(TOP)/3_3_place_detail.def IMAGE=$@ IMAGE_WIDTH=2400 \
	  EXTRA_LEFS=$(SLICE_LEF) $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(TOP)/logs/picture.log

clean-slice:
	rm -rf $(SLICE)

clean-mahseer:
	rm -rf $(TOP)

FORCE:

# Further checks, one file each
include $(sort $(wildcard mk/*.mk))
