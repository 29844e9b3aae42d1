# Chip drop and drop pictures

.PHONY: chip-drop check-chip-drop-bad drop-pictures

# The drops of the two levels add at each slice. These targets read the
# whole sign-off runs as they stand, as the other routed checks do.
CHIP_DROP_DIR := $(BUILD)/chip_drop
CHIP_DROP = $(PLOT_PYTHON) scripts/chip_drop.py --top $(TOP_SIGNOFF) --slice $(SLICE_SIGNOFF) \
  --settings flow/mahseer/settings.tcl --upf constraints/mahseer.upf --config signoff/mahseer.toml

chip-drop: $(PYTHON_ENV_STAMP)
	$(CHIP_DROP) $(CHIP_DROP_DIR)

# Chip drop on its bad inputs: slice 5's node on the top's VDD_SW 20 mV
# lower, and left out
check-chip-drop-bad: $(PYTHON_ENV_STAMP)
	$(call bad_case,slice_node_low,$(TOP_SIGNOFF)/ir,$(CHECK_CASES)/chip_drop_node_low, \
	  $(CHIP_DROP) --top-ir $(CHECK_CASES)/chip_drop_node_low $(CHECK_CASES)/chip_drop_node_low.out, \
	  FAIL$(comma) over 3% at 1.25 times peak: VDD_SW u_slice5,a slice 20 mV lower)
	$(call bad_case,slice_node_missing,$(TOP_SIGNOFF)/ir,$(CHECK_CASES)/chip_drop_node_missing, \
	  $(CHIP_DROP) --top-ir $(CHECK_CASES)/chip_drop_node_missing $(CHECK_CASES)/chip_drop_node_missing.out, \
	  FAIL$(comma) no node of u_slice5,a slice without its node)
	@echo "$@: 2 passed, 0 failed"

# Drop maps of both levels for documents
# Each map spans its level's die. The top's VDD_SW feeds only the four east
# slice nodes, so its map is drawn alone with bins of 12 um, which show
# each node as a square.
PICTURES := $(BUILD)/pictures
MAGICK ?= magick
die_outline = 0 0 $(shell sed -n 's/^set frozen_die {\(.*\)}$$/\1/p' flow/$(1)/settings.tcl)
DROP_MAPS = $(PLOT_PYTHON) scripts/ir_maps.py --width 800 --area $(call die_outline,$(1)) \
  --rails "$(call supply_nets,$(1))" --limits signoff/$(1).limits.toml --level $(1)
# Trim the margins of a map and keep a thin border
small_map = $(MAGICK) $(1) -trim +repage -bordercolor white -border 12 -strip $(2)

SLICE_DROP_PICTURES := $(PICTURES)/slice_drop_vdd_small.png $(PICTURES)/slice_drop_vss_small.png
TOP_DROP_PICTURES := $(PICTURES)/mahseer_drop_vdd_small.png $(PICTURES)/mahseer_drop_vdd_sw_small.png \
  $(PICTURES)/mahseer_drop_vss_small.png

drop-pictures: $(SLICE_DROP_PICTURES) $(TOP_DROP_PICTURES)

$(SLICE_DROP_PICTURES) &: scripts/ir_maps.py $(PYTHON_ENV_STAMP) $(SLICE_SIGNOFF)/ir/VDD.voltage.csv $(SLICE_SIGNOFF)/ir/VSS.voltage.csv
	$(call DROP_MAPS,slice) $(SLICE_SIGNOFF)/ir $(PICTURES)/slice_drop
	$(call small_map,$(PICTURES)/slice_drop/VDD.png,$(PICTURES)/slice_drop_vdd_small.png)
	$(call small_map,$(PICTURES)/slice_drop/VSS.png,$(PICTURES)/slice_drop_vss_small.png)

$(TOP_DROP_PICTURES) &: scripts/ir_maps.py $(PYTHON_ENV_STAMP) $(TOP_SIGNOFF)/ir/VDD.voltage.csv $(TOP_SIGNOFF)/ir/VDD_SW.voltage.csv \
    $(TOP_SIGNOFF)/ir/VSS.voltage.csv
	$(call DROP_MAPS,mahseer) --draw "VDD VSS" $(TOP_SIGNOFF)/ir $(PICTURES)/mahseer_drop
	$(call DROP_MAPS,mahseer) --draw VDD_SW --smallest-bin 12 $(TOP_SIGNOFF)/ir $(PICTURES)/mahseer_drop
	$(call small_map,$(PICTURES)/mahseer_drop/VDD.png,$(PICTURES)/mahseer_drop_vdd_small.png)
	$(call small_map,$(PICTURES)/mahseer_drop/VDD_SW.png,$(PICTURES)/mahseer_drop_vdd_sw_small.png)
	$(call small_map,$(PICTURES)/mahseer_drop/VSS.png,$(PICTURES)/mahseer_drop_vss_small.png)
