# Clamp, SLVT, utilization and drop map checks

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

check-routed: mahseer-clamp-check slice-slvt mahseer-slvt slice-utilization slice-ir-maps mahseer-ir-maps
check-routed-bad: check-clamp-bad check-slvt-bad check-utilization-bad check-ir-maps-bad check-columns-bad

# Clamps of the switched slices
CLAMP_CHECK = UPF=constraints/mahseer.upf SLICE_LEF=$(SLICE_LEF) $(CHECK_RUN) scripts/check_clamps.tcl

mahseer-clamp-check:
	NETLIST=$(TOP)/6_final.v $(CLAMP_CHECK)

check-clamp-bad:
	@mkdir -p $(CHECK_CASES)
	tclsh tests/cases/bad_from_good.tcl clamp_bypass $(TOP)/6_final.v $(CHECK_CASES)/clamp_bypass.v
	@echo "check-clamp-bad: clamps of $(CHECK_CASES)/clamp_bypass.v, which must fail"
	@if NETLIST=$(CHECK_CASES)/clamp_bypass.v $(CLAMP_CHECK) > $(CHECK_CASES)/clamp_bypass.log 2>&1; then \
	  echo "check-clamp-bad: the clamp check passed a bypassed clamp"; exit 1; fi
	@grep "u_slice5/.* reaches port .* without a clamp" $(CHECK_CASES)/clamp_bypass.log
	tclsh tests/cases/bad_from_good.tcl clamp_enable $(TOP)/6_final.v $(CHECK_CASES)/clamp_enable.v
	@echo "check-clamp-bad: clamps of $(CHECK_CASES)/clamp_enable.v, which must fail"
	@if NETLIST=$(CHECK_CASES)/clamp_enable.v $(CLAMP_CHECK) > $(CHECK_CASES)/clamp_enable.log 2>&1; then \
	  echo "check-clamp-bad: the clamp check passed an enable from slice 5"; exit 1; fi
	@grep "enable of clamp .* comes from u_slice5/" $(CHECK_CASES)/clamp_enable.log
	@echo "check-clamp-bad: 2 passed, 0 failed"

# SLVT share of the routed levels, the top also with its eight slices
slice-slvt:
	tclsh scripts/slvt_share.tcl $(SLICE)/6_final.v 25

mahseer-slvt:
	tclsh scripts/slvt_share.tcl $(TOP)/6_final.v 25 mahseer_slice $(SLICE)/6_final.v

check-slvt-bad:
	@mkdir -p $(CHECK_CASES)
	tclsh tests/cases/bad_from_good.tcl slvt $(SLICE)/6_final.v $(CHECK_CASES)/slice_slvt.v
	@echo "check-slvt-bad: SLVT count of the chip with $(CHECK_CASES)/slice_slvt.v, which must fail"
	@if tclsh scripts/slvt_share.tcl $(TOP)/6_final.v 25 mahseer_slice $(CHECK_CASES)/slice_slvt.v \
	  > $(CHECK_CASES)/slice_slvt.log; then \
	  echo "check-slvt-bad: the SLVT count passed slices of SLVT cells only"; exit 1; fi
	@grep "FAIL, SLVT .* of the chip" $(CHECK_CASES)/slice_slvt.log
	@echo "check-slvt-bad: 1 passed, 0 failed"

# Utilization of the routed slice
UTILIZATION_CHECK = CHECKS=utilization SETTINGS=flow/slice/settings.tcl $(CHECK_RUN) scripts/check_layout.tcl

slice-utilization:
	DEF_FILE=$(SLICE)/6_final.def $(UTILIZATION_CHECK)

check-utilization-bad:
	@mkdir -p $(CHECK_CASES)
	tclsh tests/cases/bad_from_good.tcl rows $(SLICE)/6_final.def $(CHECK_CASES)/slice_rows.def
	@echo "check-utilization-bad: utilization of $(CHECK_CASES)/slice_rows.def, which must fail"
	@if DEF_FILE=$(CHECK_CASES)/slice_rows.def $(UTILIZATION_CHECK) > $(CHECK_CASES)/slice_rows.log 2>&1; then \
	  echo "check-utilization-bad: the utilization check passed a core of half the height"; exit 1; fi
	@grep "FAIL utilization" $(CHECK_CASES)/slice_rows.log
	@echo "check-utilization-bad: 1 passed, 0 failed"

