include flow/synth.mk
include tools/tools.mk

.PHONY: all platform synth eqcheck clean
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

all: synth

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
eqcheck: eqcheck-run

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/eqcheck $(PLATFORM_DIR) $(PLATFORM_OK)

FORCE:
