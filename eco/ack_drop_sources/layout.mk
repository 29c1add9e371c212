# the ECO on release 1.2's routed, repaired database
# The base folder is named outright, since the ECO's checks and views run
# make again with BUILD_DIR on the ECO's folder.
ECO_SCRIPTS := eco/ack_drop_sources
ECO_BASE_DIR := build/$(DESIGN)
INPUTS_eco_cones := $(ECO_DIR)/synth.v $(ECO_BASE_DIR)/synth.v $(ECO_SCRIPTS)/cones.py
INPUTS_eco_layout := $(ECO_BASE_DIR)/repair.odb $(ECO_BASE_DIR)/scan_chains.rpt $(ECO_DIR)/cones.tcl \
  $(ECO_SCRIPTS)/eco.tcl $(TIMING) flow/keepout.tcl flow/stream.tcl $(SETTINGS)
INPUTS_eco_stream := $(ECO_DIR)/eco.def $(ECO_DIR)/eco.stream flow/stream.py
INPUTS_eco_reports := $(ECO_DIR)/eco.odb $(ECO_DIR)/eco.spef $(TIMING) flow/reports.tcl flow/layout_report.tcl $(SETTINGS)

.PHONY: eco eco-reports eco-checks eco-views eco-congestion eco-readme-picture

# the whole ECO, to the changed GDS
eco: $(ECO_DIR)/eco.gds

$(ECO_DIR)/%.sums: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco_run = $(1) > $(ECO_DIR)/$(2).log 2>&1 || { tail -30 $(ECO_DIR)/$(2).log; exit 1; }

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/eco_cones.sums
	$(call eco_run,python3 $(ECO_SCRIPTS)/cones.py $(ECO_DIR)/synth.v $(ECO_BASE_DIR)/synth.v $@,cones)
	@cat $(ECO_DIR)/cones.log

$(ECO_DIR)/eco.odb $(ECO_DIR)/eco.def $(ECO_DIR)/eco.v $(ECO_DIR)/eco.spef $(ECO_DIR)/eco.stream \
  $(ECO_DIR)/scan_chains.rpt $(ECO_DIR)/added_cells.txt &: $(ECO_DIR)/eco_layout.sums
	$(call eco_run,BUILD_DIR=$(ECO_BASE_DIR) ECO_DIR=$(ECO_DIR) $(LAYOUT) $(ECO_SCRIPTS)/eco.tcl,eco)
	@grep -E '^(eco: [0-9s]|eco: start|worst slack)' $(ECO_DIR)/eco.log

$(ECO_DIR)/eco.gds: $(ECO_DIR)/eco_stream.sums
	$(call eco_run,$(STREAM)$(ECO_DIR)/eco.stream,eco_stream)

# timing and layout reports of the changed database, one session for each
# mode and corner as for the base
eco-reports: $(ECO_DIR)/reports/summary.rpt

$(ECO_DIR)/reports/summary.rpt: $(ECO_DIR)/eco_reports.sums
	$(call eco_run,BUILD_DIR=$(ECO_DIR) REPORT_STAGE=eco $(LAYOUT) flow/layout_report.tcl,reports)
	@for run in $(REPORT_RUNS); do \
	  BUILD_DIR=$(ECO_DIR) REPORT_STAGE=eco REPORT_MODE=$${run%.*} REPORT_CORNER=$${run#*.} \
	    $(LAYOUT) flow/reports.tcl > $(ECO_DIR)/reports.$$run.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/reports.$$run.log; exit 1; }; \
	done
	cat $(ECO_DIR)/reports/eco.layout.rpt \
	  $(foreach run,$(REPORT_RUNS),$(ECO_DIR)/reports/eco.$(run).rpt) > $@
	@cat $@

# the project's own checks on the changed database, its netlist and chain
# report, the patched RTL and the patched testbench
ECO_CHECKS := $(ECO_DIR)/checks

$(ECO_CHECKS)/clock_gates.v: $(ECO_DIR)/eco.v models/ICGx1_ASAP7_75t_R.v
	@mkdir -p $(@D)
	@grep -o 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' $< | sort -u | grep -vx ICGx1_ASAP7_75t_R \
	  | while read cell; do sed "s/ICGx1_ASAP7_75t_R/$$cell/" models/ICGx1_ASAP7_75t_R.v; done > $@

