# hand-off views of the repaired block
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift

# The views come from the repaired database, which make rebuilds first when
# an input of the flow has changed. An ECO gives its own folder and stage.
VIEWS_SOURCE := $(BUILD_DIR)
VIEWS_STAGE ?= repair
export VIEWS_STAGE
INPUTS_views_layout := $(VIEWS_SOURCE)/$(VIEWS_STAGE).odb flow/views.tcl $(SETTINGS)
INPUTS_views_timing := $(VIEWS_SOURCE)/$(VIEWS_STAGE).odb $(VIEWS_SOURCE)/$(VIEWS_STAGE).spef flow/views_timing.tcl $(TIMING) $(SETTINGS)
INPUTS_views_copies := $(VIEWS_SOURCE)/$(VIEWS_STAGE).gds $(VIEWS_SOURCE)/$(VIEWS_STAGE).spef

VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v .pg.v) $(VIEWS_DIR)/straps.rpt
VIEWS_TIMING := $(VIEWS_DIR)/$(DESIGN).model.sdc \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/clocks.$(corner).rpt) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sdc/$(DESIGN).$(mode).$(corner).sdc))
VIEWS_COPIES := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).spef

.PHONY: views check-handoff check-handoff-bad
views: $(VIEWS_LAYOUT) $(VIEWS_TIMING) $(VIEWS_COPIES)

$(VIEWS_LAYOUT) &: $(BUILD_DIR)/views_layout.sums
	@mkdir -p $(VIEWS_DIR)
	$(call run,VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) flow/views.tcl,views_layout)
	@grep '^views:' $(BUILD_DIR)/views_layout.log

# one session for each corner, as a model written with several corners
# loaded takes the slow corner's clock to output
$(VIEWS_TIMING) &: $(BUILD_DIR)/views_timing.sums
	@mkdir -p $(VIEWS_DIR)/sdc
	sed '/^set_driving_cell/d' $(FUNC_SDC) > $(VIEWS_DIR)/$(DESIGN).model.sdc
	@for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner $(LAYOUT) flow/views_timing.tcl \
	    > $(BUILD_DIR)/views_timing.$$corner.log 2>&1 \
	    || { tail -30 $(BUILD_DIR)/views_timing.$$corner.log; exit 1; }; \
	  grep '^views:' $(BUILD_DIR)/views_timing.$$corner.log; \
	done

# The extraction rules hold one corner, so the flow's SPEF serves every corner.
$(VIEWS_COPIES) &: $(BUILD_DIR)/views_copies.sums
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/$(VIEWS_STAGE).gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/$(VIEWS_STAGE).spef $(VIEWS_DIR)/$(DESIGN).spef

# views against each other and against flat timing of the routed block
HANDOFF_DIR := $(CHECKS_DIR)/handoff
PYTHON_EXE ?= python3
LAYER_MAP = $(call setting,layer_map)
HANDOFF_FLAT := $(foreach corner,$(VIEWS_CORNERS),$(HANDOFF_DIR)/flat.$(corner).txt)

# flat timing of each port's worst path, one session for each corner
$(HANDOFF_FLAT) &: $(VIEWS_TIMING) checks/handoff_flat.tcl
	@mkdir -p $(HANDOFF_DIR)
	@for corner in $(VIEWS_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_SDC=$(VIEWS_DIR)/$(DESIGN).model.sdc HANDOFF_OUT=$(HANDOFF_DIR)/flat.$$corner.txt \
	    $(LAYOUT) checks/handoff_flat.tcl > $(HANDOFF_DIR)/flat.$$corner.log 2>&1 \
	    || { rm -f $(HANDOFF_DIR)/flat.$$corner.txt; tail -20 $(HANDOFF_DIR)/flat.$$corner.log; exit 1; }; \
	done

check-handoff: views $(HANDOFF_FLAT)
	@$(call check,$(PYTHON_EXE) checks/check_handoff.py $(VIEWS_DIR) $(HANDOFF_DIR) $(LAYER_MAP),$(HANDOFF_DIR)/check.log)

check-handoff-bad: views $(HANDOFF_FLAT)
	python3 tests/cases/checks/moved_pin.py $(VIEWS_DIR) $(CASES_DIR)/handoff
	@if $(PYTHON_EXE) checks/check_handoff.py $(CASES_DIR)/handoff $(HANDOFF_DIR) $(LAYER_MAP) \
	    > $(CASES_DIR)/handoff.log 2>&1; then \
	  echo "check-handoff: passed a bad input"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) |^  ' $(CASES_DIR)/handoff.log
	@test $$(grep -cE '^FAIL (pin shapes|setup ss) ' $(CASES_DIR)/handoff.log) -eq 2
	@echo "check-handoff: failed on the moved pin and the changed arc, as it must"

# pin and strap tables of the integration guide, from the views
.PHONY: pin-table
pin-table: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/straps.rpt
	python3 flow/pin_table.py $^ doc/integration_pins.rst
