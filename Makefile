include flow/synth.mk
include tools/tools.mk
include tests/formal/formal.mk
include releases/releases.mk

.PHONY: all platform synth equiv equiv-placed equiv-final bench function early xcheck model ci signoff signoff-2.1 clean \
        power-sources own-checks layout-targets gds-layers scan-shift formal layout spare-check spare-check-probes
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

all: layout

SIGNOFF_CONFIG := signoff/rpl_engine.toml
SIGNOFF_BLOCK  := signoff/common.toml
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

# The final netlist of the layout is checked before a whole sign-off run.
equiv-final: $(LAYOUT_DIR)/final.def
	$(MAKE) --no-print-directory -o $(LAYOUT_DIR)/final.v equiv-run NETLIST=$(LAYOUT_DIR)/final.v \
	  EQ_IGNORED_CELLS='TAPCELL*' EQ_LIBS='$(PLACED_EQ_LIBS)'

# LAYOUT
layout: $(LAYOUT_DIR)/final.gds

# The last repair of the flow reads the parasitics that the sign-off command extracts from the
# routed layout, at every corner.
$(CLOSURE_DIR)/parasitics/SS.spef: $(CLOSURE_DIR)/routed/final.def
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout=$(CLOSURE_DIR)/routed --out $(SIGNOFF_OUT)/closure_parasitics \
	  -j $(SIGNOFF_CORES) > $(CLOSURE_DIR)/parasitics.log 2>&1 || { tail -n 20 $(CLOSURE_DIR)/parasitics.log; exit 1; }
	grep -E '^(PASS|FAIL)  parasitics' $(CLOSURE_DIR)/parasitics.log
	grep -q '^PASS  parasitics' $(CLOSURE_DIR)/parasitics.log
	mkdir -p $(@D)
	cp $(SIGNOFF_OUT)/closure_parasitics/parasitics/FF.spef $(@D)/FF.spef
	cp $(SIGNOFF_OUT)/closure_parasitics/parasitics/SS.spef $@
	rm -rf $(SIGNOFF_OUT)/closure_parasitics

# FUNCTION
# The bench and its checks run in the sign-off command, each group in its own
# out folder because every run empties its folder.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(SIGNOFF_CORES)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(SIGNOFF_CORES)

# The layout is closed at the 1 GHz grade, so its constraints are the ones checked early.
early: $(PNR_DIR)/placed.def
	signoff run signoff/rpl_engine_1ghz.toml --early $(PNR_DIR)/placed.def --out $(SIGNOFF_OUT)/early -j $(SIGNOFF_CORES)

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
# Release 2.2: the 2.1 layout is rebuilt and checked against its digests, the metal-only change
# is made on it, and both configurations of 2.2 run one after the other, since two whole runs
# need more memory than the machine has, then the own checks on the changed layout, each to its
# end. make fails if any of them failed. SIGNOFF_FLAGS passes
# --release or --record, not both: a release compares with the record, which a run of its own
# writes. 'make signoff-2.1' runs the 2.1 configurations and own checks on
# the 2.1 layout, whose frozen check compares pins and outline with the rebuilt 1.0 layout.
SIGNOFF_CONFIGS  = $(ECO_CONFIGS)
SIGNOFF_FLAGS   ?=
SIGNOFF_CONFIG_CORES ?= 8

signoff: eco eco-src eco-synth
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$name -j $(SIGNOFF_CONFIG_CORES) \
	    2>&1 | tee $(SIGNOFF_OUT)/$$name.log; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$$name.log || status=1; \
	done; \
	$(MAKE) --no-print-directory -k eco-own-checks || status=1; \
	exit $$status

SIGNOFF_21_CONFIGS := $(SIGNOFF_CONFIG) signoff/rpl_engine_1ghz.toml

signoff-2.1: layout release-1.0
	status=0; \
	for config in $(SIGNOFF_21_CONFIGS); do \
	  signoff run $$config $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$(basename $$config .toml) -j $(SIGNOFF_CORES) || status=1; \
	done; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# POWER SOURCES
# The grid's M7 feed points go into the settings that both sign-off configurations share, which
# are committed with them.
power-sources: $(PNR_DIR)/floorplan.def
	/usr/bin/python3 scripts/power_sources.py $(PNR_DIR)/feed_points.tsv $(SIGNOFF_BLOCK)

# OWN CHECKS
# Targets of the specification that sign-off does not measure, on the final layout, and the
# equivalence of its netlist with the RTL.
CHECKS_DIR := $(BUILD)/checks

own-checks: layout-targets gds-layers scan-shift equiv-final spare-check

