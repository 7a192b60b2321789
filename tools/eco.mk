# FUNCTIONAL ECO
# laypnr runs the ECO's scripts in an ORFS work folder of their own, which starts from the 1.0
# build's final database. The patch is made first, the sign-off command then extracts it, and the
# repair reads that extraction. Each stage writes its database and the next starts from it.
ECO_WORK       := $(abspath $(ECO_DIR))/orfs
ECO_RESULTS    := $(ECO_WORK)/results/asap7/$(DESIGN)/base
ECO_START_WORK := $(RELEASE_10_BUILD)/pnr/orfs/results/asap7/$(DESIGN)/base
ECO_THREADS    := 8

ECO_MAKE = $(PNR_MAKE) WORK_HOME=$(ECO_WORK) PNR_OUTPUT_DIR=$(abspath $(ECO_DIR)) NUM_CORES=$(ECO_THREADS) \
  ECO_START_SDC=6_final.sdc -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

# NETLIST DIFFERENCE
# eqcheck compares the 1.0 and 1.1 synthesised netlists register by register, with the outputs
# that the patch lists as changed cut in the 1.1 copy. Every other point must be decided, and
# the differing points and unpaired registers must be exactly the patch's.
ECO_DIFF_DIR = $(realpath $(BUILD))/eco_diff

$(ECO_DIR)/diff.log: $(ECO_DIR)/patch.json $(RELEASE_10_BUILD)/synth/$(DESIGN).v $(SYNTH_NETLIST) \
    tools/eco_diff.job scripts/eco/cut_outputs.py scripts/eco/check_diff.py
	rm -rf $(ECO_DIFF_DIR)
	mkdir -p $(ECO_DIFF_DIR)/in
	cp $(RELEASE_10_BUILD)/synth/$(DESIGN).v $(ECO_DIFF_DIR)/in/old.v
	/usr/bin/python3 scripts/eco/cut_outputs.py $(SYNTH_NETLIST) $(ECO_DIR)/patch.json $(ECO_DIFF_DIR)/in/new.v
	sed -e 's|@TOP@|$(DESIGN)|' \
	    -e 's|@LIBS@|$(call yaml_list,$(realpath $(SYNTH_LIBS)))|' \
	    -e 's|@CLOCKS@|$(call yaml_list,$(CLOCKS))|' \
	    -e 's|@CONSTANTS@|$(SCAN_ENABLE): 0|' \
	    -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	    tools/eco_diff.job > $(ECO_DIFF_DIR)/job.yaml
	cd $(ECO_DIFF_DIR) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo "eqcheck exit $$?" >> eqcheck.log; }
	tail -n 4 $(ECO_DIFF_DIR)/eqcheck.log
	/usr/bin/python3 scripts/eco/check_diff.py $(ECO_DIFF_DIR)/report.json $(ECO_DIR)/patch.json > $@.tmp \
	  || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# PATCH
# The 1.0 final database and its constraints are copied in, and the patch goes onto them.
$(ECO_RESULTS)/7_1_eco_patch.odb: $(ECO_DIR)/patch.tcl $(ECO_DIR)/diff.log $(RELEASE_10_BUILD)/pnr/final.def \
    flow/eco/patch.tcl flow/config.mk
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START_WORK)/6_final.odb $(ECO_START_WORK)/6_final.sdc $(ECO_START_WORK)/func.sdc $(ECO_RESULTS)/
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath flow/eco/patch.tcl) ECO_START_DB=6_final.odb \
	  ECO_PATCH_TCL=$(abspath $(ECO_DIR))/patch.tcl ECO_OUTPUT=7_1_eco_patch.odb \
	  > $(LAYOUT_CHAINS) 2>&1 || $(call pnr_log_tail,$(LAYOUT_CHAINS))
	grep -E '^(ECO: [0-9]|ECO: u_|Scan: eco)|Number of violations' $(LAYOUT_CHAINS) | tail -n 28
	! grep -m 5 -A 2 'violation type' $(ECO_WORK)/reports/asap7/$(DESIGN)/base/7_eco_drc.rpt

$(ECO_DIR)/patched/final.def: $(ECO_RESULTS)/7_1_eco_patch.odb flow/eco/export.tcl
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath flow/eco/export.tcl) ECO_EXPORT_DB=7_1_eco_patch.odb \
	  ECO_EXPORT_DIR=$(abspath $(ECO_DIR))/patched > $(ECO_DIR)/export_patched.log 2>&1 \
	  || $(call pnr_log_tail,$(ECO_DIR)/export_patched.log)

# REPAIR, ROUTE AND FILL
# The repair writes 5_route.odb, so that the flow's final export and GDS merge serve unchanged.
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/7_1_eco_patch.odb $(ECO_DIR)/parasitics/SS.spef flow/eco/repair.tcl
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath flow/eco/repair.tcl) ECO_REPAIR_DB=7_1_eco_patch.odb \
	  ECO_SPEF_DIR=$(abspath $(ECO_DIR))/parasitics ECO_OUTPUT=5_route.odb \
	  > $(ECO_DIR)/repair.log 2>&1 || $(call pnr_log_tail,$(ECO_DIR)/repair.log)
	grep -E '^(ECO timing|ECO repair)|RSZ-00(32|46|98)|Number of violations' $(ECO_DIR)/repair.log | tail -n 16
	! grep -m 5 -A 2 'violation type' $(ECO_WORK)/reports/asap7/$(DESIGN)/base/7_eco_repair_drc.rpt

$(ECO_DIR)/final.def: $(ECO_RESULTS)/5_route.odb flow/final_export.tcl
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath flow/final_export.tcl) > $(ECO_DIR)/final.log 2>&1 \
	  || $(call pnr_log_tail,$(ECO_DIR)/final.log)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/final.odb
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def
	rm -f $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_1_merged.gds
	$(ECO_MAKE) do-gds > $(ECO_DIR)/gds.log 2>&1 || $(call pnr_log_tail,$(ECO_DIR)/gds.log)
	! grep -i 'warning' $(ECO_DIR)/gds.log | grep -iv 'GDS_ALLOW_EMPTY\|fakeram\|DEF UNITS does not match' | head -n 10 | grep .
	cp $(ECO_RESULTS)/6_final.gds $@
