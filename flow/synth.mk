# DESIGN
DESIGN         := rpl_engine
BYPASS_ENTRIES ?= 2
RTL_FILES      ?= rtl/rpl_pkg.sv $(filter-out rtl/rpl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC       ?= constraints/func_1ghz.sdc
CLOCKS         := core_clk reg_clk
SCAN_ENABLE    := scan_en
SCAN_OUTPUTS   := scan_out

# The SDC sources the sign-off helper for port budgets against the mean clock arrival.
SDC_HELPER_DIR := /opt/signoff

BUILD := build

# LAYOUT
# Release 2.0 is a new layout of the 1.1 function, closed at the 1 GHz grade.
LAYOUT_DIR    := $(BUILD)/pnr
LAYOUT_CHAINS := $(LAYOUT_DIR)/cts.log

# PLATFORM
# The kit's platform is copied at build time with M8, M9 and their vias removed.
FLOW_HOME    ?= /opt/orfs/flow
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LAYER    := M7
PLATFORM_DIR ?= $(BUILD)/platform/asap7_m7
PLATFORM_OK  := $(PLATFORM_DIR).ok
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

MACROS := fakeram_256x128 fakeram_256x64 fakeram7_128x64

# SYNTHESIS
SYNTH_DIR      ?= $(BUILD)/synth
SYNTH_THREADS  := 8
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC_COPY := $(SYNTH_DIR)/$(DESIGN).sdc
NETLIST        ?= $(SYNTH_NETLIST)

# Slow corner (SS, 0.63 V, 100 C) in LVT and SLVT, LVT first because the first
# library sets the units, and the macros last. The sequential library is read in
# LVT alone, so flops and clock gates stay LVT.
SS_LIBS = AO_%_SS_nldm_211120.lib.gz \
          INVBUF_%_SS_nldm_220122.lib.gz \
          OA_%_SS_nldm_211120.lib.gz \
          SIMPLE_%_SS_nldm_211120.lib.gz
SYNTH_LIBS = $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,LVT,$(SS_LIBS)) SEQ_LVT_SS_nldm_220123.lib) \
             $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,SLVT,$(SS_LIBS))) \
             $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACROS)))

SYNTH_LEFS = $(TECH_LEF) \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))

# Cells kept out of synthesis:
#  - the platform's small cells (x1p, xp), the HB delay cells among them, to ease
#    routing at a high utilisation
#  - DFFHQx4 and DFFLQx4, which have no scan twin, and the set/reset flop,
#    which has none either
#  - scan flops, which layout swaps in, and clock gates, which only the RTL places
#  - latches
#  - SLVT clock inverters
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* \
                 DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
                 SDF* ICG* \
                 DHL* DLL* \
                 CKINVDC*_ASAP7_75t_SL
