DESIGN := frondelite_ct
BUILD_DIR := build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export BUILD_DIR PLATFORM_DIR

include tools/flow.mk
include tools/logs.mk

RTL := $(sort $(wildcard rtl/*.v))
FUNC_SDC := constraints/$(DESIGN).func.sdc
SETTINGS := flow/settings.tcl $(wildcard flow/outline.tcl) $(TOOL_SETTINGS)

.PHONY: synth floorplan pdn spares place report check-floorplan check-floorplan-bad ci-flow FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
spares: $(BUILD_DIR)/spares.odb
place: $(BUILD_DIR)/place.odb
report: $(BUILD_DIR)/reports/place.setup.rpt $(BUILD_DIR)/place.png

ci-flow: check-floorplan check-floorplan-bad

# stage inputs
INPUTS_synth := $(RTL) $(FUNC_SDC) tools/synth.tcl $(SETTINGS)
INPUTS_floorplan := $(BUILD_DIR)/synth.v $(FUNC_SDC) flow/floorplan.tcl flow/pins.tcl $(SETTINGS)
INPUTS_pdn := $(BUILD_DIR)/floorplan.odb flow/pdn.tcl $(SETTINGS)
INPUTS_scan := $(BUILD_DIR)/pdn.odb flow/scan_swap.tcl $(SETTINGS)
INPUTS_spares := $(BUILD_DIR)/scan.odb flow/spares.tcl flow/spare_groups.tcl $(SETTINGS)
INPUTS_place := $(BUILD_DIR)/spares.odb $(FUNC_SDC) flow/place.tcl flow/scan_stitch.tcl $(SETTINGS)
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

$(BUILD_DIR)/spares.odb $(BUILD_DIR)/spares.def &: $(BUILD_DIR)/spares.sums
	$(call run,$(LAYOUT) flow/spares.tcl,spares)
	@grep '^spares:' $(BUILD_DIR)/spares.log

$(BUILD_DIR)/place.odb $(BUILD_DIR)/place.def &: $(BUILD_DIR)/place.sums
	$(call run,$(LAYOUT) flow/place.tcl,place)

$(BUILD_DIR)/reports/place.setup.rpt: $(BUILD_DIR)/report.sums
	$(call run,$(LAYOUT) flow/report.tcl,report)
	@grep -E '^(worst slack|wns|tns|Design area|cells) ' $(BUILD_DIR)/report.log

$(BUILD_DIR)/place.png: $(BUILD_DIR)/picture.sums
	$(call run,$(DRAW) flow/picture.tcl,picture)

# layout from the clock tree to GDS
LAYOUT_STAGE := repair
STREAM = klayout -zz -r flow/stream.py -rd inputs=
TIMING := flow/timing.tcl $(FUNC_SDC) constraints/$(DESIGN).shift.sdc

.PHONY: cts groute route final repair layout reports
cts: $(BUILD_DIR)/cts.odb
groute: $(BUILD_DIR)/groute.guide
route: $(BUILD_DIR)/route.odb
final: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.png
repair: $(BUILD_DIR)/repair.gds
# the whole flow, synthesis to the repaired GDS
layout: $(BUILD_DIR)/repair.gds
reports: $(BUILD_DIR)/reports/summary.rpt

INPUTS_cts := $(BUILD_DIR)/place.odb $(TIMING) flow/cts.tcl $(SETTINGS)
INPUTS_route := $(BUILD_DIR)/cts.odb $(TIMING) flow/route.tcl flow/route_setup.tcl flow/keepout.tcl $(SETTINGS)
INPUTS_groute := $(BUILD_DIR)/cts.odb $(TIMING) flow/groute.tcl flow/route_setup.tcl flow/keepout.tcl $(SETTINGS)
INPUTS_final := $(BUILD_DIR)/route.odb $(TIMING) flow/final.tcl flow/stream.tcl $(SETTINGS)
INPUTS_repair := $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(TIMING) flow/repair.tcl flow/keepout.tcl flow/stream.tcl $(SETTINGS)
INPUTS_stream_final := $(BUILD_DIR)/final.def $(BUILD_DIR)/final.stream flow/stream.py
INPUTS_stream_repair := $(BUILD_DIR)/repair.def $(BUILD_DIR)/repair.stream flow/stream.py
INPUTS_picture_final := $(BUILD_DIR)/final.def flow/final_picture.tcl $(SETTINGS)
INPUTS_reports := $(BUILD_DIR)/$(LAYOUT_STAGE).odb $(BUILD_DIR)/$(LAYOUT_STAGE).spef $(TIMING) \
  flow/reports.tcl flow/layout_report.tcl flow/spare_report.tcl flow/spare_groups.tcl $(SETTINGS)

$(BUILD_DIR)/cts.odb $(BUILD_DIR)/cts.def &: $(BUILD_DIR)/cts.sums
	$(call run,$(LAYOUT) flow/cts.tcl,cts)
	@grep -E '^(worst slack|tns) ' $(BUILD_DIR)/cts.log

$(BUILD_DIR)/route.odb $(BUILD_DIR)/route.def &: $(BUILD_DIR)/route.sums
	$(call run,$(LAYOUT) flow/route.tcl,route)
	@grep -E '$(ROUTE_LOG_LINES)' $(BUILD_DIR)/route.log | tail -2

# the first global route alone, to judge a floorplan or placement
$(BUILD_DIR)/groute.guide: $(BUILD_DIR)/groute.sums
	$(call run,$(LAYOUT) flow/groute.tcl,groute)
	@grep -E '$(OVERFLOW_LOG_LINE)|^worst slack' $(BUILD_DIR)/groute.log

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef $(BUILD_DIR)/final.stream &: $(BUILD_DIR)/final.sums
	$(call run,$(LAYOUT) flow/final.tcl,final)
	@grep -E '^(worst slack|tns) ' $(BUILD_DIR)/final.log

$(BUILD_DIR)/repair.odb $(BUILD_DIR)/repair.def $(BUILD_DIR)/repair.v $(BUILD_DIR)/repair.spef $(BUILD_DIR)/repair.stream &: $(BUILD_DIR)/repair.sums
	$(call run,$(LAYOUT) flow/repair.tcl,repair)
	@grep -E '^(repair:|worst slack)' $(BUILD_DIR)/repair.log

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/stream_final.sums
	$(call run,$(STREAM)$(BUILD_DIR)/final.stream,stream_final)

$(BUILD_DIR)/repair.gds: $(BUILD_DIR)/stream_repair.sums
	$(call run,$(STREAM)$(BUILD_DIR)/repair.stream,stream_repair)

$(BUILD_DIR)/final.png: $(BUILD_DIR)/picture_final.sums
	$(call run,$(DRAW) flow/final_picture.tcl,picture_final)

# one session for each mode and corner, as sign-off times them
REPORT_RUNS := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode).$(corner)))
$(BUILD_DIR)/reports/summary.rpt: $(BUILD_DIR)/reports.sums
	$(call run,REPORT_STAGE=$(LAYOUT_STAGE) $(LAYOUT) flow/layout_report.tcl,reports)
	@for run in $(REPORT_RUNS); do \
	  REPORT_STAGE=$(LAYOUT_STAGE) REPORT_MODE=$${run%.*} REPORT_CORNER=$${run#*.} \
	    $(LAYOUT) flow/reports.tcl > $(BUILD_DIR)/reports.$$run.log 2>&1 \
	    || { tail -30 $(BUILD_DIR)/reports.$$run.log; exit 1; }; \
	done
	$(call run,REPORT_STAGE=$(LAYOUT_STAGE) $(LAYOUT) flow/spare_report.tcl,reports.spares)
	cat $(BUILD_DIR)/reports/$(LAYOUT_STAGE).layout.rpt \
	  $(foreach run,$(REPORT_RUNS),$(BUILD_DIR)/reports/$(LAYOUT_STAGE).$(run).rpt) $(BUILD_DIR)/reports/spares.rpt > $@
	@cat $@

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
	python3 tests/cases/floorplan/wide_outline.py $(BUILD_DIR)/floorplan.def $(BUILD_DIR)/tests/wide_outline.def
	@if python3 flow/check_floorplan.py $(BUILD_DIR)/tests/wide_outline.def $(BUILD_DIR)/place.def \
	    > $(BUILD_DIR)/tests/wide_outline.log 2>&1; then \
	  echo "check_floorplan passed a die that is not 4:1"; exit 1; \
	fi
	@grep '^FAIL outline ' $(BUILD_DIR)/tests/wide_outline.log
	@echo "check_floorplan caught the die that is not 4:1"
	python3 tests/cases/floorplan/facing_tables.py $(BUILD_DIR)/place.def $(BUILD_DIR)/tests/facing_tables.def
	@if python3 flow/check_floorplan.py $(BUILD_DIR)/floorplan.def $(BUILD_DIR)/tests/facing_tables.def \
	    > $(BUILD_DIR)/tests/facing_tables.log 2>&1; then \
	  echo "check_floorplan passed two queue tables facing one channel"; exit 1; \
	fi
	@grep '^FAIL channels ' $(BUILD_DIR)/tests/facing_tables.log
	@echo "check_floorplan caught the queue tables facing one channel"

# project checks
CHECKS_DIR := $(BUILD_DIR)/checks
CASES_DIR := $(CHECKS_DIR)/cases
# the checks read the database that sign-off reads, the repaired one once it exists
CHECK_DB = $(firstword $(wildcard $(BUILD_DIR)/repair.odb $(BUILD_DIR)/final.odb) $(BUILD_DIR)/place.odb)
CHECK_NETLIST = $(firstword $(wildcard $(BUILD_DIR)/repair.v $(BUILD_DIR)/final.v) $(CHECKS_DIR)/place.v)
BUS_DB = $(firstword $(wildcard $(BUILD_DIR)/repair.odb $(BUILD_DIR)/final.odb $(BUILD_DIR)/route.odb $(BUILD_DIR)/cts.odb) $(BUILD_DIR)/place.odb)
MODELS := $(sort $(wildcard models/*.v))
TESTBENCH := tb/ct_reference.sv tb/frondelite_ct_tb.sv
setting = $(shell echo 'source flow/settings.tcl; puts $$$(1)' | BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) tclsh)

EQUIV_TOP := $(DESIGN)
EQUIV_CLOCKS := clk ring_clk
EQUIV_HOLD := scan_en=0 scan_mode=0
EQUIV_CUT_OUTPUTS := scan_out
export EQUIV_TOP EQUIV_CLOCKS EQUIV_HOLD EQUIV_CUT_OUTPUTS

.PHONY: check-flow check-flow-bad equiv equiv-bad check-scan check-scan-bad check-xprop check-xprop-bad \
  check-views check-views-bad check-targets check-targets-bad check-latency check-latency-bad \
  check-bus-plan check-bus-plan-bad check-congestion check-spares check-spares-bad check-revision check-revision-bad bench-id-bad hand-mutants \
  hand-mutants-bad ci

# A check prints its own lines from its log, and its exit status decides.
check = mkdir -p $(dir $(2)); $(1) > $(2) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|N/A) |^  ' $(2) || tail -20 $(2); exit $$status
# A bad input must fail its check, with the line named.
expect_fail = mkdir -p $(dir $(2)); if $(1) > $(2) 2>&1; then \
  grep -E '^(PASS|FAIL|N/A) ' $(2); echo "$(3): passed a bad input"; exit 1; fi; \
  grep -E '^FAIL $(4)' $(2) && echo "$(3): failed on the bad input, as it must"

# netlists and models for simulation
$(CHECKS_DIR)/place.v: $(BUILD_DIR)/place.odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	$(call run,$(LAYOUT) checks/write_netlist.tcl,checks/place.v)

$(CHECKS_DIR)/cells.v: tools/flow.mk flow/settings.tcl
	@mkdir -p $(@D)
	@$(call write_cell_models,$@,$(call setting,liberty_files)) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# the layout resizes clock gates, and each size gets the wrapper's model
$(CHECKS_DIR)/clock_gates.v: $(CHECK_NETLIST) models/ICGx1_ASAP7_75t_R.v
	@grep -o 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' $< | sort -u | grep -vx ICGx1_ASAP7_75t_R \
	  | while read cell; do sed "s/ICGx1_ASAP7_75t_R/$$cell/" models/ICGx1_ASAP7_75t_R.v; done > $@

$(CHECKS_DIR)/netlist.f: $(CHECK_NETLIST) $(CHECKS_DIR)/cells.v $(CHECKS_DIR)/clock_gates.v $(MODELS)
	@printf '%s\n' $^ > $@

# flow checks of the placed layout, run by the report stage
report: check-flow

check-flow: $(BUILD_DIR)/place.odb
	@$(call check,CHECK_DB=$(BUILD_DIR)/place.odb CHECK_SDC=$(FUNC_SDC) $(LAYOUT) checks/flow_checks.tcl,$(CHECKS_DIR)/flow.log)

check-flow-bad: $(BUILD_DIR)/place.odb
	@mkdir -p $(CASES_DIR)
	python3 tests/cases/checks/loose_constraints.py $(FUNC_SDC) $(CASES_DIR)/loose.sdc
	CASE_DB=$(CASES_DIR)/broken.odb $(LAYOUT) tests/cases/checks/broken_layout.tcl > $(CASES_DIR)/broken.log 2>&1
	@if CHECK_DB=$(CASES_DIR)/broken.odb CHECK_SDC=$(CASES_DIR)/loose.sdc $(LAYOUT) checks/flow_checks.tcl \
	    > $(CASES_DIR)/flow.log 2>&1; then \
	  echo "check-flow: passed a bad input"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) |^  ' $(CASES_DIR)/flow.log
	@test $$(grep -cE '^FAIL (endpoints|constraints|macros|supplies) ' $(CASES_DIR)/flow.log) -eq 4
	@echo "check-flow: failed on each of the four faults, as it must"

# equivalence of the placed netlist with the RTL
equiv: $(CHECKS_DIR)/place.v
	@$(call equivalence,$(CHECKS_DIR)/equiv,$(CHECKS_DIR)/place.v)

equiv-bad: $(CHECKS_DIR)/place.v
	@mkdir -p $(CASES_DIR)
	python3 tests/cases/checks/inverted_output.py $(CHECKS_DIR)/place.v $(CASES_DIR)/inverted.v
	@$(call expect_fail,$(call equivalence,$(CASES_DIR)/equiv,$(CASES_DIR)/inverted.v),$(CASES_DIR)/equiv.log,equiv,equivalence)

# the REVISION tie cells of ID in the synthesized netlist
check-revision: $(BUILD_DIR)/synth.v
	@$(call check,python3 checks/revision_cells.py $< rtl/ct_ring_registers.v,$(CHECKS_DIR)/revision.log)

check-revision-bad: $(BUILD_DIR)/synth.v
	@mkdir -p $(CASES_DIR)
	python3 tests/cases/checks/folded_revision.py $< $(CASES_DIR)/folded_revision.v
	@$(call expect_fail,python3 checks/revision_cells.py $(CASES_DIR)/folded_revision.v rtl/ct_ring_registers.v,$(CASES_DIR)/revision.log,check-revision,bit)

# the testbench's id run on RTL whose REVISION names another release
bench-id-bad:
	@mkdir -p $(CASES_DIR)
	python3 tests/cases/checks/old_revision.py rtl $(CASES_DIR)/old_revision
	@printf '%s\n' $(TESTBENCH) $(CASES_DIR)/old_revision/*.v $(MODELS) > $(CASES_DIR)/old_revision.f
	@if $(call simulate,$(CASES_DIR)/old_revision.f,frondelite_ct_tb,+test=id +seed=1) \
	    > $(CASES_DIR)/old_revision.log 2>&1; then \
	  echo "bench-id: passed a bad input"; exit 1; \
	fi
	@grep -m 4 '^BENCH FAIL.* ID .*expected 43540014' $(CASES_DIR)/old_revision.log
	@echo "bench-id: failed on REVISION 0x13, as it must"

# hand-written mutants of the lines changed since release 1.2, each of which a run must kill
HAND_MUTANTS := python3 checks/mutants.py --work $(CHECKS_DIR)/mutants \
  --simulate '$(call simulate,{files},frondelite_ct_tb,{plusargs})'

hand-mutants:
	@$(call check,$(HAND_MUTANTS),$(CHECKS_DIR)/mutants.log)

hand-mutants-bad:
	@$(call expect_fail,$(HAND_MUTANTS) --only equivalent,$(CASES_DIR)/mutants.log,hand-mutants,equivalent)

# scan shift through every chain of the netlist
check-scan: $(CHECKS_DIR)/netlist.f
	printf '%s\n' checks/scan_tb.sv '-f $(CHECKS_DIR)/netlist.f' > $(CHECKS_DIR)/scan.f
	@$(call simulate,$(CHECKS_DIR)/scan.f,scan_tb,) > $(CHECKS_DIR)/scan.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan.log; exit 1; }
	@python3 checks/scan_chains.py $(BUILD_DIR)/scan_chains.rpt $(CHECKS_DIR)/scan.log

check-scan-bad: check-scan
	python3 tests/cases/checks/short_chain.py $(BUILD_DIR)/scan_chains.rpt $(CASES_DIR)/scan_chains.rpt
	@$(call expect_fail,python3 checks/scan_chains.py $(CASES_DIR)/scan_chains.rpt $(CHECKS_DIR)/scan.log,$(CASES_DIR)/scan.log,check-scan,chain)

# four-state reset of the RTL and of the netlist
check-xprop: $(CHECKS_DIR)/netlist.f
	printf '%s\n' checks/xprop_tb.sv $(RTL) $(MODELS) > $(CHECKS_DIR)/xprop_rtl.f
	printf '%s\n' checks/xprop_tb.sv '-f $(CHECKS_DIR)/netlist.f' > $(CHECKS_DIR)/xprop_netlist.f
	@$(call check,$(call simulate,$(CHECKS_DIR)/xprop_rtl.f,xprop_tb,+run=rtl),$(CHECKS_DIR)/xprop_rtl.log)
	@$(call check,$(call simulate,$(CHECKS_DIR)/xprop_netlist.f,xprop_tb,+run=netlist),$(CHECKS_DIR)/xprop_netlist.log)

check-xprop-bad:
	python3 tests/cases/checks/lost_reset.py rtl $(CASES_DIR)/rtl
	printf '%s\n' checks/xprop_tb.sv $(CASES_DIR)/rtl/*.v $(MODELS) > $(CASES_DIR)/xprop.f
	@$(call expect_fail,$(call simulate,$(CASES_DIR)/xprop.f,xprop_tb,+run=rtl),$(CASES_DIR)/xprop.log,check-xprop,)

# macro views without internal power
check-views: $(CHECK_DB)
	@python3 checks/macro_views.py $(CHECKS_DIR)/views
	@python3 checks/check_views.py $(CHECKS_DIR)/views $(CHECK_DB:.odb=.def)

check-views-bad: check-views
	python3 tests/cases/checks/changed_arc.py $(CHECKS_DIR)/views $(CASES_DIR)/views
	@$(call expect_fail,python3 checks/check_views.py $(CASES_DIR)/views $(CHECK_DB:.odb=.def),$(CASES_DIR)/views.log,check-views,fake)

# layout targets that sign-off does not measure
check-targets: $(CHECK_DB)
	@$(call check,CHECK_DB=$(CHECK_DB) $(LAYOUT) checks/targets.tcl,$(CHECKS_DIR)/targets.log)

check-targets-bad: $(CHECK_DB)
	@mkdir -p $(CASES_DIR)
	CHECK_DB=$(CHECK_DB) CASE_DB=$(CASES_DIR)/slvt.odb $(LAYOUT) tests/cases/checks/slvt_cells.tcl > $(CASES_DIR)/slvt.log 2>&1
	@$(call expect_fail,CHECK_DB=$(CASES_DIR)/slvt.odb $(LAYOUT) checks/targets.tcl,$(CASES_DIR)/targets.log,check-targets,SLVT)
	@for fault in unread inverted late early unclocked; do \
	  CHECK_DB=$(CHECK_DB) CASE_DB=$(CASES_DIR)/clock_$$fault.odb CLOCK_FAULT=$$fault $(LAYOUT) \
	    tests/cases/checks/clock_faults.tcl > $(CASES_DIR)/clock_$$fault.log 2>&1 || { tail -20 $(CASES_DIR)/clock_$$fault.log; exit 1; }; \
	  grep '^clock_faults: ' $(CASES_DIR)/clock_$$fault.log; \
	done
	@$(call expect_fail,CHECK_DB=$(CASES_DIR)/clock_unread.odb $(LAYOUT) checks/targets.tcl,$(CASES_DIR)/targets_unread.log,check-targets (unread clock pin),clock (insertion|skew) clk .* [0-9]+ of [0-9]+ pins read)
	@$(call expect_fail,CHECK_DB=$(CASES_DIR)/clock_inverted.odb $(LAYOUT) checks/targets.tcl,$(CASES_DIR)/targets_inverted.log,check-targets (no clock pin read),clock (insertion|skew) clk [a-z]+ +no figure. 0 of [0-9]+ pins read)
	@$(call expect_fail,CHECK_DB=$(CASES_DIR)/clock_late.odb $(LAYOUT) checks/targets.tcl,$(CASES_DIR)/targets_late.log,check-targets (late clock root),clock insertion clk (tt|ff) +[0-9])
	@$(call expect_fail,CHECK_DB=$(CASES_DIR)/clock_early.odb $(LAYOUT) checks/targets.tcl,$(CASES_DIR)/targets_early.log,check-targets (early clock pin),clock skew clk)
	@$(call expect_fail,CHECK_DB=$(CASES_DIR)/clock_unclocked.odb $(LAYOUT) checks/targets.tcl,$(CASES_DIR)/targets_unclocked.log,check-targets (clock pin without a clock),clock on every clock pin +1 of)

# latency of the netlist in the testbench's ring and fences runs
check-latency: $(CHECKS_DIR)/netlist.f
	printf '%s\n' $(TESTBENCH) '-f $(CHECKS_DIR)/netlist.f' > $(CHECKS_DIR)/latency.f
	@for run in ring fences; do \
	  $(call simulate,$(CHECKS_DIR)/latency.f,frondelite_ct_tb,+test=$$run +seed=1) > $(CHECKS_DIR)/latency.$$run.log 2>&1; \
	done; \
	python3 checks/latency.py $(CHECKS_DIR)/latency.ring.log $(CHECKS_DIR)/latency.fences.log

# check-latency fails while any figure misses its bound, so the bad inputs are
# made from the logs that it leaves instead of depending on it
check-latency-bad:
	python3 tests/cases/checks/slow_completion.py $(CHECKS_DIR)/latency.ring.log $(CASES_DIR)/latency.ring.log
	@$(call expect_fail,python3 checks/latency.py $(CASES_DIR)/latency.ring.log $(CHECKS_DIR)/latency.fences.log,$(CASES_DIR)/latency.ring.out,check-latency,ack_latency)
	python3 tests/cases/checks/lost_fence_figure.py $(CHECKS_DIR)/latency.fences.log $(CASES_DIR)/latency.fences.log
	@$(call expect_fail,python3 checks/latency.py $(CHECKS_DIR)/latency.ring.log $(CASES_DIR)/latency.fences.log,$(CASES_DIR)/latency.fences.out,check-latency,fence_empty_latency_cycles +figure missing)

# long buses against the bus plan
check-bus-plan: $(BUS_DB)
	@$(call check,CHECK_DB=$(BUS_DB) $(LAYOUT) checks/bus_plan.tcl,$(CHECKS_DIR)/bus_plan.log)

check-bus-plan-bad: $(BUS_DB)
	@mkdir -p $(CASES_DIR)
	CHECK_DB=$(BUS_DB) CASE_DB=$(CASES_DIR)/station.odb $(LAYOUT) tests/cases/checks/moved_station.tcl > $(CASES_DIR)/station.log 2>&1
	@$(call expect_fail,CHECK_DB=$(CASES_DIR)/station.odb $(LAYOUT) checks/bus_plan.tcl,$(CASES_DIR)/bus_plan.log,check-bus-plan,issue u_station_append)

# spare groups in every layout stage from placement on
SPARE_STAGES := place cts route final repair
check-spares: $(BUILD_DIR)/place.odb
	@mkdir -p $(CHECKS_DIR); status=0; \
	for stage in $(SPARE_STAGES); do \
	  [ -f $(BUILD_DIR)/$$stage.odb ] || continue; \
	  CHECK_DB=$(BUILD_DIR)/$$stage.odb $(LAYOUT) checks/spares.tcl > $(CHECKS_DIR)/spares.$$stage.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|N/A) |^  ' $(CHECKS_DIR)/spares.$$stage.log || tail -20 $(CHECKS_DIR)/spares.$$stage.log; \
	done; exit $$status

# one fault a database, each with the item that must fail on it
SPARE_FAULTS := removed:complete group:complete output:outputs clock:clocks ring_clk:clocks revision:revision
check-spares-bad: $(BUILD_DIR)/place.odb
	@mkdir -p $(CASES_DIR); \
	for case in $(SPARE_FAULTS); do \
	  fault=$${case%:*}; item=$${case#*:}; log=$(CASES_DIR)/spares_$$fault; \
	  CHECK_DB=$(BUILD_DIR)/place.odb CASE_DB=$$log.odb SPARE_FAULT=$$fault \
	    $(LAYOUT) tests/cases/checks/spare_faults.tcl > $$log.case.log 2>&1; status=$$?; \
	  if [ $$status -eq 2 ]; then grep '^N/A' $$log.case.log; continue; fi; \
	  [ $$status -eq 0 ] || { tail -20 $$log.case.log; exit 1; }; \
	  if CHECK_DB=$$log.odb $(LAYOUT) checks/spares.tcl > $$log.log 2>&1; then \
	    grep -E '^(PASS|FAIL|N/A) ' $$log.log; echo "check-spares: passed the $$fault case"; exit 1; \
	  fi; \
	  grep -q -E "^FAIL $$item " $$log.log || { echo "check-spares: the $$fault case did not fail $$item"; exit 1; }; \
	  awk -v item=$$item '$$1 == "FAIL" && $$2 == item { shown = 1; print; next } shown && /^  / { print; next } { shown = 0 }' $$log.log; \
	  echo "check-spares: failed on the $$fault case, as it must"; \
	done

# global-route overflow, from the router's congestion report of the route stage
check-congestion: $(BUILD_DIR)/route.odb
	@python3 flow/congestion_map.py $(BUILD_DIR)/reports/route.congestion.rpt

ci:
	@checks/ci.sh

# protocol models and mutant proofs, outside CI
FORMAL_BUILD := build/formal
include formal/Makefile.inc

# programs and Python modules that make signoff runs, each module with the
# interpreter of its step. The tool programs are taken from the commands in
# tools/flow.mk, so a change of tools needs no change here.
NEEDS_TOOLS = $(sort $(foreach command,SYNTHESIZE LAYOUT STREAM simulate write_cell_models, \
  $(firstword $(filter-out %=%,$(call $(command))))))
NEEDS = $(NEEDS_TOOLS) tclsh sta signoff python3 python3:tomllib python3:numpy python3:matplotlib \
  $(PYTHON_EXE):klayout.db

.PHONY: needs needs-bad
needs:
	@checks/needs.sh $(NEEDS)

needs-bad:
	@mkdir -p $(CASES_DIR)
	@if checks/needs.sh python3 frondelite_absent python3:frondelite_absent > $(CASES_DIR)/needs.log 2>&1; then \
	  echo "needs: passed a bad input"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) ' $(CASES_DIR)/needs.log
	@test $$(grep -cE '^FAIL (python3:)?frondelite_absent ' $(CASES_DIR)/needs.log) -eq 2
	@echo "needs: failed on the missing program and the missing module, as it must"

# whole sign-off: the flow to the repaired GDS and the ECO's changed GDS, the
# macro view copies, the sign-off command on both configurations and the
# project's own checks; every step runs, and the last line counts the steps
# that failed
.PHONY: signoff
signoff:
	@checks/signoff.sh

# hand-off views and their check
include views.mk
include picture.mk
