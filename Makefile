include flow/synth.mk
include tools/tools.mk
include tests/formal/formal.mk

.PHONY: all platform synth equiv equiv-placed bench function early xcheck model ci signoff clean \
        power-sources own-checks layout-targets gds-layers scan-shift formal
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

all: gds

SIGNOFF_CONFIG := signoff/rpl_engine.toml
SIGNOFF_OUT    := $(BUILD)/signoff
SIGNOFF_CORES  ?= 8

# PLATFORM
platform: $(PLATFORM_OK)

$(PLATFORM_OK): flow/platform/trim_stack.tcl flow/platform/check_stack.tcl
	rm -f $@
	tclsh flow/platform/trim_stack.tcl $(KIT_PLATFORM) $(PLATFORM_DIR) $(TOP_LAYER)
	tclsh flow/platform/check_stack.tcl $(PLATFORM_DIR) $(KIT_PLATFORM)
	touch $@

# SYNTHESIS
synth: $(SYNTH_NETLIST)

# Rebuilds the netlist when a parameter changes.
$(SYNTH_DIR)/parameters: FORCE
	mkdir -p $(@D)
	echo 'BYPASS_ENTRIES=$(BYPASS_ENTRIES)' | cmp -s - $@ || echo 'BYPASS_ENTRIES=$(BYPASS_ENTRIES)' > $@

# EQUIVALENCE
# The placed netlist carries taps and stitched chains; taps are left out and
# the chains are held in functional mode. Repair may size flops into SLVT, so
# that sequential library is read too.
equiv: equiv-run

PLACED_EQ_LIBS = $(SYNTH_LIBS) $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

equiv-placed: $(PNR_DIR)/placed.v
	$(MAKE) --no-print-directory equiv-run NETLIST=$(PNR_DIR)/placed.v EQ_IGNORED_CELLS='TAPCELL*' EQ_LIBS='$(PLACED_EQ_LIBS)'

# FUNCTION
# The bench and its checks run in the sign-off command, each group in its own
# out folder because every run empties its folder.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(SIGNOFF_CORES)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(SIGNOFF_CORES)

early: $(PNR_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/placed.def --out $(SIGNOFF_OUT)/early -j $(SIGNOFF_CORES)

# Four-state run: no control output may be unknown once reset has acted.
xcheck: xcheck-run

# PROTOCOL MODELS
# Outside CI: each model must finish within five minutes.
model:
	model/murphi/run.sh

# CI
ci:
	scripts/ci.sh

# SIGN-OFF
# The command runs on the rebuilt layout, then the project's own checks, each to its end. make
# fails if any of them failed.
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/rpl_engine -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# POWER SOURCES
# The grid's M7 feed points go into the sign-off configuration, which is committed with them.
power-sources: $(PNR_DIR)/floorplan.def
	/usr/bin/python3 scripts/power_sources.py $(PNR_DIR)/feed_points.tsv $(SIGNOFF_CONFIG)

# OWN CHECKS
# Targets of the specification that sign-off does not measure, on the final layout.
CHECKS_DIR := $(BUILD)/checks

own-checks: layout-targets gds-layers scan-shift

layout-targets: $(PNR_DIR)/final.def
	mkdir -p $(CHECKS_DIR)
	FINAL_DEF=$(PNR_DIR)/final.def PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
	  openroad -no_init -exit scripts/check_layout_targets.tcl > $(CHECKS_DIR)/layout_targets.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|figure)' $(CHECKS_DIR)/layout_targets.log; \
	  [ $$status -eq 0 ] && grep -q '^Layout targets: PASS' $(CHECKS_DIR)/layout_targets.log \
	  || { tail -n 5 $(CHECKS_DIR)/layout_targets.log; exit 1; }

# The kit's own technology file still names the layers above M7.
gds-layers: $(PNR_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_gds_layers.py $(PNR_DIR)/final.gds $(KIT_PLATFORM)/KLayout/asap7.lyt

# Every chain shifts a random pattern through on the final netlist.
scan-shift: $(PNR_DIR)/final.v
	$(MAKE) --no-print-directory scan-shift-run SCAN_NETLIST=$(PNR_DIR)/final.v

# HAND-OFF
# The routed block as the chip receives it. The timing views are written from a copy of the
# functional constraints without driving cells; sign-off reads the constraints unchanged.
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .v .lef _SS.lib _FF.lib _SS.spef _FF.spef _func.sdc _shift.sdc) \
                $(HANDOFF_DIR)/trim_stack.tcl

.PHONY: handoff
handoff: $(HANDOFF_FILES)

$(HANDOFF_SDC): constraints/func.sdc flow/handoff/strip_driving_cells.tcl
	mkdir -p $(@D)
	tclsh flow/handoff/strip_driving_cells.tcl constraints/func.sdc $@
	! grep -q set_driving_cell $@

$(HANDOFF_DIR)/$(DESIGN).gds: $(PNR_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(PNR_DIR)/final.def
	mkdir -p $(@D)
	cp $(PNR_DIR)/final.v $@

$(HANDOFF_DIR)/trim_stack.tcl: flow/platform/trim_stack.tcl
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/equiv $(PNR_DIR) $(PLATFORM_DIR) $(PLATFORM_OK) $(SIGNOFF_OUT)

FORCE:
