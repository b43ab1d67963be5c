# Build of the write-set block

include tools/tools.mk
include tests/test.mk
include tools/equiv.mk
include tests/scan_shift/scan_shift.mk
include tests/four_state.mk
include tests/targets.mk

.DEFAULT_GOAL := place

BUILD = build/flow
SDC ?= constraints/vsb_func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
NETLIST = $(BUILD)/synth/vsb.v

FLOW_COMMON = flow/common.tcl flow/settings.tcl
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/tracks.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS = flow/place.tcl flow/regions.tcl flow/scan_stitch.tcl
LAYOUT_ENV = FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(SDC)

.PHONY: synth floorplan place global_route cts route eco final gds handoff band_report check_floorplan check_floorplan_fault \
  clock_report hold_estimate ir_drop grid_report image layout_image \
  macro_placement macro_placement_fault pin_order pin_order_fault congestion_map ci-flow signoff clean FORCE

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
global_route: $(BUILD)/global_route.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
handoff: $(BUILD)/handoff/vsb.gds

# Record the checksums of a stage's inputs; the stamp is rewritten only when they change
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Run a layout script into its log, and note the stage's time
define run_layout
	@start=$$(date +%s); $(LAYOUT_ENV) $(PNR_RUN) $(1) > $(2) 2>&1; status=$$?; \
	  echo "$(notdir $(basename $(2))) $$(( $$(date +%s) - start )) s$$( [ $$status = 0 ] || echo ', failed')" >> $(BUILD)/stage_times.txt; \
	  [ $$status = 0 ] || { tail -20 $(2); exit 1; }
endef

# Synthesis
$(BUILD)/synth.sum: FORCE
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL files (design.json)"; exit 1; }
	$(call stamp,$(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk)

$(NETLIST): $(BUILD)/synth.sum
	@mkdir -p $(BUILD)/synth
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.f
	@start=$$(date +%s); $(SYNTH_RUN) -files $(BUILD)/synth/files.f -sdc $(SDC) -output $@ -report_dir $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }; echo "synth $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt
	@grep -E "^(cells|registers|area|worst slack)" $(BUILD)/synth/synth.log

# Floorplan, macros, pins, power grid and scan flops
$(BUILD)/floorplan.sum: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC) $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/floorplan.log)
	@grep "^flow:" $(BUILD)/floorplan.log

# Placement, scan stitching and timing repair
$(BUILD)/place.sum: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb $(SDC) $(FLOW_COMMON) $(PLACE_SCRIPTS))

$(BUILD)/place.odb: $(BUILD)/place.sum
	$(call run_layout,flow/place.tcl,$(BUILD)/place.log)
	@grep -E "^flow:|^worst slack|^tns|^Design area" $(BUILD)/place.log

# Global route, for congestion
$(BUILD)/global_route.sum: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb $(SDC) $(FLOW_COMMON) flow/global_route.tcl flow/congestion.tcl)

$(BUILD)/global_route.odb: $(BUILD)/global_route.sum
	$(call run_layout,flow/global_route.tcl,$(BUILD)/global_route.log)
	@grep -E "^flow:" $(BUILD)/global_route.log

# Band traffic by bus, spread of the units and use of the mouths, on the last global route
band_report: $(BUILD)/global_route.odb
	$(LAYOUT_ENV) REPORT_STAGE=global_route $(PNR_RUN) flow/band_report.tcl > $(BUILD)/band_report.log 2>&1 || { tail -20 $(BUILD)/band_report.log; exit 1; }
	@echo "band_report: wrote $(BUILD)/band_report.txt"

# Clock tree, with setup and hold repair at both corners
$(BUILD)/cts.sum: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb $(SDC) $(FLOW_COMMON) flow/cts.tcl flow/scan_reorder.tcl $(PNR_HOOKS))

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(call run_layout,flow/cts.tcl,$(BUILD)/cts.log)
	@grep -E "^flow:|^worst slack|^tns" $(BUILD)/cts.log

# Global and detailed routing, antennas and fill
$(BUILD)/route.sum: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb $(SDC) $(FLOW_COMMON) flow/route.tcl $(PNR_HOOKS))

$(BUILD)/route.odb: $(BUILD)/route.sum
	$(call run_layout,flow/route.tcl,$(BUILD)/route.log)
	@grep -E "^flow:|^worst slack|^tns" $(BUILD)/route.log

# Closing ECO on the routed wires: threshold swap on the paths that miss setup, hold repair, and
# routing of the cells that it added
$(BUILD)/eco.sum: $(BUILD)/route.odb FORCE
	$(call stamp,$(BUILD)/route.odb $(SDC) $(FLOW_COMMON) flow/eco.tcl flow/vt_swap.tcl $(PNR_HOOKS))

