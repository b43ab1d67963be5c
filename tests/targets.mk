# Targets that sign-off does not measure

TARGETS_DIR ?= build/targets
TARGETS_DEF ?= build/flow/final.def
TARGETS_NETLIST ?= build/flow/final.v
TARGETS_SPEF ?= build/flow/final.spef
TARGETS_SDC ?= constraints/vsb_func.sdc
TARGETS_BENCH_LOG ?= build/signoff/test-quick/bench/run.test=workload.log
TARGETS_CPUS ?= 11-14
TARGETS_THREADS ?= 4
TARGETS_TIMEOUT ?= 3600

TARGETS_DEV_DIR ?= build/targets-dev
TARGETS_DEV_DEF ?= build/flow/place.def
TARGETS_DEV_NETLIST ?= build/flow/synth/vsb.v
TARGETS_FAULT_DIR = $(TARGETS_DIR)/fault

# Keep the scripts' byte code out of the tree
TARGETS_PYTHON = env PYTHONDONTWRITEBYTECODE=1 python3
STA_RUN = timeout $(TARGETS_TIMEOUT) taskset -c $(TARGETS_CPUS) sta -threads $(TARGETS_THREADS) -no_splash -exit

.PHONY: targets targets-dev targets-fault

# Run one script into its log, copy its own lines into the report and note a failure.
# The shell function takes a name, then the command; it sets status=1 on a failure.
# A name may end in a suffix after a dot (bank_slack.FF), which the script's own lines leave out.
define targets_step
	run_step() { name=$$1; shift; echo "targets: $$name"; \
	  "$$@" > $(1)/$$name.log 2>&1; code=$$?; \
	  grep -E "^($${name%%.*}:|  )" $(1)/$$name.log | tee -a $(1)/report.txt; \
	  if [ $$code -eq 0 ]; then echo "== $$name: passed" | tee -a $(1)/report.txt; \
	  else echo "== $$name: FAILED (exit $$code, log $(1)/$$name.log)" | tee -a $(1)/report.txt; status=1; fi; \
	  echo >> $(1)/report.txt; }
endef

# All four on the routed results; every step runs, and the target fails if any did
targets:
	@mkdir -p $(TARGETS_DIR); status=0; \
	echo "Targets of $(TARGETS_DEF), $(TARGETS_NETLIST), $(TARGETS_SPEF) and $(TARGETS_BENCH_LOG)" > $(TARGETS_DIR)/report.txt; \
	echo >> $(TARGETS_DIR)/report.txt; \
	$(call targets_step,$(TARGETS_DIR)); \
	run_step slvt_share $(TARGETS_PYTHON) scripts/slvt_share.py $(TARGETS_DEF); \
	run_step utilization $(TARGETS_PYTHON) scripts/utilization.py $(TARGETS_DEF); \
	run_step load_latency $(TARGETS_PYTHON) scripts/load_latency.py $(TARGETS_BENCH_LOG); \
	for corner in SS FF; do \
	  run_step bank_slack.$$corner env SLACK_CORNER=$$corner SLACK_NETLIST=$(TARGETS_NETLIST) SLACK_SPEF=$(TARGETS_SPEF) \
	    SLACK_SDC=$(TARGETS_SDC) SLACK_PATHS=$(TARGETS_DIR)/bank_slack_paths_$$corner.rpt $(STA_RUN) scripts/bank_slack.tcl; \
	done; \
	echo "targets: report in $(TARGETS_DIR)/report.txt"; \
	exit $$status

# The same on earlier stages while the routed results are missing; the slack is an estimate
targets-dev:
	@mkdir -p $(TARGETS_DEV_DIR); status=0; \
	echo "Development run on $(TARGETS_DEV_DEF) and $(TARGETS_DEV_NETLIST) without parasitics" > $(TARGETS_DEV_DIR)/report.txt; \
	echo >> $(TARGETS_DEV_DIR)/report.txt; \
	$(call targets_step,$(TARGETS_DEV_DIR)); \
	run_step slvt_share $(TARGETS_PYTHON) scripts/slvt_share.py $(TARGETS_DEV_DEF); \
	run_step utilization $(TARGETS_PYTHON) scripts/utilization.py $(TARGETS_DEV_DEF); \
	run_step load_latency $(TARGETS_PYTHON) scripts/load_latency.py $(TARGETS_BENCH_LOG); \
	for corner in SS FF; do \
	  run_step bank_slack.$$corner env SLACK_CORNER=$$corner SLACK_ESTIMATE=1 SLACK_NETLIST=$(TARGETS_DEV_NETLIST) \
	    SLACK_SDC=$(TARGETS_SDC) SLACK_PATHS=$(TARGETS_DEV_DIR)/bank_slack_paths_$$corner.rpt $(STA_RUN) scripts/bank_slack.tcl; \
	done; \
	echo "targets-dev: report in $(TARGETS_DEV_DIR)/report.txt"; \
	exit $$status

# Each script must fail on its bad inputs, and for the reason given
define expect_fail
	expect_fail() { name=$$1; reason=$$2; shift 2; echo "targets-fault: $$name"; \
	  "$$@" > $(TARGETS_FAULT_DIR)/$$name.log 2>&1; code=$$?; \
	  grep -E "^[a-z_]+: (PASS|FAIL)" $(TARGETS_FAULT_DIR)/$$name.log; \
	  if [ $$code -ne 0 ] && grep -q -- "$$reason" $(TARGETS_FAULT_DIR)/$$name.log; then \
	    echo "targets-fault: $$name failed as it must"; \
	  else echo "targets-fault: $$name was not caught (exit $$code, log $(TARGETS_FAULT_DIR)/$$name.log)"; status=1; fi; }
endef

targets-fault:
	@mkdir -p $(TARGETS_FAULT_DIR); status=0; \
	$(expect_fail); \
	expect_fail slvt_heavy "FAIL, SLVT share 30.00%" $(TARGETS_PYTHON) scripts/slvt_share.py tests/cases/slvt_heavy.def; \
	expect_fail utilization_cut_short "FAIL, cannot measure: COMPONENTS section has no END" \
	  $(TARGETS_PYTHON) scripts/utilization.py tests/cases/utilization_cut_short.def; \
	expect_fail utilization_missing_def "FAIL, cannot measure: DEF .* not found" \
	  $(TARGETS_PYTHON) scripts/utilization.py $(TARGETS_FAULT_DIR)/absent.def; \
	expect_fail latency_slow_bank "bank 2 takes 6 cycles" $(TARGETS_PYTHON) scripts/load_latency.py tests/cases/latency_slow_bank.txt; \
	expect_fail latency_missing_bank "bank 3 has no figure" $(TARGETS_PYTHON) scripts/load_latency.py tests/cases/latency_missing_bank.txt; \
	expect_fail bank_slack_missing_spef "FAIL, cannot measure: parasitics .* not found" \
	  env SLACK_NETLIST=$(TARGETS_DEV_NETLIST) SLACK_SPEF=$(TARGETS_FAULT_DIR)/absent.spef $(STA_RUN) scripts/bank_slack.tcl; \
	expect_fail bank_slack_negative "FAIL, u_bank0 -> e4_ret: -[0-9.]* ps setup at SS" \
	  env SLACK_ESTIMATE=1 SLACK_NETLIST=$(TARGETS_DEV_NETLIST) SLACK_SDC=tests/cases/bank_slack_tight.sdc $(STA_RUN) scripts/bank_slack.tcl; \
	expect_fail bank_slack_hold "FAIL, u_bank0 -> e4_ret: -[0-9.]* ps hold at FF; .*u_bank3 -> e4_ret: -[0-9.]* ps hold at FF" \
	  env SLACK_CORNER=FF SLACK_ESTIMATE=1 SLACK_NETLIST=$(TARGETS_DEV_NETLIST) SLACK_SDC=tests/cases/bank_slack_hold_tight.sdc \
	  $(STA_RUN) scripts/bank_slack.tcl; \
	if [ $$status -eq 0 ]; then echo "targets-fault: every script failed as it must"; \
	else echo "targets-fault: a script passed a bad input"; fi; \
	exit $$status
