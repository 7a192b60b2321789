GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR  ?= laypnr
POPPY   ?= poppy

# SYNTHESIS
$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) $(SYNTH_DIR)/parameters $(PLATFORM_OK) tools/synth.tcl flow/synth.mk
	rm -rf $(SYNTH_DIR)/stages
	DESIGN='$(DESIGN)' \
	SYNTH_DIR='$(SYNTH_DIR)' \
	SYNTH_RTL='$(RTL_FILES)' \
	SYNTH_PARAMETERS='BYPASS_ENTRIES=$(BYPASS_ENTRIES)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_LEFS='$(SYNTH_LEFS)' \
	SYNTH_RC_SCRIPT='$(PLATFORM_DIR)/setRC.tcl' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_SDC='$(FUNC_SDC)' \
	SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' \
	$(GATESYN) --run-record $(SYNTH_DIR)/$(DESIGN).run.json tools/synth.tcl > $(SYNTH_DIR)/$(DESIGN).log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/$(DESIGN).log; exit 1; }
	grep -E '^(Note|Warning): \[FLOW-04[0-2]\]' $(SYNTH_DIR)/$(DESIGN).log || true
	cp $(FUNC_SDC) $(SYNTH_SDC_COPY)

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down. The scan
# outputs are taken off both sides and scan_en is held low. Where the reference
# holds x (a select with no default arm, say), the netlist may take any value
# there, and the findings that caused it are printed.
EQ_DIR     = $(realpath $(BUILD))/equiv/$(notdir $(basename $(NETLIST)))
EQ_LIBS   ?= $(SYNTH_LIBS)
EQ_HINTS  ?= $(SYNTH_DIR)/stages
EQ_WALL_S ?= 3600
EQ_IGNORED_CELLS ?=
# With EQ_GOLDEN, a netlist of the same RTL is the golden side (a changed layout against the
# synthesis of its RTL): the reference is still written for its boxes, and no hints are given.
EQ_GOLDEN ?=
EQ_JOB     = $(if $(EQ_GOLDEN),tools/eqcheck_netlist.job,tools/eqcheck.job)
EQ_X_FINDINGS := ^(x|undriven|full_case|parallel_case)\>

comma := ,
space := $(subst ,, )
yaml_list = $(subst $(space),$(comma)$(space),$(patsubst %,"%",$(strip $(1))))

equiv-run: $(NETLIST) $(EQ_GOLDEN) $(SYNTH_DIR)/parameters $(PLATFORM_OK)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) -G BYPASS_ENTRIES=$(BYPASS_ENTRIES) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(EQ_DIR)/in/ref.findings \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	tclsh tools/remove_outputs.tcl $(NETLIST) $(EQ_DIR)/in/net.v $(DESIGN) $(SCAN_OUTPUTS)
	$(if $(EQ_GOLDEN),tclsh tools/remove_outputs.tcl $(EQ_GOLDEN) $(EQ_DIR)/in/golden.v $(DESIGN) $(SCAN_OUTPUTS),cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages)
	grep -E '$(EQ_X_FINDINGS)' $(EQ_DIR)/in/ref.findings || true
	sed -e 's|@TOP@|$(DESIGN)|' \
	    -e "s|@GOLDEN_X@|$$(grep -qE '$(EQ_X_FINDINGS)' $(EQ_DIR)/in/ref.findings && echo dont_care || echo free)|" \
	    -e 's|@LIBS@|$(call yaml_list,$(realpath $(EQ_LIBS)))|' \
	    -e '$(if $(EQ_IGNORED_CELLS),s|@IGNORED@|$(call yaml_list,$(EQ_IGNORED_CELLS))|,/@IGNORED@/d)' \
	    -e 's|@CLOCKS@|$(call yaml_list,$(CLOCKS))|' \
	    -e 's|@CONSTANTS@|$(SCAN_ENABLE): 0|' \
	    -e 's|@HINTS@|"in/stages"|' \
	    -e 's|@WALL_S@|$(EQ_WALL_S)|' \
	    -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	    $(EQ_JOB) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) || exit 1; \
	  start=$$(date +%s); \
	  $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" >> eqcheck.log; \
	  tail -n 6 eqcheck.log; \
	  exit $$status

# LAYOUT
# laypnr stands in for OpenROAD in the stock flow, which starts from the synthesis netlist.
ORFS_TOOLS = OPENROAD_EXE=$(shell command -v $(LAYPNR))

# SIMULATION
SIMULATE = $(POPPY) sim

include tools/pnr.mk

# FOUR-STATE CHECK
xcheck-run:
	tests/xcheck/run.sh $(SIMULATE) -f tests/xcheck/xcheck.f --top rpl_xcheck_tb --seed 1

# TOOL CHECK
tool-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# SCAN SHIFT
# The simulator runs the netlist without timing from X, on the kit's cell models, which the
# script copies under the LVT and SLVT names. The chain lengths come from the stitcher's last record,
# made after the clock tree.
SCAN_DIR          ?= $(BUILD)/scan
SCAN_NETLIST      ?= $(PNR_DIR)/final.v
SCAN_CHAIN_RECORD ?= $(PNR_DIR)/cts.log

scan-shift-run:
	rm -rf $(SCAN_DIR)
	/usr/bin/python3 scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_RECORD) \
	  --platform $(PLATFORM_DIR) --bench tests/scan/scan_shift_tb.sv \
	  --models $(addprefix tb/models/,$(addsuffix .sv,$(MACROS))) --out $(SCAN_DIR)
	cd $(SCAN_DIR) && { $(SIMULATE) -f files.f --top scan_shift_tb -nospecify --seed 1 > sim.log 2>&1; \
	  echo $$? > sim.status; }
	/usr/bin/python3 scripts/scan_shift.py verdict $(SCAN_DIR)/sim.log $$(cat $(SCAN_DIR)/sim.status)