$(BUILD)/eco.odb: $(BUILD)/eco.sum
	$(call run_layout,flow/eco.tcl,$(BUILD)/eco.log)
	@grep -E "^flow:|^worst slack|^tns" $(BUILD)/eco.log

# Final database, DEF, netlist and parasitics
$(BUILD)/final.sum: $(BUILD)/eco.odb FORCE
	$(call stamp,$(BUILD)/eco.odb $(SDC) $(FLOW_COMMON) flow/final.tcl)

$(BUILD)/final.odb: $(BUILD)/final.sum
	$(call run_layout,flow/final.tcl,$(BUILD)/final.log)
	@grep -E "^flow:|^worst slack|^tns" $(BUILD)/final.log

# GDS of the routed block, merged from run-time copies of the kit's cell layouts.
# The platform ships no layout for the fakeram macros, so they stay empty cells.
PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT = $(BUILD)/kit
KIT_LEF = asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_64x256.lef fakeram7_64x28.lef fakeregfile_64x64.lef
KIT_GDS = asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/final.gds: $(BUILD)/final.odb scripts/merge_gds.py
	@mkdir -p $(KIT)
	cp $(addprefix $(PLATFORM)/lef/,$(KIT_LEF)) $(addprefix $(PLATFORM)/gds/,$(KIT_GDS)) $(PLATFORM)/KLayout/asap7.lyt $(KIT)/
	python3 scripts/merge_gds.py --def $(BUILD)/final.def --lyt $(KIT)/asap7.lyt --lef $(addprefix $(KIT)/,$(KIT_LEF)) \
	  --gds $(addprefix $(KIT)/,$(KIT_GDS)) --allow-empty '^fake' --out $@

# Hand-off views: GDS, abstract, timing views by corner, netlist, parasitics and constraints by mode.
# The timing views come from constraints without port drivers, whose delay the model would count into every arc.
HANDOFF = $(BUILD)/handoff

$(HANDOFF)/vsb.gds: $(BUILD)/final.gds flow/handoff.tcl
	@mkdir -p $(HANDOFF)
	grep -v set_driving_cell constraints/vsb_func.sdc > $(HANDOFF)/views.sdc
	$(LAYOUT_ENV) HANDOFF_CORNER=SS HANDOFF_MODE=func $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/func.log 2>&1 || { tail -20 $(HANDOFF)/func.log; exit 1; }
	$(LAYOUT_ENV) HANDOFF_CORNER=SS HANDOFF_MODE=shift FLOW_SDC=constraints/vsb_shift.sdc $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/shift.log 2>&1 \
	  || { tail -20 $(HANDOFF)/shift.log; exit 1; }
	for corner in SS TT FF; do \
	  $(LAYOUT_ENV) FLOW_SDC=$(HANDOFF)/views.sdc HANDOFF_CORNER=$$corner HANDOFF_MODE=func HANDOFF_LIBERTY=1 $(PNR_RUN) flow/handoff.tcl \
	    > $(HANDOFF)/liberty_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/liberty_$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/final.spef $(HANDOFF)/vsb.spef
	cp $(BUILD)/final.gds $@
	@ls $(HANDOFF)

# Clock tree figures over all registers at every corner: insertion, skew, slew and the macros' lead
CLOCK_STAGE ?= cts
clock_report: $(BUILD)/$(CLOCK_STAGE).odb
	@mkdir -p $(BUILD)/clock
	@for corner in TT SS FF; do \
	  $(LAYOUT_ENV) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner CLOCK_REPORT=$(BUILD)/clock/$(CLOCK_STAGE)_$$corner.txt \
	    $(PNR_RUN) flow/clock_report.tcl > $(BUILD)/clock/$(CLOCK_STAGE)_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/clock/$(CLOCK_STAGE)_$$corner.log; exit 1; }; \
	  cat $(BUILD)/clock/$(CLOCK_STAGE)_$$corner.txt; \
	done

# Hold at the macro inputs at the fast corner, before the clock tree
hold_estimate: $(BUILD)/place.odb
	$(LAYOUT_ENV) $(PNR_RUN) flow/hold_estimate.tcl > $(BUILD)/hold_estimate.log 2>&1 || { tail -20 $(BUILD)/hold_estimate.log; exit 1; }
	@grep "^flow:" $(BUILD)/hold_estimate.log

