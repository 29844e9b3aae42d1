# Clamp, SLVT, utilization, drop map and chip drop checks

.PHONY: mahseer-clamp-check check-clamp-bad slice-slvt mahseer-slvt check-slvt-bad \
  slice-utilization check-utilization-bad check-columns-bad slice-ir-maps mahseer-ir-maps check-ir-maps-bad \
  check-routed check-routed-bad

# These read the routed views and the whole sign-off runs as they stand, so
# that a check never starts a layout or sign-off run. Make them first with
# slice-route, mahseer-route, slice-signoff and mahseer-signoff.
CHECK_CASES ?= $(BUILD)/cases
SLICE_SIGNOFF ?= $(BUILD)/signoff/slice.full
TOP_SIGNOFF ?= $(BUILD)/signoff/mahseer.full
supply_nets = $(shell sed -n 's/^set supply_nets {\(.*\)}$$/\1/p' flow/$(1)/settings.tcl)
comma := ,

# Make a bad copy of a good file and run a check on it, which must fail
# with the given message: kind, good input, bad copy, check command,
# message, what a pass would have let through
define bad_case
@mkdir -p $(CHECK_CASES)
tclsh tests/cases/bad_from_good.tcl $(1) $(2) $(3)
@echo "$@: $(1) copy $(3), which must fail"
@if $(4) > $(3).log 2>&1; then echo "$@: the check passed $(6)"; exit 1; fi
@grep "$(5)" $(3).log
endef

check-routed: mahseer-clamp-check slice-slvt mahseer-slvt slice-utilization slice-ir-maps mahseer-ir-maps chip-drop
check-routed-bad: check-clamp-bad check-slvt-bad check-utilization-bad check-ir-maps-bad check-columns-bad \
  check-chip-drop-bad

# Clamps of the switched slices
CLAMP_CHECK = UPF=constraints/mahseer.upf SLICE_LEF=$(SLICE_LEF) $(CHECK_RUN) scripts/check_clamps.tcl

mahseer-clamp-check:
	NETLIST=$(TOP)/6_final.v $(CLAMP_CHECK)

check-clamp-bad:
	$(call bad_case,clamp_bypass,$(TOP)/6_final.v,$(CHECK_CASES)/clamp_bypass.v, \
	  NETLIST=$(CHECK_CASES)/clamp_bypass.v $(CLAMP_CHECK),u_slice5/.* reaches .*u_clamp5.*(BUFx2_ASAP7_75t_R) ahead of its clamp, \
	  a bypassed clamp)
	$(call bad_case,clamp_buffer,$(TOP)/6_final.v,$(CHECK_CASES)/clamp_buffer.v, \
	  NETLIST=$(CHECK_CASES)/clamp_buffer.v $(CLAMP_CHECK),u_slice5/.* reaches clamp_buffer/A .* ahead of its clamp, \
	  a buffer ahead of a clamp)
	$(call bad_case,clamp_enable,$(TOP)/6_final.v,$(CHECK_CASES)/clamp_enable.v, \
	  NETLIST=$(CHECK_CASES)/clamp_enable.v $(CLAMP_CHECK),enable of clamp .* comes from u_slice5/, \
	  an enable from slice 5)
	@echo "$@: 3 passed, 0 failed"

# SLVT share of the routed levels, the top also with its eight slices
slice-slvt:
	tclsh scripts/slvt_share.tcl $(SLICE)/6_final.v 25

mahseer-slvt:
	tclsh scripts/slvt_share.tcl $(TOP)/6_final.v 25 mahseer_slice $(SLICE)/6_final.v

check-slvt-bad:
	$(call bad_case,slvt,$(SLICE)/6_final.v,$(CHECK_CASES)/slice_slvt.v, \
	  tclsh scripts/slvt_share.tcl $(TOP)/6_final.v 25 mahseer_slice $(CHECK_CASES)/slice_slvt.v, \
	  FAIL$(comma) SLVT .* of the chip,slices of SLVT cells only)
	@echo "$@: 1 passed, 0 failed"

# Utilization of the routed slice
UTILIZATION_CHECK = CHECKS=utilization SETTINGS=flow/slice/settings.tcl $(CHECK_RUN) scripts/check_layout.tcl

slice-utilization:
	DEF_FILE=$(SLICE)/6_final.def $(UTILIZATION_CHECK)

check-utilization-bad:
	$(call bad_case,rows,$(SLICE)/6_final.def,$(CHECK_CASES)/slice_rows.def, \
	  DEF_FILE=$(CHECK_CASES)/slice_rows.def $(UTILIZATION_CHECK),FAIL utilization, \
	  a core of half the height)
	$(call bad_case,short_core,$(SLICE)/6_final.def,$(CHECK_CASES)/slice_short_core.def, \
	  DEF_FILE=$(CHECK_CASES)/slice_short_core.def $(UTILIZATION_CHECK),FAIL utilization, \
	  a core sized for about 56%)
	@echo "$@: 2 passed, 0 failed"

# Slice columns of the placed top on their bad inputs: an east slice not
# mirrored, and a channel widened to 13.9 um
COLUMNS_CHECK = CHECKS="column_orientation channels" SETTINGS=flow/mahseer/settings.tcl \
  EXTRA_LEFS=$(SLICE_LEF) $(CHECK_RUN) scripts/check_layout.tcl

