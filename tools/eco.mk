# METAL-ONLY CHANGE (RELEASE 2.2)
# laypnr runs the change in an ORFS work folder of its own, from a copy of the 2.1 final database.
# The stage starts only when the rebuilt 2.1 layout equals the release digests.
ECO_WORK    := $(abspath $(ECO_LAYOUT))/orfs
ECO_RESULTS := $(ECO_WORK)/results/asap7/$(DESIGN)/base
ECO_REPORTS := $(ECO_WORK)/reports/asap7/$(DESIGN)/base

ECO_MAKE = $(PNR_MAKE) WORK_HOME=$(ECO_WORK) PNR_OUTPUT_DIR=$(abspath $(ECO_LAYOUT)) NUM_CORES=$(ECO_THREADS)

.PHONY: eco eco-start

eco: $(ECO_LAYOUT)/final.gds
eco-start: $(ECO_DIR)/start.ok

$(ECO_DIR)/start.ok: $(LAYOUT_21)/final.def $(LAYOUT_21)/final.gds releases/2.1/layout.sha256
	mkdir -p $(@D)
	/usr/bin/python3 scripts/release/layout_digest.py check releases/2.1/layout.sha256 $(LAYOUT_21)/final.def \
	  $(LAYOUT_21)/final.gds
	touch $@

# The connections and the global route are made in one session, and the detailed route in
# another, so that the router reads the guides that the first one wrote.
ECO_STAGE_VARS = ECO_START_SDC=6_0_start.sdc ECO_GUIDED_DB=6_1_eco_guided.odb \
  ECO_CELL_RECORD=$(abspath $(ECO_LAYOUT))/start_cells.txt ECO_TOUCHED=$(abspath $(ECO_LAYOUT))/touched_nets.txt \
  ECO_LONG=$(abspath $(ECO_LAYOUT))/long_nets.txt ECO_ROUTING_HOOK=$(abspath tools/eco_routing.tcl)

$(ECO_LAYOUT)/final.def: $(ECO_DIR)/start.ok $(LAYOUT_21)/final.odb $(PNR_RESULTS)/6_final.sdc $(ECO_PLAN) flow/eco/metal.tcl \
    flow/eco/route.tcl flow/eco/config.mk scripts/eco_route_diff.py \
    tools/eco_routing.tcl
	rm -rf $(ECO_WORK) $(ECO_LAYOUT)/final.*
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_21)/final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath flow/eco/metal.tcl) ECO_START_DB=6_0_start.odb $(ECO_STAGE_VARS) \
	  ECO_PLAN=$(abspath $(ECO_PLAN)) ECO_START_COPY=$(abspath $(ECO_LAYOUT))/start_copy.def \
	  > $(ECO_LAYOUT)/eco.log 2>&1 || $(call pnr_log_tail,$(ECO_LAYOUT)/eco.log)
	grep -E '^ECO:' $(ECO_LAYOUT)/eco.log | cut -c1-300
	/usr/bin/python3 scripts/eco_route_diff.py $(LAYOUT_21)/final.def $(ECO_LAYOUT)/start_copy.def --touched /dev/null \
	  --ignore BLOCKAGES > $(ECO_LAYOUT)/start_check.txt; status=$$?; grep -vE '^(net|ok)[[:space:]]' \
	  $(ECO_LAYOUT)/start_check.txt; exit $$status
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath flow/eco/route.tcl) $(ECO_STAGE_VARS) \
	  > $(ECO_LAYOUT)/eco_route.log 2>&1 || $(call pnr_log_tail,$(ECO_LAYOUT)/eco_route.log)
	grep -E '^ECO:|Number of violations' $(ECO_LAYOUT)/eco_route.log | cut -c1-200 | tail -n 8
	test -f $(ECO_REPORTS)/7_eco_drc.rpt
	! grep -m 5 -A 2 'violation type' $(ECO_REPORTS)/7_eco_drc.rpt
	cp $(ECO_RESULTS)/6_final.odb $(ECO_LAYOUT)/final.odb
	cp $(ECO_RESULTS)/6_final.v $(ECO_LAYOUT)/final.v
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def
	rm -f $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_1_merged.gds
	$(ECO_MAKE) do-gds > $(ECO_LAYOUT)/gds.log 2>&1 || $(call pnr_log_tail,$(ECO_LAYOUT)/gds.log)
	! grep -i 'warning' $(ECO_LAYOUT)/gds.log | grep -iv 'GDS_ALLOW_EMPTY\|fakeram\|DEF UNITS does not match' | head -n 10 | grep .
	cp $(ECO_RESULTS)/6_final.gds $@