layout-targets: $(LAYOUT_DIR)/final.def
	mkdir -p $(CHECKS_DIR)
	FINAL_DEF=$(LAYOUT_DIR)/final.def PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_CONFIG=$(SIGNOFF_BLOCK) \
	  openroad -no_init -exit scripts/check_layout_targets.tcl > $(CHECKS_DIR)/layout_targets.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|figure)' $(CHECKS_DIR)/layout_targets.log; \
	  [ $$status -eq 0 ] && grep -q '^Layout targets: PASS' $(CHECKS_DIR)/layout_targets.log \
	  || { tail -n 5 $(CHECKS_DIR)/layout_targets.log; exit 1; }

# Every planned spare at its place, inputs on its cluster's tie, outputs open, flops on their
# clock, scan enable and chain; and the distance from the logic to the nearest spare of each type.
SPARE_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)

spare-check: $(LAYOUT_DIR)/final.def
	mkdir -p $(CHECKS_DIR)
	/usr/bin/python3 scripts/check_spares.py --def $(LAYOUT_DIR)/final.def --plan $(PNR_DIR)/spares.tsv \
	  --settings flow/config.mk --lef $(SPARE_LEFS) > $(CHECKS_DIR)/spares.log 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/spares.log; exit $$status

# The spare check seen to fail on two spoilt copies of the final DEF: one spare removed, and one
# spare's output joined to logic.
spare-check-probes: $(LAYOUT_DIR)/final.def
	mkdir -p $(CHECKS_DIR)
	for spoil in remove connect; do \
	  /usr/bin/python3 tests/layout/spoil_def.py $(LAYOUT_DIR)/final.def $(CHECKS_DIR)/final_$$spoil.def $$spoil \
	    spare_07_nand2x1_1 || exit 1; \
	  if /usr/bin/python3 scripts/check_spares.py --def $(CHECKS_DIR)/final_$$spoil.def --plan $(PNR_DIR)/spares.tsv \
	      --settings flow/config.mk --lef $(SPARE_LEFS) > $(CHECKS_DIR)/spares_$$spoil.log 2>&1; then \
	    echo "Spare check passed a layout with a spare's $$spoil: MISSED"; exit 1; \
	  fi; \
	  grep -H '^FAIL' $(CHECKS_DIR)/spares_$$spoil.log; \
	done

# The kit's own technology file still names the layers above M7.
gds-layers: $(LAYOUT_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_gds_layers.py $(LAYOUT_DIR)/final.gds $(KIT_PLATFORM)/KLayout/asap7.lyt

# Every chain shifts a random pattern through on the final netlist.
scan-shift: $(LAYOUT_DIR)/final.def
	$(MAKE) --no-print-directory scan-shift-run SCAN_NETLIST=$(LAYOUT_DIR)/final.v SCAN_CHAIN_RECORD=$(LAYOUT_CHAINS)

# HAND-OFF
# The routed block as the chip receives it. The timing models are written from a copy of the
# flow's constraints without driving cells, so that they carry the arcs of both modes. Each
# mode's constraints are handed over for each corner on their own, read on the final layout with
# the corner's parasitics and written out with every port delay a plain number from the clock
# port, because the budgets count from the mean clock arrival at the registers, which differs
# between SS and FF.
HANDOFF_CORNERS := SS FF
# Each mode at each grade: func and shift at 850 MHz, func_1ghz and shift_1ghz at 1 GHz.
HANDOFF_MODES   := func shift func_1ghz shift_1ghz
HANDOFF_GRADE_SDCS := constraints/func.sdc constraints/shift.sdc
HANDOFF_CHECKS  := $(HANDOFF_DIR)/checks
HANDOFF_THREADS := 2
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)/rpl_engine
HANDOFF_SIGNOFF_1GHZ ?= $(SIGNOFF_OUT)/rpl_engine_1ghz

HANDOFF_MODE_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .v .lef _SS.lib _FF.lib _SS.spef _FF.spef _scan.tsv _feed_points.tsv) \
                $(HANDOFF_MODE_SDCS) $(HANDOFF_DIR)/trim_stack.tcl

HANDOFF_LEFS = $(TECH_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))
# The cells' libraries of one corner, LVT and SLVT as in the netlist, and the macros' one view.
HANDOFF_SEQ_LIBS = $(foreach vt,LVT SLVT,$(HANDOFF_CHECKS)/lib/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
handoff_libs = $(subst _SS_,_$(1)_,$(filter-out %.lib,$(SYNTH_LIBS)) $(HANDOFF_SEQ_LIBS)) \
               $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACROS)))

.PHONY: handoff handoff-sdc handoff-check handoff-readback handoff-timing
handoff: $(HANDOFF_FILES)
handoff-sdc: $(HANDOFF_MODE_SDCS)

$(HANDOFF_SDC): constraints/flow.sdc constraints/func.sdc flow/handoff/view_sdc.tcl
	mkdir -p $(@D)
	tclsh flow/handoff/view_sdc.tcl constraints/flow.sdc $@
	! grep -q set_driving_cell $@

$(HANDOFF_DIR)/$(DESIGN).gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(LAYOUT_DIR)/final.def
	mkdir -p $(@D)
	cp $(LAYOUT_DIR)/final.v $@

$(HANDOFF_DIR)/trim_stack.tcl: flow/platform/trim_stack.tcl
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_feed_points.tsv: $(LAYOUT_DIR)/final.def
	mkdir -p $(@D)
	cp $(PNR_DIR)/feed_points.tsv $@

# Chains traced through the netlist from scan_in to scan_out; a broken chain fails.
$(HANDOFF_DIR)/$(DESIGN)_scan.tsv: $(HANDOFF_DIR)/$(DESIGN).v scripts/handoff/scan_chains.py
	/usr/bin/python3 scripts/handoff/scan_chains.py $< --out $@ | tail -n 1

# SEQUENTIAL LIBRARIES FOR TIMING
# OpenSTA stops the clock at a clock gate whose SE is held at 1, as the shift mode holds it: the
# falling arc from CLK to GCLK carries the condition (ENA) + (!ENA * SE). The timing sessions
# read copies of the sequential libraries without that condition, as sign-off does.
$(HANDOFF_CHECKS)/lib/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;s/^\(\s*\)when : "(ENA) + (!ENA \* SE)";$$/\1/}' $< > $@
	sed -n '/timing_type : combinational_fall;/{n;/(ENA) + (!ENA \* SE)/p}' $< | grep -q .
	! sed -n '/timing_type : combinational_fall;/{n;/(ENA) + (!ENA \* SE)/p}' $@ | grep -q .

# STAND-ALONE CONSTRAINTS
# One session for each mode and corner, on the final DEF and the corner's hand-off parasitics.
# The session also writes the port slacks against the reference pins and the clock arrivals at
# the registers into the checks folder.
define handoff_sdc_rule
$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc: constraints/$(1).sdc $(HANDOFF_GRADE_SDCS) $(HANDOFF_DIR)/$(DESIGN)_$(2).spef $(LAYOUT_DIR)/final.def \
    $(subst _SS_,_$(2)_,$(HANDOFF_SEQ_LIBS)) flow/handoff/resolve_sdc.tcl flow/handoff/port_slacks.tcl
	mkdir -p $(HANDOFF_CHECKS)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_CONSTRAINTS=constraints/$(1).sdc HANDOFF_SDC=$$@ \
	HANDOFF_LEFS='$(HANDOFF_LEFS)' HANDOFF_LIBS='$(call handoff_libs,$(2))' HANDOFF_DEF=$(LAYOUT_DIR)/final.def \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(2).spef HANDOFF_REPORTS=$(HANDOFF_CHECKS) \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff/resolve_sdc.tcl \
	  > $(HANDOFF_CHECKS)/resolve_$(1)_$(2).log 2>&1 || { tail -n 20 $(HANDOFF_CHECKS)/resolve_$(1)_$(2).log; exit 1; }
	grep -h '^Resolved' $(HANDOFF_CHECKS)/resolve_$(1)_$(2).log

# A plain timer reads the constraints with the hand-off netlist and parasitics. It fails on any
# warning, on a reference pin or a sourced helper left in them, and where check_setup finds
# other unconstrained ends than with the source constraints.
$(HANDOFF_CHECKS)/ports_flat_$(1)_$(2).tsv: $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc $(HANDOFF_DIR)/$(DESIGN).v \
    $(HANDOFF_DIR)/$(DESIGN)_$(2).spef $(subst _SS_,_$(2)_,$(HANDOFF_SEQ_LIBS)) scripts/handoff/check_sdc.tcl flow/handoff/port_slacks.tcl
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc HANDOFF_TOP=$(DESIGN) \
	HANDOFF_LIBS='$(call handoff_libs,$(2))' HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(2).spef HANDOFF_REPORTS=$(HANDOFF_CHECKS) \
	HANDOFF_SETUP_REFERENCE=$(HANDOFF_CHECKS)/setup_reference_$(1)_$(2).txt \
	  sta -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff/check_sdc.tcl > $(HANDOFF_CHECKS)/check_$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep -hE '^(FAIL|SDC check)' $(HANDOFF_CHECKS)/check_$(1)_$(2).log; \
	  [ $$$$status -eq 0 ] && grep -q '^SDC check PASS' $(HANDOFF_CHECKS)/check_$(1)_$(2).log \
	  || { tail -n 5 $(HANDOFF_CHECKS)/check_$(1)_$(2).log; exit 1; }

# The block as chip integration sees it: abstract, timing model, the kit's buffers for the
# driving cell and the mode's constraints.
$(HANDOFF_CHECKS)/ports_model_$(1)_$(2).tsv: $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc $(HANDOFF_DIR)/$(DESIGN).lef \
    $(HANDOFF_DIR)/$(DESIGN)_$(2).lib scripts/handoff/readback.tcl flow/handoff/port_slacks.tcl
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc HANDOFF_TOP=$(DESIGN) \
	HANDOFF_TECH_LEF=$(TECH_LEF) HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN).lef HANDOFF_LIB=$(HANDOFF_DIR)/$(DESIGN)_$(2).lib \
	HANDOFF_CELL_LIBS=$(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(2)_nldm_220122.lib.gz HANDOFF_REPORTS=$(HANDOFF_CHECKS) \
	  openroad -no_init -exit scripts/handoff/readback.tcl > $(HANDOFF_CHECKS)/readback_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_CHECKS)/readback_$(1)_$(2).log; exit 1; }
	grep -h '^Read-back' $(HANDOFF_CHECKS)/readback_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

handoff-check: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/ports_flat_$(mode)_$(corner).tsv))

# READ-BACK
# Port slacks of the model against flat timing of the netlist with the same constraints, with
# the reference pins, and in the sign-off run where its reports exist. A model slack more than
# 10 ps above the flat one fails. One model serves both modes, so it is pessimistic where the
# shift mode's case analysis cuts a path inside the block. The reset pins are left out: their
# bound is a max delay that ignores clock latency, and the model's arcs carry the tree's delay.
handoff-readback: handoff-check $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/ports_model_$(mode)_$(corner).tsv))
	/usr/bin/python3 scripts/handoff/compare_ports.py --reports $(HANDOFF_CHECKS) --signoff $(HANDOFF_SIGNOFF) \
	  --signoff-1ghz $(HANDOFF_SIGNOFF_1GHZ) --modes $(HANDOFF_MODES) --tolerance 10 --exempt core_rst_n reg_rst_n --out $(HANDOFF_CHECKS)/readback.rst

# FLAT TIMING
# Worst setup and hold slack of the final netlist with the hand-off parasitics and constraints,
# in a plain timer, for each mode and corner.
define handoff_timing_rule
$(HANDOFF_CHECKS)/timing_$(1)_$(2).tsv: $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc $(HANDOFF_DIR)/$(DESIGN).v \
    $(HANDOFF_DIR)/$(DESIGN)_$(2).spef $(subst _SS_,_$(2)_,$(HANDOFF_SEQ_LIBS)) scripts/handoff/timing.tcl
	mkdir -p $(HANDOFF_CHECKS)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc HANDOFF_TOP=$(DESIGN) \
	HANDOFF_LIBS='$(call handoff_libs,$(2))' HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(2).spef HANDOFF_REPORTS=$(HANDOFF_CHECKS) \
	  sta -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff/timing.tcl > $(HANDOFF_CHECKS)/timing_$(1)_$(2).log 2>&1 \
	  || { tail -n 5 $(HANDOFF_CHECKS)/timing_$(1)_$(2).log; exit 1; }
	grep -hE '^(Worst|Timing)' $(HANDOFF_CHECKS)/timing_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing_rule,$(mode),$(corner)))))

handoff-timing: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/timing_$(mode)_$(corner).tsv))

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/equiv $(PNR_DIR) $(PLATFORM_DIR) $(PLATFORM_OK) $(SIGNOFF_OUT) $(BUILD)/release-1.1 \
	  $(BUILD)/release-2.0 $(BUILD)/release-2.1

FORCE:

# RELEASES 2.2 AND 2.3
# Two metal-only changes, 2.2 on the rebuilt 2.1 layout and 2.3 on the 2.2 layout. The RTL, bench
# and model stay as in 2.1; the changes are patches in eco/, applied in order to a copy in
# build/eco/src. The patched RTL is synthesised again for the equivalence checks, and each change
# is a scripted stage on the database before it (tools/eco.mk), which starts only when that
# layout equals its release digests. The release layout is the last one, in build/eco/pnr.
ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_SRC_OK    := $(ECO_SRC).ok
ECO_PATCHES   := $(addprefix eco/,rtl.patch bench.patch model.patch rtl_2.3.patch bench_2.3.patch)
ECO_COPIED    := rtl tb model tests/bench
ECO_RTL_FILES  = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_LAYOUT    := $(ECO_DIR)/pnr
ECO_LAYOUT_22 := $(ECO_DIR)/pnr22
ECO_CONFIGS   := signoff/rpl_engine_eco.toml signoff/rpl_engine_eco_1ghz.toml
LAYOUT_21     := $(PNR_DIR)

include flow/eco/config.mk

.PHONY: eco-src eco-synth eco-function eco-function-850 eco-bench eco-equiv-final eco-equiv-synth eco-plan-equiv \
        eco-route-check

eco-src: $(ECO_SRC_OK)

$(ECO_SRC_OK): $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f 2> /dev/null)
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/bench $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -F0 -N --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	touch $@

eco-synth: $(ECO_NETLIST)

# The synthesis of the patched copy runs in a make of its own, whose netlist rule is the flow's.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_NETLIST): $(ECO_SRC_OK) $(FUNC_SDC) $(PLATFORM_OK)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES='$(ECO_RTL_FILES)'
endif

# The bench, coverage and mutants of both grades on the patched copy.
eco-bench: $(ECO_SRC_OK)
	signoff run signoff/rpl_engine_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench -j $(SIGNOFF_CORES)

eco-function: $(ECO_SRC_OK)
	status=0; \
	for config in $(ECO_CONFIGS); do \
	  signoff run $$config --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_$$(basename $$config .toml) \
	    -j $(SIGNOFF_CORES) || status=1; \
	done; \
	exit $$status

# CI runs the 850 MHz configuration alone, as it does for the 2.1 RTL.
eco-function-850: $(ECO_SRC_OK)
	signoff run signoff/rpl_engine_eco.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_rpl_engine_eco \
	  -j $(SIGNOFF_CORES)

# The plan of 2.3 on the 2.2 netlist, checked against the synthesis of the patched RTL before the
# layout is changed. The start netlist came from the 2.1 synthesis, whose hints do not fit the
# patched RTL, so each netlist is proved against the synthesis of the patched RTL, and that
# synthesis against the RTL (eco-equiv-synth).
ECO_PLAN_22 := eco/plan.tsv
ECO_PLAN    := eco/plan_2.3.tsv

eco-plan-equiv: $(ECO_SRC_OK) $(ECO_NETLIST) $(ECO_PLAN) $(ECO_LAYOUT_22)/final.def scripts/eco_plan.py
	mkdir -p $(ECO_DIR)/plan
	/usr/bin/python3 scripts/eco_plan.py apply $(ECO_PLAN) $(ECO_LAYOUT_22)/final.v $(ECO_DIR)/plan/planned.v
	$(MAKE) --no-print-directory -o $(ECO_DIR)/plan/planned.v equiv-run NETLIST=$(ECO_DIR)/plan/planned.v \
	  RTL_FILES='$(ECO_RTL_FILES)' SYNTH_DIR=$(ECO_SYNTH_DIR) EQ_GOLDEN=$(ECO_NETLIST) EQ_IGNORED_CELLS='TAPCELL*' \
	  EQ_LIBS='$(PLACED_EQ_LIBS)'

# ROUTE DIFFERENCE
# The nets that the changes routed again: against the 2.2 layout only those of 2.3, and against
# the 2.1 layout those of both. Every other section of the DEF is equal, no clock net is among
# them, and the long nets are on their layers.
ECO_TOUCHED_ALL = $(ECO_DIR)/touched_nets_all.txt
ECO_LONG_ALL    = $(ECO_DIR)/long_nets_all.txt

eco-route-check: $(ECO_LAYOUT)/final.def
	/usr/bin/python3 scripts/eco_route_diff.py $(ECO_LAYOUT_22)/final.def $(ECO_LAYOUT)/final.def \
	  --touched $(ECO_LAYOUT)/touched_nets.txt --long $(ECO_LAYOUT)/long_nets.txt --layers $(ECO_LONG_LAYERS) --no-extra \
	  > $(ECO_LAYOUT)/route_diff_22.txt; status=$$?; grep -vE '^(net|ok)[[:space:]]' $(ECO_LAYOUT)/route_diff_22.txt; \
	  exit $$status
	sort -u $(ECO_LAYOUT_22)/touched_nets.txt $(ECO_LAYOUT)/touched_nets.txt | grep . > $(ECO_TOUCHED_ALL)
	sort -u $(ECO_LAYOUT_22)/long_nets.txt $(ECO_LAYOUT)/long_nets.txt | { grep . || true; } > $(ECO_LONG_ALL)
	/usr/bin/python3 scripts/eco_route_diff.py $(LAYOUT_21)/final.def $(ECO_LAYOUT)/final.def \
	  --touched $(ECO_TOUCHED_ALL) --long $(ECO_LONG_ALL) --layers $(ECO_LONG_LAYERS) --no-extra \
	  > $(ECO_LAYOUT)/route_diff.txt; status=$$?; grep -vE '^(net|ok)[[:space:]]' $(ECO_LAYOUT)/route_diff.txt; exit $$status

# OWN CHECKS OF RELEASE 2.2
# The targets of the specification, the GDS layers, the scan shift, the equivalence of the final
# netlist with the patched RTL, the spares and the route difference, all on the changed layout.
# The start netlist came from the 2.1 synthesis, so its stages guide the equivalence.
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_LAYOUT_VARS = LAYOUT_DIR=$(ECO_LAYOUT) LAYOUT_CHAINS=$(PNR_DIR)/cts.log CHECKS_DIR=$(ECO_CHECKS_DIR)
# The checks' own make reads the changed layout as it stands.
ECO_LAYOUT_OLD  = -o $(ECO_LAYOUT)/final.def -o $(ECO_LAYOUT)/final.gds -o $(ECO_LAYOUT)/final.v

.PHONY: eco-own-checks eco-layout-targets eco-gds-layers eco-scan-shift eco-spare-check eco-spare-check-probes

eco-own-checks: eco-layout-targets eco-gds-layers eco-scan-shift eco-equiv-final eco-spare-check eco-route-check eco-gds-diff

eco-layout-targets: $(ECO_LAYOUT)/final.def
	$(MAKE) --no-print-directory $(ECO_LAYOUT_OLD) layout-targets $(ECO_LAYOUT_VARS)

eco-gds-layers: $(ECO_LAYOUT)/final.gds
	$(MAKE) --no-print-directory $(ECO_LAYOUT_OLD) gds-layers $(ECO_LAYOUT_VARS)

eco-scan-shift: $(ECO_LAYOUT)/final.def
	$(MAKE) --no-print-directory $(ECO_LAYOUT_OLD) scan-shift $(ECO_LAYOUT_VARS) SCAN_DIR=$(ECO_DIR)/scan

eco-equiv-final: $(ECO_LAYOUT)/final.def $(ECO_SRC_OK) $(ECO_NETLIST)
	$(MAKE) --no-print-directory eco-equiv-synth
	$(MAKE) --no-print-directory -o $(ECO_LAYOUT)/final.v equiv-run NETLIST=$(ECO_LAYOUT)/final.v \
	  RTL_FILES='$(ECO_RTL_FILES)' SYNTH_DIR=$(ECO_SYNTH_DIR) EQ_GOLDEN=$(ECO_NETLIST) \
	  EQ_DIR=$(realpath $(BUILD))/equiv/eco_final EQ_IGNORED_CELLS='TAPCELL*' EQ_LIBS='$(PLACED_EQ_LIBS)'

# The synthesis of the patched RTL against that RTL, the first link of the chain above.
eco-equiv-synth: $(ECO_SRC_OK) $(ECO_NETLIST)
	$(MAKE) --no-print-directory equiv-run NETLIST=$(ECO_NETLIST) RTL_FILES='$(ECO_RTL_FILES)' \
	  SYNTH_DIR=$(ECO_SYNTH_DIR) EQ_DIR=$(realpath $(BUILD))/equiv/eco_synth

ECO_SPARE_CHECK = /usr/bin/python3 scripts/check_spares.py --plan $(PNR_DIR)/spares.tsv --settings flow/config.mk \
  --lef $(SPARE_LEFS) --start-def $(LAYOUT_21)/final.def --eco-plan $(ECO_PLAN_22) --start-def $(ECO_LAYOUT_22)/final.def

eco-spare-check: $(ECO_LAYOUT)/final.def
	mkdir -p $(ECO_CHECKS_DIR)
	$(ECO_SPARE_CHECK) --def $(ECO_LAYOUT)/final.def --eco-plan $(ECO_PLAN) > $(ECO_CHECKS_DIR)/spares.log 2>&1; \
	  status=$$?; cat $(ECO_CHECKS_DIR)/spares.log; exit $$status

# The spare check seen to fail on a plan that names a spare which the layout leaves unused, and
# on a layout with a used spare's input put back on its tie.
eco-spare-check-probes: $(ECO_LAYOUT)/final.def
	mkdir -p $(ECO_CHECKS_DIR)
	cp $(ECO_PLAN) $(ECO_CHECKS_DIR)/plan_unused.tsv
	printf 'spare\tspare_13\tspare_13_and2x2_0\tAND2x2_ASAP7_75t_L\tA=eco_head_0 B=eco_head_1 Y=eco_probe\tprobe\n' \
	  >> $(ECO_CHECKS_DIR)/plan_unused.tsv
	/usr/bin/python3 tests/layout/spoil_def.py $(ECO_LAYOUT)/final.def $(ECO_CHECKS_DIR)/final_tie.def tie spare_21_and2x2_0/B
	if $(ECO_SPARE_CHECK) --def $(ECO_LAYOUT)/final.def --eco-plan $(ECO_CHECKS_DIR)/plan_unused.tsv \
	    > $(ECO_CHECKS_DIR)/spares_unused.log 2>&1; then echo "Spare check passed a plan with an unused spare: MISSED"; exit 1; fi
	grep -H '^FAIL' $(ECO_CHECKS_DIR)/spares_unused.log
	if $(ECO_SPARE_CHECK) --def $(ECO_CHECKS_DIR)/final_tie.def --eco-plan $(ECO_PLAN) \
	    > $(ECO_CHECKS_DIR)/spares_tie.log 2>&1; then echo "Spare check passed a used input on its tie: MISSED"; exit 1; fi
	grep -H '^FAIL' $(ECO_CHECKS_DIR)/spares_tie.log

include tools/eco.mk

# PATHS OF THE CHANGE
# The paths through the commit start, the new compare, the ID bit and every tapped net, on the
# 2.1 and the 2.2 layout at both grades, setup at SS and hold at SS and FF, with each layout's
# sign-off parasitics. The 2.1 parasitics come from a run of the 2.1 configuration of their own.
ECO_PATHS_DIR := $(ECO_DIR)/paths
ECO_PATHS_SPEF_21 := $(SIGNOFF_OUT)/eco_paths_21/parasitics/SS.spef
ECO_PATHS_SPEF_22 := $(SIGNOFF_OUT)/rpl_engine_eco/parasitics/SS.spef

$(ECO_PATHS_SPEF_21): $(LAYOUT_21)/final.def
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(SIGNOFF_OUT)/eco_paths_21 -j $(SIGNOFF_CORES) \
	  > $(ECO_DIR)/paths_21_parasitics.log 2>&1 || { tail -n 20 $(ECO_DIR)/paths_21_parasitics.log; exit 1; }

.PHONY: eco-paths
eco-paths: $(ECO_PATHS_SPEF_21) $(ECO_LAYOUT)/final.def $(HANDOFF_SEQ_LIBS) $(subst _SS_,_FF_,$(HANDOFF_SEQ_LIBS)) \
    scripts/timing/eco_paths.tcl
	test $(ECO_PATHS_SPEF_22) -nt $(ECO_LAYOUT)/final.def \
	  || { echo "eco-paths: no 2.2 parasitics newer than the changed layout, run make signoff first"; exit 1; }
	rm -rf $(ECO_PATHS_DIR)
	mkdir -p $(ECO_PATHS_DIR)
	status=0; \
	for release in 2.1 2.2; do \
	  netlist=$$([ $$release = 2.1 ] && echo $(LAYOUT_21)/final.v || echo $(ECO_LAYOUT)/final.v); \
	  spef=$$([ $$release = 2.1 ] && echo $(ECO_PATHS_SPEF_21) || echo $(ECO_PATHS_SPEF_22)); \
	  for grade in 850 1000; do \
	    sdc=$$([ $$grade = 850 ] && echo constraints/func.sdc || echo constraints/func_1ghz.sdc); \
	    for corner in SS FF; do \
	      name=$${release}_$${grade}_$$corner; \
	      corner_spef=$$(dirname $$spef)/$$corner.spef; \
	      libs="$$([ $$corner = SS ] && echo '$(call handoff_libs,SS)' || echo '$(call handoff_libs,FF)')"; \
	      ECO_LABEL=$$release ECO_GRADE=$$grade ECO_CORNER=$$corner ECO_LIBS="$$libs" ECO_NETLIST=$$netlist \
	      ECO_SPEF=$$corner_spef ECO_SDC=$$sdc ECO_OUT=$(ECO_PATHS_DIR)/$$name.tsv ECO_REPORT=$(ECO_PATHS_DIR)/$$name.rpt \
	        sta -no_init -threads 2 -exit scripts/timing/eco_paths.tcl > $(ECO_PATHS_DIR)/$$name.log 2>&1 || status=1; \
	      grep -h '^ECO path' $(ECO_PATHS_DIR)/$$name.log; \
	    done; \
	  done; \
	done; \
	exit $$status

# HAND-OFF VIEWS OF RELEASE 2.2
# The views of the changed layout, with the same rules as those of 2.1, in build/eco/handoff. The
# read-back compares with the 2.2 sign-off runs.
ECO_HANDOFF_VARS = LAYOUT_DIR=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_DIR)/handoff \
  HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/rpl_engine_eco HANDOFF_SIGNOFF_1GHZ=$(SIGNOFF_OUT)/rpl_engine_eco_1ghz

.PHONY: eco-handoff eco-handoff-check eco-handoff-readback
eco-handoff eco-handoff-check eco-handoff-readback: eco-%: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds
	$(MAKE) --no-print-directory $(ECO_LAYOUT_OLD) $* $(ECO_HANDOFF_VARS)

# GDS LAYERS AGAINST 2.1
# A metal-only change may cut metal and via masks alone. Every layer of the changed GDS is
# compared with the 2.1 GDS, flattened, and the metal and via layers that differ are the masks
# that release 2.2 cuts. Any other layer that differs, or the first metal inside a standard
# cell, fails.
ECO_LAYER_PROPERTIES := $(KIT_PLATFORM)/KLayout/asap7.lyp

.PHONY: eco-gds-diff eco-gds-diff-probes eco-drc-windows

eco-gds-diff: $(ECO_LAYOUT)/final.gds
	mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(LAYOUT_21)/final.gds $(ECO_LAYOUT)/final.gds \
	  --layers $(ECO_LAYER_PROPERTIES) > $(ECO_CHECKS_DIR)/gds_diff.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL)|differs' $(ECO_CHECKS_DIR)/gds_diff.log; exit $$status

# The comparison seen to fail on the changed GDS with a square added on the active layer, and
# with a square added to the first metal of one standard cell, so that each of its 14
# placements changes. The spoiled copies are deleted afterwards.
eco-gds-diff-probes: $(ECO_LAYOUT)/final.gds
	mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON_EXE) tests/layout/spoil_gds.py $(ECO_LAYOUT)/final.gds $(ECO_CHECKS_DIR)/final_active.gds 11/0
	if $(PYTHON_EXE) scripts/gds_layer_diff.py $(LAYOUT_21)/final.gds $(ECO_CHECKS_DIR)/final_active.gds \
	    --layers $(ECO_LAYER_PROPERTIES) > $(ECO_CHECKS_DIR)/gds_diff_active.log 2>&1; then \
	  echo "GDS comparison passed a square on the active layer: MISSED"; exit 1; fi
	grep -H '^FAIL' $(ECO_CHECKS_DIR)/gds_diff_active.log
	$(PYTHON_EXE) tests/layout/spoil_gds.py $(ECO_LAYOUT)/final.gds $(ECO_CHECKS_DIR)/final_cell_m1.gds 19/0 \
	  --cell INVx13_ASAP7_75t_L
	if $(PYTHON_EXE) scripts/gds_layer_diff.py $(LAYOUT_21)/final.gds $(ECO_CHECKS_DIR)/final_cell_m1.gds \
	    --layers $(ECO_LAYER_PROPERTIES) > $(ECO_CHECKS_DIR)/gds_diff_cell_m1.log 2>&1; then \
	  echo "GDS comparison passed a change of the first metal inside a cell: MISSED"; exit 1; fi
	grep -H '^FAIL' $(ECO_CHECKS_DIR)/gds_diff_cell_m1.log
	rm -f $(ECO_CHECKS_DIR)/final_active.gds $(ECO_CHECKS_DIR)/final_cell_m1.gds

# DRC WINDOWS OF THE CHANGED NETS
# The die windows that the rerouted nets cross, and how many of them the DRC runs in
# ECO_DRC_RUNS (their drc folders) have judged. A folder whose run ended before its verdict fails.
ECO_DRC_RUNS ?= $(wildcard $(SIGNOFF_OUT)/eco_drc_seed*/drc)

eco-drc-windows: $(ECO_LAYOUT)/final.def
	mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON_EXE) scripts/net_drc_windows.py $(ECO_LAYOUT)/final.def --nets $(ECO_LAYOUT)/touched_nets.txt \
	  $(ECO_DRC_RUNS) --json $(ECO_CHECKS_DIR)/drc_windows.json
