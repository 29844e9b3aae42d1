# Flat timing of the top

# Every mode at both corners, on the final netlists and parasitics of both
# levels. The top reads each slice copy as netlist and SPEF rather than as
# its timing view, so only the top's constraints apply.
FLAT := $(BUILD)/flat_timing
FLAT_RUNS := $(foreach mode,func sw_off shift,$(mode)_ss $(mode)_ff)
FLAT_INPUTS := $(TOP)/6_final.v $(TOP)/6_final.spef $(SLICE)/6_final.v $(SLICE)/6_final.spef
FLAT_SOURCES := scripts/flat_timing.tcl flow/common.tcl flow/mahseer/settings.tcl \
  $(wildcard constraints/mahseer/*.sdc) /opt/signoff/sdc.tcl

.PHONY: flat-timing check-flat-timing-bad

# One run: mode and corner (func_ss), report, slice SPEF
flat_corner = $(lastword $(subst _, ,$(1)))
flat_mode = $(patsubst %_$(call flat_corner,$(1)),%,$(1))
define flat_timing
MODE=$(call flat_mode,$(1)) CORNER=$(call flat_corner,$(1)) \
  SDC_FILE=constraints/mahseer/$(call flat_mode,$(1)).sdc \
  LIB_FILES="$(call corner_libs,$(if $(filter ss,$(call flat_corner,$(1))),SS,FF))" \
  TOP_NETLIST=$(TOP)/6_final.v TOP_SPEF=$(TOP)/6_final.spef \
  SLICE_NETLIST=$(SLICE)/6_final.v SLICE_SPEF=$(3) REPORT=$(2) \
  $(FLAT_TIMING_RUN) scripts/flat_timing.tcl
endef

flat-timing: $(FLAT_RUNS:%=$(FLAT)/%.status)
	@{ echo "Flat timing of mahseer"; \
	  echo "commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"; \
	  git status --porcelain --untracked-files=no 2>/dev/null | sed 's/^/local change: /'; \
	  sha256sum $(FLAT_INPUTS) $(wildcard constraints/mahseer/*.sdc); \
	  for run in $(FLAT_RUNS); do \
	    echo; echo "$$run: exit $$(cat $(FLAT)/$$run.status), report $(FLAT)/$$run.rpt"; \
	    grep "^flat_timing: $${run%_*} $${run##*_} " $(FLAT)/logs/$$run.log || echo "$$run: no result"; \
	  done; } > $(FLAT)/summary.txt
	@echo "flat-timing: summary in $(FLAT)/summary.txt"
	@failed=$$(grep -Lx 0 $(FLAT_RUNS:%=$(FLAT)/%.status)); \
	  if [ -n "$$failed" ]; then echo "flat-timing: FAIL in" $$failed; exit 1; fi
	@echo "flat-timing: PASS, $(words $(FLAT_RUNS)) modes and corners"

# Keep each run's exit status, so that every mode and corner is reported
# before the target fails.
$(FLAT)/%.status: $(TOP)/6_final.odb $(SLICE)/6_final.odb $(FLAT_SOURCES)
	@mkdir -p $(FLAT)/logs
	@rm -f $(FLAT)/$*.rpt
	@echo "flat-timing: $(call flat_mode,$*) at $(call flat_corner,$*), log in $(FLAT)/logs/$*.log"
	@$(call flat_timing,$*,$(FLAT)/$*.rpt,$(SLICE)/6_final.spef) > $(FLAT)/logs/$*.log 2>&1; \
	  status=$$?; grep '^flat_timing: ' $(FLAT)/logs/$*.log; echo $$status > $@

# The flat timing on its bad input, which must fail: the slice's SPEF with
# every capacitance four times its extracted value
check-flat-timing-bad: $(TOP)/6_final.odb $(SLICE)/6_final.odb $(FLAT_SOURCES)
	@mkdir -p $(FLAT)/bad
	@echo "check-flat-timing-bad: scaling the capacitances of $(SLICE)/6_final.spef by 4"
	@awk '/^\*D_NET/ { $$3 *= 4 } /^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } \
	  cap && /^[0-9]/ { $$NF *= 4 } { print }' $(SLICE)/6_final.spef > $(FLAT)/bad/slice_scaled.spef
	@echo "check-flat-timing-bad: func at SS with the scaled slice parasitics, which must fail"
	@if $(call flat_timing,func_ss,$(FLAT)/bad/func_ss.rpt,$(FLAT)/bad/slice_scaled.spef) \
	  > $(FLAT)/bad/func_ss.log 2>&1; then \
	  echo "check-flat-timing-bad: flat timing passed slices with four times their capacitance"; exit 1; fi
	@grep -E '^flat_timing: func ss (setup|FAIL)' $(FLAT)/bad/func_ss.log
	@grep -q '^flat_timing: func ss setup -[0-9.]* ps, [0-9]* failing, worst .* to u_slice' $(FLAT)/bad/func_ss.log \
	  || { echo "check-flat-timing-bad: the run did not fail on setup inside a slice"; exit 1; }
	@echo "check-flat-timing-bad: 1 passed, 0 failed"