check-columns-bad:
	$(call bad_case,turned_slice,$(TOP)/3_3_place_detail.def,$(CHECK_CASES)/turned_slice.def, \
	  DEF_FILE=$(CHECK_CASES)/turned_slice.def $(COLUMNS_CHECK),FAIL column_orientation: u_slice5 R0, \
	  an unmirrored east slice)
	$(call bad_case,wide_channel,$(TOP)/3_3_place_detail.def,$(CHECK_CASES)/wide_channel.def, \
	  DEF_FILE=$(CHECK_CASES)/wide_channel.def $(COLUMNS_CHECK),FAIL channels,a 13.9 um channel)
	@echo "$@: 2 passed, 0 failed"

# Maps of the static drop on each rail
slice-ir-maps: $(PYTHON_ENV_STAMP)
	$(PLOT_PYTHON) scripts/ir_maps.py $(SLICE_SIGNOFF)/ir $(SLICE)/ir_maps --level slice \
	  --rails "$(call supply_nets,slice)" --limits signoff/slice.limits.toml

# The top's VDD_SW feeds only the four east slice nodes, so its map is
# drawn with 12 um bins over the die, one square a node.
TOP_IR_MAPS = $(PLOT_PYTHON) scripts/ir_maps.py $(TOP_SIGNOFF)/ir $(TOP)/ir_maps --level mahseer \
  --rails "$(call supply_nets,mahseer)" --limits signoff/mahseer.limits.toml --area $(call die_outline,mahseer)

mahseer-ir-maps: $(PYTHON_ENV_STAMP)
	$(TOP_IR_MAPS) --draw "VDD VSS"
	$(TOP_IR_MAPS) --draw VDD_SW --smallest-bin 12

check-ir-maps-bad: $(PYTHON_ENV_STAMP)
	$(call bad_case,ir_missing,$(SLICE_SIGNOFF)/ir,$(CHECK_CASES)/ir_missing, \
	  $(PLOT_PYTHON) scripts/ir_maps.py $(CHECK_CASES)/ir_missing $(CHECK_CASES)/ir_maps --level slice \
	  --rails "$(call supply_nets,slice)",FAIL$(comma) .* is missing,maps without a rail's voltages)
	$(call bad_case,ir_garbled,$(SLICE_SIGNOFF)/ir,$(CHECK_CASES)/ir_garbled, \
	  $(PLOT_PYTHON) scripts/ir_maps.py $(CHECK_CASES)/ir_garbled $(CHECK_CASES)/ir_maps --level slice \
	  --rails "$(call supply_nets,slice)",FAIL$(comma) .* is not understood,maps from a cut line)
	@echo "$@: 2 passed, 0 failed"

# Frozen outline
# The floorplans run from a copy of the flow whose settings would derive
# another outline, and must stop: the slice sized for 52%, the top with
# 12 um slice gaps.
.PHONY: check-frozen-bad check-frozen-slice-bad check-frozen-mahseer-bad
check-frozen-bad: check-frozen-slice-bad check-frozen-mahseer-bad

# Run a floorplan from a changed copy of the flow: level, settings change,
# environment
define frozen_case
@rm -rf $(CHECK_CASES)/frozen_$(1) && mkdir -p $(CHECK_CASES)/frozen_$(1)/logs $(CHECK_CASES)/frozen_$(1)/reports
cp -r flow $(CHECK_CASES)/frozen_$(1)/flow
sed -i '$(2)' $(CHECK_CASES)/frozen_$(1)/flow/$(1)/settings.tcl
@! cmp -s flow/$(1)/settings.tcl $(CHECK_CASES)/frozen_$(1)/flow/$(1)/settings.tcl || \
  { echo "$@: the settings copy is unchanged"; exit 1; }
@echo "$@: floorplan with '$(2)', which must stop"
@if $(3) FLOW_DIR=$(CHECK_CASES)/frozen_$(1)/flow RESULTS=$(CHECK_CASES)/frozen_$(1) \
  REPORTS=$(CHECK_CASES)/frozen_$(1)/reports LOGS=$(CHECK_CASES)/frozen_$(1)/logs \
  $(LAYOUT_RUN) $(CHECK_CASES)/frozen_$(1)/flow/$(1)/floorplan.tcl > $(CHECK_CASES)/frozen_$(1)/floorplan.log 2>&1; \
  then echo "$@: the floorplan passed a changed outline"; exit 1; fi
@grep "differs from the frozen" $(CHECK_CASES)/frozen_$(1)/floorplan.log
@echo "$@: 1 passed, 0 failed"
endef

check-frozen-slice-bad: $(SLICE)/1_synth.v
	$(call frozen_case,slice,s/^set utilization 0.53$$/set utilization 0.52/,$(SLICE_ENV))

check-frozen-mahseer-bad: $(TOP)/1_synth.v $(SLICE_VIEWS)
	$(call frozen_case,mahseer,s/^set slice_gap 10.0$$/set slice_gap 12.0/,$(TOP_ENV))

# The router's power domains against the whole power intent, and a subset
# without slice 7, which must fail
.PHONY: check-router-upf
check-router-upf:
	python3 scripts/router_upf.py --check
	@mkdir -p $(CHECK_CASES)
	@sed 's/ u_slice7}/}/' constraints/mahseer_router.upf > $(CHECK_CASES)/router_bad.upf
	@echo "$@: $(CHECK_CASES)/router_bad.upf without u_slice7, which must fail"
	@if python3 scripts/router_upf.py --check --out $(CHECK_CASES)/router_bad.upf > $(CHECK_CASES)/router_bad.log 2>&1; then \
	  echo "$@: the comparison passed a subset without u_slice7"; exit 1; fi
	@cat $(CHECK_CASES)/router_bad.log
	@echo "$@: 2 passed, 0 failed"
