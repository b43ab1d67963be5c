# Scan shift through every chain of the final design

ifndef SIM_RUN
include tools/tools.mk
endif
include tools/scan_shift_sim.mk

SCAN_SHIFT_DIR ?= build/checks/scan_shift
# Shift the final database with the chain table of its reordering after the clock tree, because the
# route and the closing ECO put hold buffers on the chains, which equivalence with scan_en low cannot see
SCAN_SHIFT_DB ?= build/flow/final.odb
SCAN_SHIFT_CHAINS ?= $(dir $(SCAN_SHIFT_DB))scan_chains_cts.txt
SCAN_SHIFT_INPUT = $(SCAN_SHIFT_DIR)/input
SCAN_SHIFT_MODELS = $(SCAN_SHIFT_DIR)/liberty_models.v

# Cell models: the kit's Verilog for RVT, Liberty functions for LVT and SLVT, and the macros' own models
KIT_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_SHIFT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_SHIFT_LIBERTY = $(foreach flavour,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(firstword $(sort $(wildcard $(SCAN_SHIFT_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))))
SCAN_SHIFT_FILES = $(KIT_CELL_MODELS) $(SCAN_SHIFT_MODELS) $(sort $(wildcard models/fake*.sv)) tests/scan_shift/scan_shift_tb.sv

.PHONY: scan_shift scan_shift_fault

# Passes when the simulator exits 0 and the bench prints SCAN-SHIFT PASS
define scan_shift_run
	@mkdir -p $(dir $(3))
	@printf '%s\n' $(SCAN_SHIFT_FILES) $(1) > $(dir $(3))files.f
	@echo "$(notdir $(basename $(3))): shifting every chain of $(1), log in $(3)"
	@start=$$(date +%s); $(call SCAN_SHIFT_SIM,$(dir $(3))files.f,scan_shift_tb) +chains=$(2) > $(3) 2>&1; code=$$?; \
	  grep -e "^scan_shift_tb:" -e "^SCAN-SHIFT" -e "^ERROR" $(3); \
	  if [ $$code -eq 0 ] && grep -q "^SCAN-SHIFT PASS" $(3) && ! grep -q "SCAN-SHIFT FAIL" $(3); then \
	    echo "$(notdir $(basename $(3))): passed in $$(( $$(date +%s) - start )) s"; \
	  else echo "$(notdir $(basename $(3))): failed in $$(( $$(date +%s) - start )) s"; exit 1; fi
endef

# Copy the database and its chain table together, because the flow may rewrite them at any time
$(SCAN_SHIFT_INPUT)/design.v: $(SCAN_SHIFT_DB) $(SCAN_SHIFT_CHAINS) tests/write_netlist.tcl
	@mkdir -p $(SCAN_SHIFT_INPUT)
	@cp $(SCAN_SHIFT_DB) $(SCAN_SHIFT_INPUT)/design.odb
	@cp $(SCAN_SHIFT_CHAINS) $(SCAN_SHIFT_INPUT)/scan_chains.txt
	@NETLIST_DB=$(SCAN_SHIFT_INPUT)/design.odb NETLIST_OUT=$@ $(PNR_RUN) tests/write_netlist.tcl > $(SCAN_SHIFT_INPUT)/write_netlist.log 2>&1 \
	  || { tail -20 $(SCAN_SHIFT_INPUT)/write_netlist.log; exit 1; }

# Build the LVT and SLVT models from Liberty, because the kit has Verilog of RVT cells only.
# Liberty gives no function for a clock gate, so an LVT or SLVT one stops the simulation as an unknown module.
$(SCAN_SHIFT_MODELS): $(SCAN_SHIFT_LIBERTY)
	@mkdir -p $(dir $@)
	@TMPDIR=/tmp $(PIN) yosys -q -p "$(foreach file,$^,read_liberty -ignore_miss_func $(file);) write_verilog -noattr $@" \
	  > $(SCAN_SHIFT_DIR)/liberty_models.log 2>&1 || { tail -20 $(SCAN_SHIFT_DIR)/liberty_models.log; exit 1; }

# Write models of the LVT and SLVT clock gates that the netlist uses
$(SCAN_SHIFT_INPUT)/gate_models.v: $(SCAN_SHIFT_INPUT)/design.v tests/scan_shift/flavour_models.py
	@python3 tests/scan_shift/flavour_models.py $< $@

scan_shift: $(SCAN_SHIFT_INPUT)/design.v $(SCAN_SHIFT_INPUT)/gate_models.v $(SCAN_SHIFT_MODELS)
	$(call scan_shift_run,$< $(SCAN_SHIFT_INPUT)/gate_models.v,$(SCAN_SHIFT_INPUT)/scan_chains.txt,$(SCAN_SHIFT_DIR)/scan_shift.log)

# The same check must fail on a chain with two links swapped
scan_shift_fault: $(SCAN_SHIFT_INPUT)/design.v $(SCAN_SHIFT_INPUT)/gate_models.v $(SCAN_SHIFT_MODELS)
	@mkdir -p $(SCAN_SHIFT_DIR)/swapped
	@NETLIST_DB=$(SCAN_SHIFT_INPUT)/design.odb NETLIST_OUT=$(SCAN_SHIFT_DIR)/swapped/design.v $(PNR_RUN) tests/cases/scan_swapped_links.tcl \
	  > $(SCAN_SHIFT_DIR)/swapped/write_netlist.log 2>&1 || { tail -20 $(SCAN_SHIFT_DIR)/swapped/write_netlist.log; exit 1; }
	@grep "^scan_swapped_links:" $(SCAN_SHIFT_DIR)/swapped/write_netlist.log
	@if $(MAKE) -s --no-print-directory -f tests/scan_shift/scan_shift.mk scan_shift_swapped; then \
	  echo "scan_shift_fault: the check passed a broken chain"; exit 1; \
	else echo "scan_shift_fault: the check failed as it must"; fi

.PHONY: scan_shift_swapped
scan_shift_swapped:
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)/swapped/design.v $(SCAN_SHIFT_INPUT)/gate_models.v,$(SCAN_SHIFT_INPUT)/scan_chains.txt,$(SCAN_SHIFT_DIR)/swapped/scan_shift.log)