# Static IR drop of the grid on the placed design
ir_drop: $(BUILD)/place.odb
	$(LAYOUT_ENV) IR_DB=$(BUILD)/place.odb $(PNR_RUN) flow/ir_drop.tcl > $(BUILD)/ir_drop.log 2>&1 || { tail -20 $(BUILD)/ir_drop.log; exit 1; }
	@grep -E "^flow:|drop|Worstcase|Average" $(BUILD)/ir_drop.log

# Floorplan and scan targets, held against the placed design
check_floorplan: $(BUILD)/place.odb
	$(LAYOUT_ENV) CHECK_DB=$(BUILD)/place.odb $(PNR_RUN) scripts/check_floorplan.tcl

# The same check must fail on a design with one line macro turned, one with a byte-valid macro back in the band,
# one with a tag macro against its line macro and one with a chain that ends on a reset synchronizer's first stage
check_floorplan_fault: $(BUILD)/place.odb
	@status=0; for case in flipped_macro:macro_orientation valid_in_band:macro_mouth tag_touching:macro_mouth \
	  chain_on_sync:scan_chains; do \
	  name=$${case%%:*}; check=$${case##*:}; \
	  CHECK_SOURCE_DB=$(BUILD)/place.odb CHECK_DB=$(BUILD)/place_$$name.odb $(PNR_RUN) tests/cases/floorplan_$$name.tcl \
	    > $(BUILD)/check_floorplan_$$name.log 2>&1 || { tail -5 $(BUILD)/check_floorplan_$$name.log; exit 1; }; \
	  if $(LAYOUT_ENV) CHECK_DB=$(BUILD)/place_$$name.odb $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_$$name.txt 2>&1; then \
	    echo "check_floorplan_fault: $$name passed the check"; status=1; \
	  elif grep -q "^FAIL $$check:" $(BUILD)/check_floorplan_$$name.txt; then \
	    echo "check_floorplan_fault: $$name fails $$check as it must"; \
	  else echo "check_floorplan_fault: $$name failed, but not at $$check"; status=1; fi; \
	done; exit $$status

# Layout picture, drawn four times larger so the cells show, then shrunk to stay under 150 KB
image: $(BUILD)/place.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/place.def IMAGE_PNG=$(BUILD)/placement_large.png IMAGE_WIDTH=2700 \
	  $(PIN) openroad -no_splash -exit flow/image.tcl > $(BUILD)/image.log 2>&1 || { tail -20 $(BUILD)/image.log; exit 1; }
	python3 scripts/shrink_png.py $(BUILD)/placement_large.png doc/images/placement.png 4

# Picture of the routed layout: the placement above, the density of signal wire below
LAYOUT_DEF ?= $(BUILD)/final.def

# The final stage writes its DEF along with the database
$(BUILD)/final.def: $(BUILD)/final.odb ;

layout_image: $(LAYOUT_DEF) scripts/layout_picture.py scripts/def_reader.py
	@mkdir -p doc/images
	$(PIN) python3 scripts/layout_picture.py $(LAYOUT_DEF) doc/images/layout.png

# Macro placement and pin order for the chip's floorplan, from the same DEF
macro_placement: $(LAYOUT_DEF) scripts/macro_placement.py scripts/def_reader.py flow/settings.tcl
	$(PIN) python3 scripts/macro_placement.py $(LAYOUT_DEF) doc/macro_placement.csv

pin_order: $(LAYOUT_DEF) scripts/pin_order.py scripts/def_reader.py
	$(PIN) python3 scripts/pin_order.py $(LAYOUT_DEF) doc/pin_order.csv

# Each script must fail, for the reason given, on a copy of the DEF with one fault or on a missing DEF
BROKEN_DEF = $(BUILD)/broken_def

define expect_def_fail
	expect_def_fail() { script=$$1; case=$$2; reason=$$3; log=$(BROKEN_DEF)/$$script.$$case.log; def=$(BROKEN_DEF)/$$script.$$case.def; \
	  if [ $$case != def_missing ]; then $(PIN) python3 tests/cases/break_def.py $(LAYOUT_DEF) $$def $$case || exit 1; fi; \
	  $(PIN) python3 scripts/$$script.py $$def > $$log 2>&1; code=$$?; \
	  grep "FAIL" $$log; rm -f $$def; \
	  if [ $$code -ne 0 ] && grep -q -- "$$reason" $$log; then echo "$$script: $$case failed as it must"; \
	  else echo "$$script: $$case was not caught (exit $$code, log $$log)"; status=1; fi; }
endef

macro_placement_fault: $(LAYOUT_DEF) scripts/macro_placement.py scripts/def_reader.py tests/cases/break_def.py
	@mkdir -p $(BROKEN_DEF); status=0; \
	$(expect_def_fail); \
	expect_def_fail macro_placement macro_removed "found 31 macros, expected 32"; \
	expect_def_fail macro_placement macro_unnamed "u_bank1.u_way0.u_bytes.u_macro has no bank, way and part"; \
	expect_def_fail macro_placement part_missing "bank 0 way 1 has no tag macro"; \
	expect_def_fail macro_placement def_missing "DEF .* not found"; \
	if [ $$status -eq 0 ]; then echo "macro_placement_fault: every broken DEF was caught"; fi; \
	exit $$status

pin_order_fault: $(LAYOUT_DEF) scripts/pin_order.py scripts/def_reader.py tests/cases/break_def.py
	@mkdir -p $(BROKEN_DEF); status=0; \
	$(expect_def_fail); \
	expect_def_fail pin_order load_swapped "load lane 0: ld_hit\[0\] at .* um is not north of ld_data\[7\]"; \
	expect_def_fail pin_order store_east "store port off the west edge: st_valid (east)"; \
	expect_def_fail pin_order port_twice "port dr_valid appears 2 times"; \
	expect_def_fail pin_order bit_missing "bus sn_flit\[255:0\] lacks bit 100"; \
	expect_def_fail pin_order port_unplaced "port cm_credit is not placed"; \
	expect_def_fail pin_order port_unknown "port spare_out belongs to no interface"; \
	expect_def_fail pin_order def_missing "DEF .* not found"; \
	if [ $$status -eq 0 ]; then echo "pin_order_fault: every broken DEF was caught"; fi; \
	exit $$status

# Share of each signal layer's tracks in the band that the power grid takes
GRID_STAGE ?= place
grid_report: $(BUILD)/$(GRID_STAGE).odb
	$(LAYOUT_ENV) GRID_DB=$(BUILD)/$(GRID_STAGE).odb GRID_REPORT=$(BUILD)/grid_tracks.txt $(PNR_RUN) flow/grid_tracks.tcl \
	  > $(BUILD)/grid_tracks.log 2>&1 || { tail -20 $(BUILD)/grid_tracks.log; exit 1; }
	@cat $(BUILD)/grid_tracks.txt

# Congestion picture of the last global route
congestion_map: $(BUILD)/global_route.odb
	python3 scripts/congestion_map.py $(BUILD)/global_route.def $(BUILD)/congestion_map.csv $(BUILD)/congestion.png 2.5

# Flow at full size through detailed routing to the final netlist, the floorplan check, the early sign-off, the
# routed-figure check and the SLVT share of the final layout.
# Every step runs, so that one failure does not hide the next, and the target fails if any did.
ci-flow:
	@rm -f $(BUILD)/stage_times.txt; status=0; \
	$(MAKE) final || echo "ci-flow: the flow stopped before the final database, its figures are judged below"; \
	$(MAKE) check_floorplan || status=1; \
	signoff run signoff/vsb.toml --early $(BUILD)/place.def --out build/signoff/early || status=1; \
	FLOW_BUILD=$(BUILD) CHECK_PENDING=signoff/pending tclsh scripts/check_flow.tcl || status=1; \
	python3 scripts/slvt_share.py $(BUILD)/final.def || status=1; \
	cat $(BUILD)/stage_times.txt; \
	exit $$status

# Every result from the checkout to GDS and the hand-off views, the whole sign-off run, the
# project's own scripts for the targets that sign-off does not measure, the scan shift through
# every chain of the final database and the four-state run. Every part always runs, and each
# part's verdict goes to build/signoff/parts.txt.
# Four cores keep the whole run within the machine's memory at this size.
SIGNOFF_CORES ?= 4
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=
SIGNOFF_PARTS = build/signoff/parts.txt
signoff: handoff
	@mkdir -p $(dir $(SIGNOFF_PARTS)); : > $(SIGNOFF_PARTS); status=0; \
	part() { name=$$1; shift; start=$$(date +%s); \
	  if "$$@"; then verdict=passed; else verdict=FAILED; status=1; fi; \
	  echo "$$name: $$verdict in $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_PARTS); }; \
	part signoff signoff run signoff/vsb.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/vsb; \
	part targets $(MAKE) targets TARGETS_BENCH_LOG=build/signoff/vsb/bench/run.test=workload.log; \
	part scan_shift $(MAKE) scan_shift SCAN_SHIFT_DB=$(BUILD)/final.odb SCAN_SHIFT_CHAINS=$(BUILD)/scan_chains_cts.txt; \
	part four_state $(MAKE) four_state; \
	cat $(SIGNOFF_PARTS); \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
