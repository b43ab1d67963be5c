# Equivalence of the flow's netlists with the RTL

ifndef SYNTH
include tools/tools.mk
endif

EQUIV_DIR ?= build/checks/equiv
EQUIV_SYNTH = $(EQUIV_DIR)/synth
EQUIV_THREADS ?= $(THREADS)
EQUIV_BUDGET ?= 1800
EQUIV_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_SDC ?= constraints/vsb_func.sdc

# Prove the placed netlist by default, and the final one with equiv_final
EQUIV_PLACE_DB ?= build/flow/place.odb
EQUIV_PLACE_NETLIST = $(EQUIV_DIR)/place_netlist/place.v
EQUIV_NETLIST ?= $(EQUIV_PLACE_NETLIST)
EQUIV_NAME ?= $(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_FINAL_NETLIST ?= build/flow/final.v
EQUIV_FINAL_BUDGET ?= 300

# Read the same SS views as synthesis, macros last
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(firstword $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))))) \
  $(addprefix $(EQUIV_LIB_DIR)/,fakeram7_64x256.lib fakeram7_64x28.lib fakeregfile_64x64.lib)

# The reference holds x where the commit unit reads past the end of its 512-bit signatures,
# so an x of the reference may take any value (golden_x: dont_care)
EQUIV_CHECK = $(PIN) tclsh tools/equiv.tcl -synth_dir $(EQUIV_SYNTH) -work_dir $(EQUIV_DIR) -liberty "$(EQUIV_LIBERTY)" \
  -golden_x dont_care -threads $(EQUIV_THREADS) -budget $(EQUIV_BUDGET)

.PHONY: equiv equiv_final equiv_synth equiv_fault equiv_final_fault equiv_reference

# Synthesize with the inner stages that guide the checker, then write the reference
equiv_reference: $(EQUIV_SYNTH)/ref.v

$(EQUIV_SYNTH)/ref.v: $(EQUIV_RTL) $(EQUIV_SDC) tools/synth.tcl tools/equiv_synth.tcl
	@mkdir -p $(EQUIV_SYNTH)
	@printf '%s\n' $(EQUIV_RTL) > $(EQUIV_SYNTH)/files.f
	@echo "equiv: synthesizing with stages into $(EQUIV_SYNTH)"
	@$(PIN) $(SYNTH) tools/equiv_synth.tcl -files $(EQUIV_SYNTH)/files.f -sdc $(EQUIV_SDC) -sdc_dir /opt/signoff \
	  -threads $(EQUIV_THREADS) -output $(EQUIV_SYNTH)/vsb.v -report_dir $(EQUIV_SYNTH) -stages $(EQUIV_SYNTH)/stages \
	  > $(EQUIV_SYNTH)/synth.log 2>&1 || { tail -20 $(EQUIV_SYNTH)/synth.log; exit 1; }
	@grep -E "^(cells|registers)" $(EQUIV_SYNTH)/synth.log
	@echo "equiv: writing the reference"
	@$(PIN) $(SYNTH) ref --top vsb $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	  --findings $(EQUIV_SYNTH)/ref.findings -o $@.new $(EQUIV_RTL) > $(EQUIV_SYNTH)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_SYNTH)/ref.log; exit 1; }
	@mv $@.new.boxes $@.boxes
	@mv $@.new $@

# Write the placed design's netlist, with the scan chains stitched
$(EQUIV_PLACE_NETLIST): $(EQUIV_PLACE_DB) tests/write_netlist.tcl
	@mkdir -p $(dir $@)
	@cp $(EQUIV_PLACE_DB) $(dir $@)/place.odb
	@NETLIST_DB=$(dir $@)/place.odb NETLIST_OUT=$@ $(PNR_RUN) tests/write_netlist.tcl > $(dir $@)/write_netlist.log 2>&1 \
	  || { tail -20 $(dir $@)/write_netlist.log; exit 1; }

# Prove a netlist of the flow
equiv: $(EQUIV_SYNTH)/ref.v $(EQUIV_NETLIST)
	@$(EQUIV_CHECK) -netlist $(EQUIV_NETLIST) -name $(EQUIV_NAME)

# Prove the final netlist of the flow. The clock tree copies clock gates, which equiv.tcl proves
# through a second netlist that holds each copy as a buffer on its gate.
equiv_final: $(EQUIV_SYNTH)/ref.v $(EQUIV_FINAL_NETLIST)
	@$(EQUIV_CHECK) -netlist $(EQUIV_FINAL_NETLIST) -name final -budget $(EQUIV_FINAL_BUDGET)

# Prove the netlist of the synthesis that wrote the stages
equiv_synth: $(EQUIV_SYNTH)/ref.v
	@$(EQUIV_CHECK) -netlist $(EQUIV_SYNTH)/vsb.v -name synthesized

# The same check must fail on a netlist in which one gate has another function
equiv_fault: $(EQUIV_SYNTH)/ref.v
	@tclsh tests/cases/equiv_changed_gate.tcl $(EQUIV_SYNTH)/vsb.v $(EQUIV_DIR)/changed_gate/vsb.v
	@if $(EQUIV_CHECK) -netlist $(EQUIV_DIR)/changed_gate/vsb.v -name changed; then \
	  echo "equiv_fault: the check passed a changed gate"; exit 1; \
	else echo "equiv_fault: the check failed as it must"; fi

# The final netlist's check must fail on a changed gate too
equiv_final_fault: $(EQUIV_SYNTH)/ref.v $(EQUIV_FINAL_NETLIST)
	@tclsh tests/cases/equiv_changed_gate.tcl $(EQUIV_FINAL_NETLIST) $(EQUIV_DIR)/changed_final_gate/final.v
	@if $(EQUIV_CHECK) -netlist $(EQUIV_DIR)/changed_final_gate/final.v -name changed_final -budget $(EQUIV_FINAL_BUDGET); then \
	  echo "equiv_final_fault: the check passed a changed gate"; exit 1; \
	else echo "equiv_final_fault: the check failed as it must"; fi
