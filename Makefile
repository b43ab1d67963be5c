# Build of the write-set block

include tools/tools.mk
include tests/test.mk

.DEFAULT_GOAL := place

BUILD = build/flow
SDC ?= constraints/vsb_func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
NETLIST = $(BUILD)/synth/vsb.v

FLOW_COMMON = flow/common.tcl flow/settings.tcl
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/tracks.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl
LAYOUT_ENV = FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(SDC)

.PHONY: synth floorplan place global_route check_floorplan check_floorplan_fault hold_estimate ir_drop image congestion_map clean FORCE

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
global_route: $(BUILD)/global_route.odb

# Record the checksums of a stage's inputs; the stamp is rewritten only when they change
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis
$(BUILD)/synth.sum: FORCE
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL files (design.json)"; exit 1; }
	$(call stamp,$(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk)

$(NETLIST): $(BUILD)/synth.sum
	@mkdir -p $(BUILD)/synth
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.f
	$(SYNTH_RUN) -files $(BUILD)/synth/files.f -sdc $(SDC) -output $@ -report_dir $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(BUILD)/synth/synth.log

# Floorplan, macros, pins, power grid and scan flops
$(BUILD)/floorplan.sum: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC) $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(LAYOUT_ENV) $(PNR_RUN) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@grep "^flow:" $(BUILD)/floorplan.log

# Placement, scan stitching and timing repair
$(BUILD)/place.sum: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb $(SDC) $(FLOW_COMMON) $(PLACE_SCRIPTS))

$(BUILD)/place.odb: $(BUILD)/place.sum
	$(LAYOUT_ENV) $(PNR_RUN) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@grep -E "^flow:|^worst slack|^tns|^Design area" $(BUILD)/place.log

# Global route, for congestion
$(BUILD)/global_route.sum: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb $(SDC) $(FLOW_COMMON) flow/global_route.tcl flow/congestion.tcl)

$(BUILD)/global_route.odb: $(BUILD)/global_route.sum
	$(LAYOUT_ENV) $(PNR_RUN) flow/global_route.tcl > $(BUILD)/global_route.log 2>&1 || { tail -20 $(BUILD)/global_route.log; exit 1; }
	@grep -E "^flow:" $(BUILD)/global_route.log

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

# The same check must fail on a design with one macro turned
check_floorplan_fault: $(BUILD)/place.odb
	CHECK_SOURCE_DB=$(BUILD)/place.odb CHECK_DB=$(BUILD)/place_flipped.odb $(PNR_RUN) tests/cases/floorplan_flipped_macro.tcl
	@if $(LAYOUT_ENV) CHECK_DB=$(BUILD)/place_flipped.odb $(PNR_RUN) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan_fault: the check passed a turned macro"; exit 1; \
	else echo "check_floorplan_fault: the check failed as it must"; fi

# Layout picture, drawn three times larger so the cells show, then shrunk
image: $(BUILD)/place.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/place.def IMAGE_PNG=$(BUILD)/placement_large.png IMAGE_WIDTH=2700 \
	  $(PIN) openroad -no_splash -exit flow/image.tcl > $(BUILD)/image.log 2>&1 || { tail -20 $(BUILD)/image.log; exit 1; }
	python3 scripts/shrink_png.py $(BUILD)/placement_large.png doc/images/placement.png 3

# Congestion picture of the last global route
congestion_map: $(BUILD)/global_route.odb
	python3 scripts/congestion_map.py $(BUILD)/global_route.def $(BUILD)/congestion_map.csv $(BUILD)/congestion.png 2.5

clean:
	rm -rf $(BUILD)

FORCE:
