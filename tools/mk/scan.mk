# Scan shift simulation
# The netlists run from X with the kit's cell models, without their timing.
SCAN_SHIFT_THREADS ?= 4
SCAN_SHIFT_RUN = $(SIM_RUN) -nospecify --threads $(SCAN_SHIFT_THREADS) \
  --build-threads $(SCAN_SHIFT_THREADS) --top scan_shift_tb -f
