DESIGN := frondelite_ct
BUILD_DIR := build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export BUILD_DIR PLATFORM_DIR

include tools/flow.mk

RTL := $(sort $(wildcard rtl/*.v))
FUNC_SDC := constraints/$(DESIGN).func.sdc
SETTINGS := flow/settings.tcl $(wildcard flow/outline.tcl) $(TOOL_SETTINGS)

.PHONY: synth floorplan pdn place report check-floorplan check-floorplan-bad ci-flow FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb
report: $(BUILD_DIR)/reports/place.setup.rpt $(BUILD_DIR)/place.png

ci-flow: check-floorplan check-floorplan-bad

# stage inputs
INPUTS_synth := $(RTL) $(FUNC_SDC) tools/synth.tcl $(SETTINGS)
INPUTS_floorplan := $(BUILD_DIR)/synth.v $(FUNC_SDC) flow/floorplan.tcl $(SETTINGS)
INPUTS_pdn := $(BUILD_DIR)/floorplan.odb flow/pdn.tcl $(SETTINGS)
INPUTS_scan := $(BUILD_DIR)/pdn.odb flow/scan_swap.tcl $(SETTINGS)
INPUTS_place := $(BUILD_DIR)/scan.odb $(FUNC_SDC) flow/place.tcl flow/scan_stitch.tcl $(SETTINGS)
INPUTS_report := $(BUILD_DIR)/place.odb $(FUNC_SDC) flow/report.tcl $(SETTINGS)
INPUTS_picture := $(BUILD_DIR)/place.def flow/picture.tcl $(SETTINGS)

# A stage runs again when the content of an input changes, not its date:
# its sums file is rewritten only when a checksum differs.
.SECONDEXPANSION:
$(BUILD_DIR)/%.sums: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each stage keeps its log; a failure shows the end of it.
run = $(1) > $(BUILD_DIR)/$(2).log 2>&1 || { tail -30 $(BUILD_DIR)/$(2).log; exit 1; }

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sums
	$(call run,$(SYNTHESIZE) $(FUNC_SDC) $(RTL),synth)
	@grep -E '^(cells|registers|area|SLVT) ' $(BUILD_DIR)/synth.log

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.sums
	$(call run,$(LAYOUT) flow/floorplan.tcl,floorplan)
	@grep '^outline:' $(BUILD_DIR)/floorplan.log

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.sums
	$(call run,$(LAYOUT) flow/pdn.tcl,pdn)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.sums
	$(call run,$(LAYOUT) flow/scan_swap.tcl,scan)

$(BUILD_DIR)/place.odb $(BUILD_DIR)/place.def &: $(BUILD_DIR)/place.sums
	$(call run,$(LAYOUT) flow/place.tcl,place)

$(BUILD_DIR)/reports/place.setup.rpt: $(BUILD_DIR)/report.sums
	$(call run,$(LAYOUT) flow/report.tcl,report)
	@grep -E '^(worst slack|wns|tns|Design area|cells) ' $(BUILD_DIR)/report.log

$(BUILD_DIR)/place.png: $(BUILD_DIR)/picture.sums
	$(call run,$(DRAW) flow/picture.tcl,picture)

# floorplan and scan targets
check-floorplan: $(BUILD_DIR)/place.def
	python3 flow/check_floorplan.py $(BUILD_DIR)/floorplan.def $(BUILD_DIR)/place.def

check-floorplan-bad: $(BUILD_DIR)/place.def
	python3 tests/cases/floorplan/north_pin.py $(BUILD_DIR)/place.def $(BUILD_DIR)/tests/north_pin.def
	@if python3 flow/check_floorplan.py $(BUILD_DIR)/floorplan.def $(BUILD_DIR)/tests/north_pin.def \
	    > $(BUILD_DIR)/tests/north_pin.log 2>&1; then \
	  echo "check_floorplan passed a pin on the north edge"; exit 1; \
	fi
	@grep -q '^FAIL pins ' $(BUILD_DIR)/tests/north_pin.log
	@echo "check_floorplan caught the pin on the north edge"
