# PLACE AND ROUTE
# ORFS runs with laypnr as its OpenROAD, on the synthesised netlist and the
# trimmed platform. The netlist and SDC are copied in as synthesis results, and
# -o keeps ORFS from synthesising again.
PNR_DIR      := $(BUILD)/pnr
PNR_WORK     := $(abspath $(PNR_DIR))/orfs
PNR_RESULTS  := $(PNR_WORK)/results/asap7/$(DESIGN)/base
PNR_REPORTS  := $(PNR_WORK)/reports/asap7/$(DESIGN)/base
PNR_THREADS  := 8
PNR_ROUTE_THREADS := 12
PNR_SDC      := constraints/flow.sdc
PNR_SDC_ALL  := constraints/flow.sdc constraints/func.sdc
PNR_SCRIPTS  := flow/config.mk $(wildcard flow/*.tcl) tools/parasitics.tcl
PNR_PICTURE  := runs/placed.png

PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(PNR_WORK) \
  PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  PNR_OUTPUT_DIR=$(abspath $(PNR_DIR)) \
  PNR_FEED_POINTS=$(abspath $(PNR_DIR))/feed_points.tsv \
  OPENROAD_EXE=$(shell command -v $(LAYPNR)) \
  LAYER_PARASITICS_FILE=$(abspath tools/parasitics.tcl) \
  NUM_CORES=$(PNR_THREADS) \
  -o $(PNR_RESULTS)/1_1_yosys_canonicalize.rtlil \
  -o $(PNR_RESULTS)/1_2_yosys.v \
  -o $(PNR_RESULTS)/1_2_yosys.sdc

# A stage that fails shows the end of its log.
pnr_log_tail = { tail -n 30 $(1); exit 1; }

.PHONY: floorplan place pnr-picture pnr-check check-probes cts global-route route final gds routed-picture

floorplan: $(PNR_DIR)/floorplan.def
place: $(PNR_DIR)/placed.def
pnr-picture: $(PNR_PICTURE)
pnr-check: $(PNR_DIR)/placed.def
	openroad -no_init -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1 \
	  || $(call pnr_log_tail,$(PNR_DIR)/check_floorplan.log)
	grep '^Floorplan check' $(PNR_DIR)/check_floorplan.log

# FLOORPLAN
# Each floorplan starts a fresh ORFS work folder. flow.sdc sources func.sdc from
# its own folder, so both go in beside the copied netlist.
$(PNR_DIR)/floorplan.def: $(SYNTH_NETLIST) $(PNR_SDC_ALL) $(PNR_SCRIPTS) $(PLATFORM_OK)
	rm -rf $(PNR_WORK)
	mkdir -p $(PNR_RESULTS)
	cp $(SYNTH_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	cp $(filter-out $(PNR_SDC),$(PNR_SDC_ALL)) $(PNR_RESULTS)/
	$(PNR_MAKE) floorplan > $(PNR_DIR)/floorplan.log 2>&1 || $(call pnr_log_tail,$(PNR_DIR)/floorplan.log)
	$(PNR_MAKE) run RUN_SCRIPT=$(abspath flow/export.tcl) EXPORT_STAGE=floorplan \
	  > $(PNR_DIR)/floorplan_export.log 2>&1 || $(call pnr_log_tail,$(PNR_DIR)/floorplan_export.log)
	grep -E '^(Floorplan|Macros|Scan|Power grid):' $(PNR_DIR)/floorplan.log | grep -v 'Scan: left out\|Macros: u_' | head -n 20

# PLACEMENT
# Global placement, scan stitching, repair and detailed placement, then the
# placed database, DEF, netlist and reports, and last the checks that fail the
# run: unconstrained endpoints, constraints that match nothing, illegal macros
# and loose supplies. A failed check deletes the DEF but keeps the database.
$(PNR_DIR)/placed.def: $(PNR_DIR)/floorplan.def
	$(PNR_MAKE) clean_place place > $(PNR_DIR)/place.log 2>&1 || $(call pnr_log_tail,$(PNR_DIR)/place.log)
	$(PNR_MAKE) run RUN_SCRIPT=$(abspath flow/export.tcl) EXPORT_STAGE=place \
	  > $(PNR_DIR)/place_export.log 2>&1 || $(call pnr_log_tail,$(PNR_DIR)/place_export.log)
	grep -E '^(Scan: place, chain|Placed:|Spares:|Ports:)' $(PNR_DIR)/place.log $(PNR_DIR)/place_export.log | cut -d: -f2- | cut -c1-160 | head -n 40
	$(PNR_MAKE) run RUN_SCRIPT=$(abspath flow/place_checks.tcl) \
	  > $(PNR_DIR)/place_checks.log 2>&1 || $(call pnr_log_tail,$(PNR_DIR)/place_checks.log)
	grep -E '^(Check|Spares|Ports):' $(PNR_DIR)/place_checks.log | cut -c1-160

# CHECK PROBES
# The port check and the spare count, each seen to fail on a spoilt copy of the placed database.
check-probes: $(PNR_DIR)/placed.def tests/layout/check_probes.tcl
	$(PNR_MAKE) run RUN_SCRIPT=$(abspath tests/layout/check_probes.tcl) PROBE_DB=$(abspath $(PNR_DIR))/placed.odb \
	  NUM_CORES=1 > $(PNR_DIR)/check_probes.log 2>&1 || $(call pnr_log_tail,$(PNR_DIR)/check_probes.log)
	grep '^Probe' $(PNR_DIR)/check_probes.log

# PICTURE
# OpenROAD leaves out cells under a pixel, so the picture is drawn four times
# larger and scaled down.
$(PNR_PICTURE): $(PNR_DIR)/placed.def flow/layout_picture.tcl
	PICTURE_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))' \
	PICTURE_DEF=$(PNR_DIR)/placed.def PICTURE_FILE=$(PNR_DIR)/placed_large.png PICTURE_WIDTH=3200 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || $(call pnr_log_tail,$(PNR_DIR)/picture.log)
	convert $(PNR_DIR)/placed_large.png -resize 800x -colors 64 $@

# CLOCK TREE
# The builder keeps skew within a bound and aims the clock pin slew under the 60 ps that
# sign-off allows at the typical corner, here at the slow one. Timing is repaired afterwards
# in the flow's POST_CTS_TCL.
PNR_CTS_ARGS = -repair_clock_nets -max_slew 50 -max_skew 30

cts: $(PNR_DIR)/cts.odb

$(PNR_DIR)/cts.odb: $(PNR_DIR)/placed.def flow/cts_prepare.tcl flow/cts_repair.tcl flow/scan_stitch.tcl \
    flow/stage_report.tcl
	$(PNR_MAKE) clean_cts do-cts CTS_ARGS='$(PNR_CTS_ARGS)' > $(PNR_DIR)/cts.log 2>&1 \
	  || $(call pnr_log_tail,$(PNR_DIR)/cts.log)
	$(call pnr_stage_report,cts)

# The report of a stage writes its database, which make deletes if the report fails.
define pnr_stage_report
	$(PNR_MAKE) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) REPORT_STAGE=$(1) \
	  > $(PNR_DIR)/$(1)_report.log 2>&1 || $(call pnr_log_tail,$(PNR_DIR)/$(1)_report.log)
	grep -hE '^(Stage [a-z_]+|Clock tree|Spares):' $(wildcard $(PNR_DIR)/$(1).log) $(PNR_DIR)/$(1)_report.log | cut -c1-200 | head -n 60
endef

# GLOBAL ROUTE
# A route with gcell edges over their physical capacity stops here, before the detailed router.
# Edges over the adjusted capacity (the share that fastroute.tcl keeps back) still have free
# tracks, which laypnr's GRT-9010 says.
global-route: $(PNR_DIR)/global_route.odb

$(PNR_DIR)/global_route.odb: $(PNR_DIR)/cts.odb
	$(PNR_MAKE) do-5_1_grt NUM_CORES=$(PNR_ROUTE_THREADS) > $(PNR_DIR)/global_route.log 2>&1 \
	  || $(call pnr_log_tail,$(PNR_DIR)/global_route.log)
	grep -E 'GRT-(9010|9011|0018)' $(PNR_DIR)/global_route.log | tail -n 3
	over=$$(grep 'GRT-9010' $(PNR_DIR)/global_route.log | tail -n 1); \
	  [ -z "$$over" ] || echo "$$over" | grep -q 'all have free tracks'
	$(call pnr_stage_report,global_route)

# DETAILED ROUTE, HOLD ECO AND FILL
# The hold ECO reads the routed database and writes it back before fill.
route: $(PNR_DIR)/routed.odb

$(PNR_DIR)/routed.odb: $(PNR_DIR)/global_route.odb flow/route_eco.tcl flow/port_check.tcl
	$(PNR_MAKE) do-5_2_route NUM_CORES=$(PNR_ROUTE_THREADS) > $(PNR_DIR)/route.log 2>&1 \
	  || $(call pnr_log_tail,$(PNR_DIR)/route.log)
	grep -E 'Number of violations' $(PNR_DIR)/route.log | tail -n 1
	! grep -m 5 -A 2 'violation type' $(PNR_REPORTS)/5_route_drc.rpt
	$(PNR_MAKE) run RUN_SCRIPT=$(abspath flow/route_eco.tcl) ECO_OUTPUT=5_2_route.odb NUM_CORES=$(PNR_ROUTE_THREADS) \
	  > $(PNR_DIR)/route_eco.log 2>&1 || $(call pnr_log_tail,$(PNR_DIR)/route_eco.log)
	grep -E '^(Route ECO|Spares|Ports):|Number of violations' $(PNR_DIR)/route_eco.log | cut -c1-160 | tail -n 10
	! grep -m 5 -A 2 'violation type' $(PNR_REPORTS)/5_route_eco_drc.rpt
	$(PNR_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc > $(PNR_DIR)/fill.log 2>&1 \
	  || $(call pnr_log_tail,$(PNR_DIR)/fill.log)
	$(call pnr_stage_report,routed)

# SIGN-OFF PARASITICS REPAIR
# The routed layout is exported for the sign-off command to extract (see the Makefile), and the
# last repair of setup and hold reads that extraction. It writes its own database, from which the
# final files are exported.
CLOSURE_DIR := $(PNR_DIR)/closure

$(CLOSURE_DIR)/routed/final.def: $(PNR_DIR)/routed.odb flow/routed_export.tcl
	mkdir -p $(CLOSURE_DIR)
	$(PNR_MAKE) run RUN_SCRIPT=$(abspath flow/routed_export.tcl) EXPORT_DB=5_route.odb EXPORT_SDC=5_route.sdc \
	  EXPORT_DIR=$(abspath $(CLOSURE_DIR))/routed > $(CLOSURE_DIR)/export.log 2>&1 \
	  || $(call pnr_log_tail,$(CLOSURE_DIR)/export.log)

$(PNR_RESULTS)/6_0_closure.odb: $(CLOSURE_DIR)/parasitics/SS.spef flow/signoff_repair.tcl flow/port_check.tcl \
    flow/config.mk $(PNR_SDC_ALL)
	$(PNR_MAKE) run RUN_SCRIPT=$(abspath flow/signoff_repair.tcl) CLOSURE_START_DB=5_route.odb \
	  CLOSURE_START_SDC=5_route.sdc CLOSURE_SPEF_DIR=$(abspath $(CLOSURE_DIR))/parasitics \
	  CLOSURE_OUTPUT=6_0_closure.odb NUM_CORES=$(PNR_ROUTE_THREADS) > $(CLOSURE_DIR)/repair.log 2>&1 \
	  || $(call pnr_log_tail,$(CLOSURE_DIR)/repair.log)
	grep -E '^(Closure|Spares|Ports)|RSZ-00(32|46|98)|Number of violations' $(CLOSURE_DIR)/repair.log | cut -c1-200 | tail -n 20
	! grep -m 5 -A 2 'violation type' $(PNR_REPORTS)/6_closure_drc.rpt

# FINAL FILES AND GDS
# The GDS is merged by KLayout from the final DEF in the flow's results folder, where the
# technology file's LEF paths lead, and then copied beside the other final files.
final: $(PNR_DIR)/final.def
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/final.def: $(PNR_RESULTS)/6_0_closure.odb flow/final_export.tcl
	$(PNR_MAKE) run RUN_SCRIPT=$(abspath flow/final_export.tcl) FINAL_START_DB=6_0_closure.odb \
	  FINAL_START_SDC=6_0_closure.sdc > $(PNR_DIR)/final.log 2>&1 || $(call pnr_log_tail,$(PNR_DIR)/final.log)
	cp $(PNR_RESULTS)/6_final.odb $(PNR_DIR)/final.odb
	cp $(PNR_RESULTS)/6_final.v $(PNR_DIR)/final.v
	cp $(PNR_RESULTS)/6_final.def $@

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def
	rm -f $(PNR_RESULTS)/6_final.gds $(PNR_RESULTS)/6_1_merged.gds
	$(PNR_MAKE) do-gds > $(PNR_DIR)/gds.log 2>&1 || $(call pnr_log_tail,$(PNR_DIR)/gds.log)
	! grep -i 'warning' $(PNR_DIR)/gds.log | grep -iv 'GDS_ALLOW_EMPTY\|fakeram\|DEF UNITS does not match' | head -n 10 | grep .
	cp $(PNR_RESULTS)/6_final.gds $@

# ROUTED PICTURE
ROUTED_PICTURE := runs/routed.png

routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(LAYOUT_DIR)/final.def flow/layout_picture.tcl
	PICTURE_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))' \
	PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_FILE=$(LAYOUT_DIR)/routed_large.png PICTURE_WIDTH=3200 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_picture.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1 \
	  || $(call pnr_log_tail,$(LAYOUT_DIR)/routed_picture.log)
	convert $(LAYOUT_DIR)/routed_large.png -resize 800x -colors 64 $@

# HAND-OFF VIEWS
# Each corner's parasitics and timing model come from a laypnr session of its own, single-threaded,
# on the final database. The logs go beside the views, out of the flow's own folders.
HANDOFF_DIR  := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_SDC  := $(HANDOFF_LOGS)/views.sdc

HANDOFF_RUN = $(PNR_MAKE) run NUM_CORES=1 LOG_DIR=$(abspath $(HANDOFF_LOGS)) \
  HANDOFF_DB=$(abspath $(LAYOUT_DIR))/final.odb HANDOFF_DIR=$(abspath $(HANDOFF_DIR))

$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(LAYOUT_DIR)/final.def $(HANDOFF_SDC) flow/handoff/views.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_RUN) RUN_SCRIPT=$(abspath flow/handoff/views.tcl) RUN_LOG_NAME_STEM=views_$* \
	  HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(HANDOFF_SDC)) > $(HANDOFF_LOGS)/views_$*.make.log 2>&1 \
	  || $(call pnr_log_tail,$(HANDOFF_LOGS)/views_$*.make.log)
	! grep -E '^\[ERROR' $(HANDOFF_LOGS)/views_$*.log

$(HANDOFF_DIR)/$(DESIGN).lef: $(LAYOUT_DIR)/final.def flow/handoff/abstract.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_RUN) RUN_SCRIPT=$(abspath flow/handoff/abstract.tcl) RUN_LOG_NAME_STEM=abstract \
	  > $(HANDOFF_LOGS)/abstract.make.log 2>&1 || $(call pnr_log_tail,$(HANDOFF_LOGS)/abstract.make.log)
	! grep -E '^\s*LAYER ' $@ | grep -vE 'LAYER M[1-7] ;'
