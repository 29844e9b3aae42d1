# Hand-off constraints
# Each mode is read in a layout session of its own on the final database.
HANDOFF_THREADS ?= 4
HANDOFF_LAYOUT_RUN = laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
