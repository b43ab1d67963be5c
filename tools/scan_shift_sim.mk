# Simulator command of the scan shift test

# Run a file list from its top without the cell models' specify blocks, whose timing checks
# feed the delayed copies of the flops' inputs
SCAN_SHIFT_SIM = $(SIM_RUN) -nospecify --threads $(THREADS) -f $(1) --top $(2)
