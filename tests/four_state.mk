# Four-state simulation of reset and first traffic

FOUR_STATE_DIR ?= build/four_state
FOUR_STATE_HOOK ?= tools/sim_list.mk
FOUR_STATE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOUR_STATE_FILES = $(FOUR_STATE_RTL) $(sort $(wildcard models/*.sv)) models/ICGx1_ASAP7_75t_R.v tests/four_state_tb.sv

ifndef SIM_RUN
-include tools/tools.mk
endif
-include $(FOUR_STATE_HOOK)

.PHONY: four_state four_state_fault

# Passes when the run ends with FOUR-STATE PASS and the simulator exits 0
define four_state_run
	@test -n "$(SIM_RUN)" || { echo "four_state: tools/tools.mk names no simulator"; exit 1; }
	@test -n "$(SIM_LIST_RUN)" || { echo "four_state: $(FOUR_STATE_HOOK) gives no simulator command for a file list"; exit 1; }
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(FOUR_STATE_FILES) > $(FOUR_STATE_DIR)/files.f
	@echo "$(2): reset and first traffic in four states, log in $(FOUR_STATE_DIR)/$(2).log"
	@$(call SIM_LIST_RUN,$(FOUR_STATE_DIR)/files.f,four_state_tb) $(1) > $(FOUR_STATE_DIR)/$(2).log 2>&1; code=$$?; \
	  grep -e "^four_state_tb:" -e "^ERROR" $(FOUR_STATE_DIR)/$(2).log; \
	  if [ $$code -eq 0 ] && grep -q "^FOUR-STATE PASS" $(FOUR_STATE_DIR)/$(2).log && \
	     ! grep -q "FOUR-STATE FAIL" $(FOUR_STATE_DIR)/$(2).log; then echo "$(2): passed"; \
	  else echo "$(2): failed"; exit 1; fi
endef

four_state:
	$(call four_state_run,,four_state)

# The same check must fail when ld_mask is unknown for three loads
four_state_fault:
	@if $(MAKE) -s --no-print-directory -f tests/four_state.mk four_state_unknown_input; then \
	  echo "four_state_fault: the check passed an unknown input"; exit 1; \
	else echo "four_state_fault: the check failed as it must"; fi

.PHONY: four_state_unknown_input
four_state_unknown_input:
	$(call four_state_run,+unknown_input,four_state_unknown_input)
