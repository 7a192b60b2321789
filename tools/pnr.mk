# PLACE AND ROUTE
# ORFS runs with laypnr as its OpenROAD, on the synthesised netlist and the
# trimmed platform. The netlist and SDC are copied in as synthesis results, and
# -o keeps ORFS from synthesising again.
PNR_DIR      := $(BUILD)/pnr
PNR_WORK     := $(abspath $(PNR_DIR))/orfs
PNR_RESULTS  := $(PNR_WORK)/results/asap7/$(DESIGN)/base
PNR_THREADS  := 8
PNR_SDC      := constraints/flow.sdc
PNR_SDC_ALL  := constraints/flow.sdc constraints/func.sdc
PNR_SCRIPTS  := flow/config.mk $(wildcard flow/*.tcl)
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
  NUM_CORES=$(PNR_THREADS) \
  -o $(PNR_RESULTS)/1_1_yosys_canonicalize.rtlil \
  -o $(PNR_RESULTS)/1_2_yosys.v \
  -o $(PNR_RESULTS)/1_2_yosys.sdc

# A stage that fails shows the end of its log.
pnr_log_tail = { tail -n 30 $(1); exit 1; }

.PHONY: floorplan place pnr-picture pnr-check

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
	grep -E '^(Scan: chain|Placed:)' $(PNR_DIR)/place.log $(PNR_DIR)/place_export.log | cut -d: -f2- | head -n 40
	$(PNR_MAKE) run RUN_SCRIPT=$(abspath flow/place_checks.tcl) \
	  > $(PNR_DIR)/place_checks.log 2>&1 || $(call pnr_log_tail,$(PNR_DIR)/place_checks.log)
	grep -E '^Check:' $(PNR_DIR)/place_checks.log

# PICTURE
# OpenROAD leaves out cells under a pixel, so the picture is drawn four times
# larger and scaled down.
$(PNR_PICTURE): $(PNR_DIR)/placed.def flow/layout_picture.tcl
	PICTURE_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))' \
	PICTURE_DEF=$(PNR_DIR)/placed.def PICTURE_FILE=$(PNR_DIR)/placed_large.png PICTURE_WIDTH=3200 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || $(call pnr_log_tail,$(PNR_DIR)/picture.log)
	convert $(PNR_DIR)/placed_large.png -resize 800x -colors 64 $@