# Slice columns of the placed top on their bad inputs: an east slice not
# mirrored, and a channel widened to 13.9 um
COLUMNS_CHECK = CHECKS="column_orientation channels" SETTINGS=flow/mahseer/settings.tcl \
  EXTRA_LEFS=$(SLICE_LEF) $(CHECK_RUN) scripts/check_layout.tcl

check-columns-bad:
	@mkdir -p $(CHECK_CASES)
	tclsh tests/cases/bad_from_good.tcl turned_slice $(TOP)/3_3_place_detail.def $(CHECK_CASES)/turned_slice.def
	@echo "check-columns-bad: columns of $(CHECK_CASES)/turned_slice.def, which must fail"
	@if DEF_FILE=$(CHECK_CASES)/turned_slice.def $(COLUMNS_CHECK) > $(CHECK_CASES)/turned_slice.log 2>&1; then \
	  echo "check-columns-bad: the column check passed an unmirrored east slice"; exit 1; fi
	@grep "FAIL column_orientation: u_slice5 R0" $(CHECK_CASES)/turned_slice.log
	tclsh tests/cases/bad_from_good.tcl wide_channel $(TOP)/3_3_place_detail.def $(CHECK_CASES)/wide_channel.def
	@echo "check-columns-bad: columns of $(CHECK_CASES)/wide_channel.def, which must fail"
	@if DEF_FILE=$(CHECK_CASES)/wide_channel.def $(COLUMNS_CHECK) > $(CHECK_CASES)/wide_channel.log 2>&1; then \
	  echo "check-columns-bad: the column check passed a 13.9 um channel"; exit 1; fi
	@grep "FAIL channels" $(CHECK_CASES)/wide_channel.log
	@echo "check-columns-bad: 2 passed, 0 failed"

# Maps of the static drop on each rail
slice-ir-maps:
	python3 scripts/ir_maps.py $(SLICE_SIGNOFF)/ir $(SLICE)/ir_maps --level slice \
	  --rails "$(call supply_nets,slice)" --limits signoff/slice.limits.toml

mahseer-ir-maps:
	python3 scripts/ir_maps.py $(TOP_SIGNOFF)/ir $(TOP)/ir_maps --level mahseer \
	  --rails "$(call supply_nets,mahseer)" --limits signoff/mahseer.limits.toml

check-ir-maps-bad:
	@mkdir -p $(CHECK_CASES)
	tclsh tests/cases/bad_from_good.tcl ir_missing $(SLICE_SIGNOFF)/ir $(CHECK_CASES)/ir_missing
	@echo "check-ir-maps-bad: maps of $(CHECK_CASES)/ir_missing, which must fail"
	@if python3 scripts/ir_maps.py $(CHECK_CASES)/ir_missing $(CHECK_CASES)/ir_maps --level slice \
	  --rails "$(call supply_nets,slice)" > $(CHECK_CASES)/ir_missing.log 2>&1; then \
	  echo "check-ir-maps-bad: the maps were drawn without a rail's voltages"; exit 1; fi
	@grep "FAIL, .* is missing" $(CHECK_CASES)/ir_missing.log
	tclsh tests/cases/bad_from_good.tcl ir_garbled $(SLICE_SIGNOFF)/ir $(CHECK_CASES)/ir_garbled
	@echo "check-ir-maps-bad: maps of $(CHECK_CASES)/ir_garbled, which must fail"
	@if python3 scripts/ir_maps.py $(CHECK_CASES)/ir_garbled $(CHECK_CASES)/ir_maps --level slice \
	  --rails "$(call supply_nets,slice)" > $(CHECK_CASES)/ir_garbled.log 2>&1; then \
	  echo "check-ir-maps-bad: the maps were drawn from a cut line"; exit 1; fi
	@grep "FAIL, .* is not understood" $(CHECK_CASES)/ir_garbled.log
	@echo "check-ir-maps-bad: 2 passed, 0 failed"
