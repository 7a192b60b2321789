# METAL-ONLY CHANGES (RELEASES 2.2 AND 2.3)
# laypnr runs each change in an ORFS work folder of its own, from a copy of the database that it
# changes: release 2.2 from the 2.1 final database, once the rebuilt 2.1 layout equals the release
# digests, and release 2.3 from the 2.2 database, once that equals its own digests.
eco_make = $(PNR_MAKE) WORK_HOME=$(abspath $(1))/orfs PNR_OUTPUT_DIR=$(abspath $(1)) NUM_CORES=$(ECO_THREADS)

.PHONY: eco eco-start eco-22

eco: $(ECO_LAYOUT)/final.gds
eco-22: $(ECO_LAYOUT_22)/final.gds
eco-start: $(ECO_DIR)/start.ok

$(ECO_DIR)/start.ok: $(LAYOUT_21)/final.def $(LAYOUT_21)/final.gds releases/2.1/layout.sha256
	mkdir -p $(@D)
	/usr/bin/python3 scripts/release/layout_digest.py check releases/2.1/layout.sha256 $(LAYOUT_21)/final.def \
	  $(LAYOUT_21)/final.gds
	touch $@

$(ECO_DIR)/start_22.ok: $(ECO_LAYOUT_22)/final.def $(ECO_LAYOUT_22)/final.gds releases/2.2/layout.sha256
	/usr/bin/python3 scripts/release/layout_digest.py check releases/2.2/layout.sha256 $(ECO_LAYOUT_22)/final.def \
	  $(ECO_LAYOUT_22)/final.gds
	touch $@

# The connections and the global route are made in one session, and the detailed route in
# another, so that the router reads the guides that the first one wrote.
eco_stage_vars = ECO_START_SDC=6_0_start.sdc ECO_GUIDED_DB=6_1_eco_guided.odb \
  ECO_CELL_RECORD=$(abspath $(1))/start_cells.txt ECO_TOUCHED=$(abspath $(1))/touched_nets.txt \
  ECO_LONG=$(abspath $(1))/long_nets.txt ECO_ROUTING_HOOK=$(abspath tools/eco_routing.tcl)

# $(1) the change's layout folder, $(2) the start database, $(3) its DEF, $(4) the plan
define eco_change
	rm -rf $(abspath $(1))/orfs $(1)/final.*
	mkdir -p $(abspath $(1))/orfs/results/asap7/$(DESIGN)/base
	cp $(2) $(abspath $(1))/orfs/results/asap7/$(DESIGN)/base/6_0_start.odb
	cp $(PNR_RESULTS)/6_final.sdc $(abspath $(1))/orfs/results/asap7/$(DESIGN)/base/6_0_start.sdc
	$(call eco_make,$(1)) run RUN_SCRIPT=$(abspath flow/eco/metal.tcl) ECO_START_DB=6_0_start.odb \
	  $(call eco_stage_vars,$(1)) ECO_PLAN=$(abspath $(4)) ECO_START_COPY=$(abspath $(1))/start_copy.def \
	  > $(1)/eco.log 2>&1 || $(call pnr_log_tail,$(1)/eco.log)
	grep -E '^ECO:' $(1)/eco.log | cut -c1-300
	/usr/bin/python3 scripts/eco_route_diff.py $(3) $(1)/start_copy.def --touched /dev/null \
	  --ignore BLOCKAGES > $(1)/start_check.txt; status=$$?; grep -vE '^(net|ok)[[:space:]]' \
	  $(1)/start_check.txt; exit $$status
	$(call eco_make,$(1)) run RUN_SCRIPT=$(abspath flow/eco/route.tcl) $(call eco_stage_vars,$(1)) \
	  > $(1)/eco_route.log 2>&1 || $(call pnr_log_tail,$(1)/eco_route.log)
	grep -E '^ECO:|Number of violations' $(1)/eco_route.log | cut -c1-200 | tail -n 8
	test -f $(abspath $(1))/orfs/reports/asap7/$(DESIGN)/base/7_eco_drc.rpt
	! grep -m 5 -A 2 'violation type' $(abspath $(1))/orfs/reports/asap7/$(DESIGN)/base/7_eco_drc.rpt
	cp $(abspath $(1))/orfs/results/asap7/$(DESIGN)/base/6_final.odb $(1)/final.odb
	cp $(abspath $(1))/orfs/results/asap7/$(DESIGN)/base/6_final.v $(1)/final.v
	cp $(abspath $(1))/orfs/results/asap7/$(DESIGN)/base/6_final.def $(1)/final.def
endef

define eco_gds
	rm -f $(abspath $(1))/orfs/results/asap7/$(DESIGN)/base/6_final.gds \
	  $(abspath $(1))/orfs/results/asap7/$(DESIGN)/base/6_1_merged.gds
	$(call eco_make,$(1)) do-gds > $(1)/gds.log 2>&1 || $(call pnr_log_tail,$(1)/gds.log)
	! grep -i 'warning' $(1)/gds.log | grep -iv 'GDS_ALLOW_EMPTY\|fakeram\|DEF UNITS does not match' | head -n 10 | grep .
	cp $(abspath $(1))/orfs/results/asap7/$(DESIGN)/base/6_final.gds $(1)/final.gds
endef

ECO_STAGE_INPUTS = $(PNR_RESULTS)/6_final.sdc flow/eco/metal.tcl flow/eco/route.tcl flow/eco/config.mk \
  scripts/eco_route_diff.py tools/eco_routing.tcl

$(ECO_LAYOUT_22)/final.def: $(ECO_DIR)/start.ok $(LAYOUT_21)/final.odb $(ECO_PLAN_22) $(ECO_STAGE_INPUTS)
	$(call eco_change,$(ECO_LAYOUT_22),$(LAYOUT_21)/final.odb,$(LAYOUT_21)/final.def,$(ECO_PLAN_22))

$(ECO_LAYOUT_22)/final.gds: $(ECO_LAYOUT_22)/final.def
	$(call eco_gds,$(ECO_LAYOUT_22))

$(ECO_LAYOUT)/final.def: $(ECO_DIR)/start_22.ok $(ECO_LAYOUT_22)/final.odb $(ECO_PLAN) $(ECO_STAGE_INPUTS)
	$(call eco_change,$(ECO_LAYOUT),$(ECO_LAYOUT_22)/final.odb,$(ECO_LAYOUT_22)/final.def,$(ECO_PLAN))

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def
	$(call eco_gds,$(ECO_LAYOUT))
