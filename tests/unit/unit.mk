# Unit tests

# Paths are relative to the repository root
BUILD := build/unit
JOBS ?= 4
VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(JOBS)

PACKAGE := rtl/vsb_pkg.sv
GATE := models/ICGx1_ASAP7_75t_R.v rtl/vsb_icg.sv

SOURCES_fakeram7_64x256 := models/fakeram7_64x256.sv
SOURCES_fakeram7_64x28 := models/fakeram7_64x28.sv
SOURCES_fakeregfile_64x64 := models/fakeregfile_64x64.sv
SOURCES_vsb_icg := $(GATE)
SOURCES_vsb_sync := rtl/vsb_sync.sv
SOURCES_vsb_reset_sync := rtl/vsb_reset_sync.sv
SOURCES_vsb_way_mem := models/fakeram7_64x256.sv models/fakeram7_64x28.sv models/fakeregfile_64x64.sv \
	rtl/vsb_ram_line.sv rtl/vsb_ram_tag.sv rtl/vsb_ram_valid.sv rtl/vsb_way_mem.sv
SOURCES_vsb_hash := $(PACKAGE) rtl/vsb_hash.sv
SOURCES_vsb_sig_bank := $(PACKAGE) $(GATE) rtl/vsb_sig_bank.sv
SOURCES_vsb_ring_node := $(PACKAGE) $(GATE) rtl/vsb_sync.sv rtl/vsb_reset_sync.sv rtl/vsb_regs.sv rtl/vsb_ring_node.sv

TESTS ?= fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64 vsb_icg vsb_sync vsb_reset_sync \
	vsb_way_mem vsb_hash vsb_sig_bank vsb_ring_node

# Build with at most JOBS threads, one test at a time
.NOTPARALLEL:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: all clean

all: $(TESTS:%=run-%)
	@echo "unit: all $(words $(TESTS)) tests passed"

run-%: $(BUILD)/%/simulation
	@echo "unit: running $*_tb"
	@$<

$(BUILD)/%/simulation: $$(SOURCES_$$*) tests/unit/%_tb.sv tests/unit/unit.mk
	@echo "unit: building $*_tb"
	@$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BUILD)/$* --top-module $*_tb -o simulation \
		$(SOURCES_$*) tests/unit/$*_tb.sv > $(BUILD)/$*.build.log 2>&1 \
		|| { cat $(BUILD)/$*.build.log; exit 1; }

clean:
	rm -rf $(BUILD)
