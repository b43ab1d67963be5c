# Testbench build and runs

.DEFAULT_GOAL := all

SIG_BITS ?=
BENCH_DIR ?= build/bench$(if $(SIG_BITS),_sig$(SIG_BITS))
BENCH_CPUS ?= 4-7
BENCH_JOBS ?= $(shell taskset -c $(BENCH_CPUS) nproc)
BENCH_BIN := $(BENCH_DIR)/obj/vsb_tb

RTL ?= rtl/vsb_pkg.sv $(filter-out rtl/vsb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard models/*.sv)) $(wildcard models/ICGx1_ASAP7_75t_R.v)
BENCH_FILES := tb/vsb_model.sv tb/vsb_tb.sv

# Another SIG_BITS is built from a copy of the package with only that value changed
ifneq ($(SIG_BITS),)
BENCH_PKG := $(BENCH_DIR)/vsb_pkg.sv
BENCH_RTL := $(BENCH_PKG) $(filter-out %/vsb_pkg.sv,$(RTL))

$(BENCH_PKG): $(filter %/vsb_pkg.sv,$(RTL)) tb/bench.mk
	@mkdir -p $(dir $@)
	sed -E 's/(localparam int SIG_BITS = )[0-9]+;/\1$(SIG_BITS);/' $< > $@
	@grep -q "localparam int SIG_BITS = $(SIG_BITS);" $@ || { echo "no SIG_BITS in $<"; rm -f $@; exit 1; }
else
BENCH_RTL := $(RTL)
endif

RUNS := test=workload test=reset test=abort test=recall test=pipeline test=ring test=corners test=false_hits \
        test=random,seed=1 test=random,seed=2 test=random,seed=3 test=random,seed=4
RUN ?= $(RUNS)
PERIOD_NS ?= 0.9

VERILATOR_FLAGS := --binary --timing -j $(BENCH_JOBS) --top-module vsb_tb --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD

.PHONY: all build run four-state FORCE
all: run

build: $(BENCH_BIN)

# Record the names and checksums of the sources, so that another RTL list also rebuilds
$(BENCH_DIR)/sources.sum: $(BENCH_RTL) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(BENCH_RTL) $(MACRO_MODELS) $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_BIN): $(BENCH_DIR)/sources.sum $(BENCH_RTL) $(MACRO_MODELS) $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)/obj
	taskset -c $(BENCH_CPUS) verilator $(VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/obj -o vsb_tb \
	  $(BENCH_RTL) $(MACRO_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -40 $(BENCH_DIR)/build.log; echo "bench build failed, see $(BENCH_DIR)/build.log"; exit 1; }
	@echo "bench built: $(BENCH_BIN)"

# Each run passes only when its last line is BENCH PASS and nothing failed on the way
run: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(RUN); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(PERIOD_NS)"; \
	  log=$(BENCH_DIR)/logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  taskset -c $(BENCH_CPUS) $(BENCH_BIN) $$args > $$log 2>&1; code=$$?; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log; then \
	    printf "PASS  %-22s %6.2f s\n" $$run $$seconds; \
	  else \
	    printf "FAIL  %-22s %6.2f s  (%s)\n" $$run $$seconds $$log; \
	    grep -m 5 -e "^ERROR" -e "%Error" $$log | sed 's/^/      /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	grep -h "^FIGURE\|^RATE" $(BENCH_DIR)/logs/test=workload.log $(BENCH_DIR)/logs/test=pipeline.log \
	  $(BENCH_DIR)/logs/test=false_hits.log 2>/dev/null | sed 's/^/      /'; \
	if [ $$failed -ne 0 ]; then echo "$$failed run(s) failed"; exit 1; fi; \
	echo "every run passed"

# Same runs in the four-state simulator named by the project's tool settings
CPUS ?= $(BENCH_CPUS)
-include tools/tools.mk

four-state: $(BENCH_RTL)
	@test -n "$(SIM_RUN)" || { echo "no simulator in tools/tools.mk"; exit 1; }
	@mkdir -p $(BENCH_DIR)/four-state
	@echo $(BENCH_RTL) $(MACRO_MODELS) $(BENCH_FILES) | tr ' ' '\n' > $(BENCH_DIR)/four-state/files.f
	@failed=0; \
	for run in $(RUN); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(PERIOD_NS)"; \
	  log=$(BENCH_DIR)/four-state/$$run.log; \
	  $(SIM_RUN) -f $(BENCH_DIR)/four-state/files.f --top vsb_tb $$args > $$log 2>&1; \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "PASS  %-22s four-state\n" $$run; \
	  else \
	    printf "FAIL  %-22s four-state (%s)\n" $$run $$log; \
	    grep -m 3 "^ERROR" $$log | sed 's/^/      /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$$failed run(s) failed in the four-state simulator"; exit 1; fi

FORCE:
