# Scan shift through every chain

.PHONY: slice-scan-shift mahseer-scan-shift check-scan-shift-bad

SCAN_SHIFT := python3 scripts/scan_shift.py
SLICE_SCAN := $(SLICE)/scan_shift
TOP_SCAN := $(TOP)/scan_shift
SCAN_BAD := $(SLICE_SCAN)/bad
SLICE_STITCH := mahseer_slice=$(SLICE)/logs/3_2_scan_stitch.log
TOP_STITCH := mahseer=$(TOP)/logs/3_2_scan_stitch.log

# Shift mode with every reset released
SLICE_SHIFT_PINS := --set scan_en=1 --set rst_n=1
TOP_SHIFT_PINS := --set scan_en=1 --set test_mode=1 --set rst_n=1 --set bus_rst_n=1 --set presetn=1

# The top runs once with VDD_SW good and once with it off, when the east
# chains must read their clamp value.
TOP_SCAN_ARGS := --netlist $(HANDOFF)/mahseer_slice.v --netlist $(TOP)/6_final.v --top mahseer \
  --kit $(KIT_DIR) --stitch-log $(SLICE_STITCH) --stitch-log $(TOP_STITCH) \
  --power-good pwr_sw_good --switched u_slice4,u_slice5,u_slice6,u_slice7

slice-scan-shift: $(SLICE_SCAN)/passed

$(SLICE_SCAN)/passed: $(SLICE)/6_final.odb scripts/scan_shift.py
	@rm -rf $(@D) && mkdir -p $(@D)
	$(SCAN_SHIFT) prepare --netlist $(SLICE)/6_final.v --top mahseer_slice --kit $(KIT_DIR) \
	  --stitch-log $(SLICE_STITCH) $(SLICE_SHIFT_PINS) --out $(@D) 2>&1 | tee $(@D)/prepare.log
	$(SCAN_SHIFT_RUN) $(@D)/files.f 2>&1 | tee $(@D)/shift.log
	@grep -qx "SCAN SHIFT PASS" $(@D)/shift.log
	@touch $@

mahseer-scan-shift: $(TOP_SCAN)/passed

$(TOP_SCAN)/passed: $(TOP)/6_final.odb $(HANDOFF)/mahseer_slice.v scripts/scan_shift.py
	@rm -rf $(@D) && mkdir -p $(@D)
	$(SCAN_SHIFT) prepare $(TOP_SCAN_ARGS) $(TOP_SHIFT_PINS) --out $(@D) 2>&1 | tee $(@D)/prepare.log
	$(SCAN_SHIFT_RUN) $(@D)/files.f 2>&1 | tee $(@D)/shift.log
	@grep -qx "SCAN SHIFT PASS" $(@D)/shift.log
	@touch $@

# Bad inputs of the shift
# The broken slice netlist is made from the routed one by moving the scan
# input of a flop in the middle of chain 1 onto the net before its
# neighbour. The shift of the top without test_mode shows the hazard that
# the clamp bypass removes: with pwr_sw_good at 1 the east scan clamps
# follow their functional enables, which hold them closed, so exactly the
# 16 east chains must fail there. With the pin at 0 power_ok closes those
# clamps in functional mode too, so the east chains read clamped and pass.
check-scan-shift-bad: $(SLICE_SCAN)/passed $(TOP_SCAN)/passed
	@rm -rf $(SCAN_BAD) $(TOP_SCAN)/no_test_mode && mkdir -p $(SCAN_BAD) $(TOP_SCAN)/no_test_mode
	$(SCAN_SHIFT) break --netlist $(SLICE)/6_final.v --chains $(SLICE_SCAN)/chains.json --chain 1 \
	  --kit $(KIT_DIR) --out $(SCAN_BAD)/mahseer_slice.v

	@echo "check-scan-shift-bad: trace of the broken slice, which must fail"
	@if $(SCAN_SHIFT) prepare --netlist $(SCAN_BAD)/mahseer_slice.v --top mahseer_slice --kit $(KIT_DIR) \
	  --stitch-log $(SLICE_STITCH) $(SLICE_SHIFT_PINS) --out $(SCAN_BAD)/trace > $(SCAN_BAD)/trace.log 2>&1; then \
	  echo "check-scan-shift-bad: the trace passed a broken chain"; exit 1; fi
	@grep "chain 1" $(SCAN_BAD)/trace.log

	@echo "check-scan-shift-bad: shift of the broken slice with the routed chain lengths, which must fail"
	$(SCAN_SHIFT) prepare --netlist $(SCAN_BAD)/mahseer_slice.v --top mahseer_slice --kit $(KIT_DIR) \
	  $(SLICE_SHIFT_PINS) --expect $(SLICE_SCAN)/chains.json --out $(SCAN_BAD)/shift > $(SCAN_BAD)/prepare.log
	@if $(SCAN_SHIFT_RUN) $(SCAN_BAD)/shift/files.f > $(SCAN_BAD)/shift.log 2>&1; then \
	  echo "check-scan-shift-bad: the shift passed a broken chain"; exit 1; fi
	@grep "FAIL" $(SCAN_BAD)/shift.log
	@test "$$(grep -c 'FAIL$$' $(SCAN_BAD)/shift.log)" = 1 && grep -q "^scan shift: chain 1, .*FAIL$$" $(SCAN_BAD)/shift.log \
	  || { echo "check-scan-shift-bad: other chains than chain 1 failed"; exit 1; }

	@echo "check-scan-shift-bad: shift of the top with test_mode at 0, whose east chains must fail"
	$(SCAN_SHIFT) prepare $(TOP_SCAN_ARGS) $(TOP_SHIFT_PINS) --set test_mode=0 \
	  --out $(TOP_SCAN)/no_test_mode > $(TOP_SCAN)/no_test_mode/prepare.log
	@if $(SCAN_SHIFT_RUN) $(TOP_SCAN)/no_test_mode/files.f > $(TOP_SCAN)/no_test_mode/shift.log 2>&1; then \
	  echo "check-scan-shift-bad: the shift passed the east chains without test_mode"; exit 1; fi
	@test "$$(grep -c 'FAIL$$' $(TOP_SCAN)/no_test_mode/shift.log)" = 16 \
	  && test "$$(sed -n '/pwr_sw_good 1,/,/pwr_sw_good 0,/p' $(TOP_SCAN)/no_test_mode/shift.log | \
	    grep -cE '^scan shift: chain (1[6-9]|2[0-9]|3[01]), .*FAIL$$')" = 16 \
	  || { echo "check-scan-shift-bad: other chains than 16 to 31 with pwr_sw_good at 1 failed without test_mode"; exit 1; }
	@echo "check-scan-shift-bad: 3 passed, 0 failed"