$(ECO_CHECKS)/netlist.f: $(ECO_DIR)/eco.v $(CHECKS_DIR)/cells.v $(ECO_CHECKS)/clock_gates.v $(MODELS)
	@printf '%s\n' $^ > $@

eco-checks: eco-scan eco-xprop eco-targets eco-latency eco-bus-plan eco-congestion

.PHONY: eco-scan eco-xprop eco-targets eco-latency eco-bus-plan
eco-scan: $(ECO_CHECKS)/netlist.f
	printf '%s\n' checks/scan_tb.sv '-f $(ECO_CHECKS)/netlist.f' > $(ECO_CHECKS)/scan.f
	@$(call simulate,$(ECO_CHECKS)/scan.f,scan_tb,) > $(ECO_CHECKS)/scan.log 2>&1 || { tail -20 $(ECO_CHECKS)/scan.log; exit 1; }
	@python3 checks/scan_chains.py $(ECO_DIR)/scan_chains.rpt $(ECO_CHECKS)/scan.log

eco-xprop: $(ECO_CHECKS)/netlist.f $(ECO_DIR)/source.done
	printf '%s\n' checks/xprop_tb.sv $(ECO_RTL) $(ECO_MODELS) > $(ECO_CHECKS)/xprop_rtl.f
	printf '%s\n' checks/xprop_tb.sv '-f $(ECO_CHECKS)/netlist.f' > $(ECO_CHECKS)/xprop_netlist.f
	@$(call check,$(call simulate,$(ECO_CHECKS)/xprop_rtl.f,xprop_tb,+run=rtl),$(ECO_CHECKS)/xprop_rtl.log)
	@$(call check,$(call simulate,$(ECO_CHECKS)/xprop_netlist.f,xprop_tb,+run=netlist),$(ECO_CHECKS)/xprop_netlist.log)

eco-targets: $(ECO_DIR)/eco.odb
	@$(call check,CHECK_DB=$(ECO_DIR)/eco.odb $(LAYOUT) checks/targets.tcl,$(ECO_CHECKS)/targets.log)

eco-latency: $(ECO_CHECKS)/netlist.f $(ECO_DIR)/source.done
	printf '%s\n' $(ECO_TESTBENCH) '-f $(ECO_CHECKS)/netlist.f' > $(ECO_CHECKS)/latency.f
	@$(call simulate,$(ECO_CHECKS)/latency.f,frondelite_ct_tb,+test=ring +seed=1) > $(ECO_CHECKS)/latency.log 2>&1; \
	  python3 checks/latency.py $(ECO_CHECKS)/latency.log

eco-bus-plan: $(ECO_DIR)/eco.odb
	@$(call check,CHECK_DB=$(ECO_DIR)/eco.odb $(LAYOUT) checks/bus_plan.tcl,$(ECO_CHECKS)/bus_plan.log)

# The incremental global route adds its markers to those of the base's
# repair stage, which stay in the database, so the report holds both.
eco-congestion: $(ECO_DIR)/eco.odb
	@python3 flow/congestion_map.py $(ECO_DIR)/reports/route.congestion.rpt \
	  --after "the ECO's incremental global route, with the markers of release 1.2's repair stage"

# The views and the hand-off check run make again on the ECO's folder.
eco-views: $(ECO_DIR)/eco.gds
	$(MAKE) BUILD_DIR=$(ECO_DIR) VIEWS_STAGE=eco views check-handoff

# layout picture with the ECO's cells marked
INPUTS_eco_picture := $(ECO_DIR)/eco.odb $(ECO_DIR)/added_cells.txt flow/readme_picture.tcl flow/readme_picture.py $(SETTINGS)

eco-readme-picture: $(ECO_DIR)/readme.png

$(ECO_DIR)/readme_picture.txt: $(ECO_DIR)/eco_picture.sums
	$(call eco_run,PICTURE_DB=$(ECO_DIR)/eco.odb PICTURE_MARK=$(ECO_DIR)/added_cells.txt PICTURE_DUMP=$@ \
	  $(LAYOUT) flow/readme_picture.tcl,readme_picture)

$(ECO_DIR)/readme.png: $(ECO_DIR)/readme_picture.txt
	$(call eco_run,python3 flow/readme_picture.py $< $@,readme_png)
	@tail -1 $(ECO_DIR)/readme_png.log
