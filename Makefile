include flow/synth.mk
include tools/tools.mk

.PHONY: all platform synth eqcheck eqcheck-placed bench function early xcheck model ci signoff clean
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

all: place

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
eqcheck: eqcheck-run

PLACED_EQ_LIBS = $(SYNTH_LIBS) $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

eqcheck-placed: $(PNR_DIR)/placed.v
	$(MAKE) --no-print-directory eqcheck-run NETLIST=$(PNR_DIR)/placed.v EQ_IGNORED_CELLS='TAPCELL*' EQ_LIBS='$(PLACED_EQ_LIBS)'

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
signoff: gds
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/rpl_engine -j $(SIGNOFF_CORES)

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/eqcheck $(PNR_DIR) $(PLATFORM_DIR) $(PLATFORM_OK) $(SIGNOFF_OUT)

FORCE:
