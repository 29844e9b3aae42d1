# Four-state checks

# Run one bench in four states: file list, top, seed, plusargs. The cell models run without
# their timing checks.
FOURSTATE_THREADS ?= 4
FOURSTATE_SIM = $(SIM_RUN) --threads $(FOURSTATE_THREADS) --build-threads $(FOURSTATE_THREADS) +nospecify \
  -f $(1) --top $(2) --seed $(3) $(4)
FOURSTATE_INCLUDE = +incdir+$(1)

# List the RTL's registers by their source names from a quick synthesis: libraries, sources,
# register record, flat netlist
FOURSTATE_REGISTERS = gatesyn -e 'set_thread_count $(FOURSTATE_THREADS)' 'read_liberty $(1)' \
  'read_rtl -top mahseer $(2)' 'set_register_policy keep' 'synthesize -effort 0' \
  'write_register_record -declared $(3)' 'write_netlist -flat $(4)'
