FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME         = rpl_engine
export DESIGN_NICKNAME     = rpl_engine
export PLATFORM            = asap7
export PLATFORM_DIR       ?= $(PROJECT_DIR)/build/platform/asap7_m7
export WORK_HOME          ?= $(PROJECT_DIR)/build/pnr/orfs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/rpl_engine.v
export SDC_FILE           ?= $(PROJECT_DIR)/constraints/flow.sdc

# LIBRARIES
export CORNER          = WC
# Every stage times SS and FF, the macros with their one (typical) view at both.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT    = LVT SLVT
export ADDITIONAL_LEFS = $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# Synthesis keeps the same cells out, but for the scan flops, which repair may size here.
# The platform sets this list after the design's settings, so it is overridden.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
                                 ICG* DHL* DLL* CKINVDC*_ASAP7_75t_SL

# FLOORPLAN
export CORE_TARGET_UTILIZATION = 56
export CORE_WIDTH_TO_HEIGHT    = 1.25
export CORE_TO_DIE_MARGIN      = 1.08
export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macros.tcl
export MACRO_CHANNEL_WIDTH     = 8.0
export MACRO_PAIR_GAP          = 2.0
export MACRO_PLACE_HALO        = 1.0 1.0 # read by ORFS, which places no macro here
export MACRO_ROWS_HALO_X       = 1.0
export MACRO_ROWS_HALO_Y       = 1.0
export TAPCELL_TCL             = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL            = $(FLOW_DIR)/pdn_post.tcl
export PDN_M7_PITCH            = 13.5
export PDN_FEED_MAX_PITCH      = 30
export PDN_MAX_TRACK_SHARE     = 25
export PNR_FEED_POINTS        ?= $(PROJECT_DIR)/build/pnr/feed_points.tsv

# SPARE CELLS
# One cluster: a low and a high tie, 23 gates, six hold cells and two scan flops on core_clk,
# in two rows; the clusters in the register port's region hold two more scan flops on reg_clk.
# The cluster points lie on a grid of SPARE_PITCH over the standard-cell area, with one more
# at each square's centre in the dense regions, where the 2.0 layout placed the commit head
# and C0 to C3, the ROB head and pending compare, the lane ingress, the pre-check and its
# dispatch queue, and the register port. The avoided region is the hot spot of the 2.0
# congestion map, at the west end of the macro rows. The specification's floorplan section
# derives these figures.
export SPARE_CELL_SUFFIX    = _ASAP7_75t_L
export SPARE_TIES           = TIELOx1 TIEHIx1
export SPARE_GATES          = NAND2x1 NAND2x1 NAND3x1 NOR2x1 NOR2x1 NOR3x1 AND2x2 AND2x2 AND3x1 OR2x2 OR2x2 OR3x1 \
                              AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x2 XNOR2x2 INVx2 INVx2 INVx4 BUFx2 BUFx4
export SPARE_HOLD_CELLS     = HB1xp67 HB1xp67 HB2xp67 HB2xp67 HB3xp67 HB4xp67
export SPARE_FLOPS          = SDFHx1 SDFHx1
export SPARE_REG_CLK_FLOPS  = SDFHx1 SDFHx1
export SPARE_PITCH          = 40
export SPARE_DENSE_REGIONS  = {120 60 262 125} {10 90 110 145} {70 125 190 187} {2 100 68 228} {2 1 68 30}
export SPARE_AVOID_REGIONS  = {100 80 120 180}
export SPARE_REG_CLK_REGION = {2 1 68 30}
export SPARE_SEARCH         = 10
export SPARE_CHANNEL_MOUTH  = 5
export SPARE_PLAN           = $(PNR_OUTPUT_DIR)/spares.tsv

# ROUTING LAYERS
# Nothing above M7, which the chip grid feeds.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
export SCAN_ENABLE_PORT    = scan_en
export SCAN_EXCLUDE        = *rst_sync*
export SCAN_CLOCK_PORTS    = core_clk reg_clk
export SCAN_SEPARATE_CLOCK = reg_clk
export SCAN_SEPARATE_CHAIN = 15
export SCAN_CHAINS         = 16

# INPUT PORT BUFFERS
# Placed and kept before global placement; global placement buffers the outputs only.
export PRE_GLOBAL_PLACE_TCL    = $(FLOW_DIR)/port_buffers.tcl
export BUFFER_PORTS_ARGS       = -outputs
export INPUT_BUFFER_CELL       = BUFx2_ASAP7_75t_L
export INPUT_BUFFER_STRIP_ROWS = 3
export INPUT_BUFFER_REACH      = 12
export INPUT_BUFFER_HALO       = $(MACRO_ROWS_HALO_X)
export INPUT_BUFFER_CHANNEL    = $(MACRO_CHANNEL_WIDTH)
export INPUT_BUFFER_PLAN       = $(PNR_OUTPUT_DIR)/input_buffers.tsv
# The inputs that no register reads, which get no buffer.
export INPUT_BUFFER_UNREAD     = reg_addr[0] reg_addr[1] reg_wdata[9] reg_wdata[10] reg_wdata[11] reg_wdata[12] \
                                 reg_wdata[13] reg_wdata[14] reg_wdata[15] reg_wdata[16] reg_wdata[17] reg_wdata[18] \
                                 reg_wdata[19] reg_wdata[20] reg_wdata[21] reg_wdata[22] reg_wdata[23] reg_wdata[24] \
                                 reg_wdata[25] reg_wdata[26] reg_wdata[27] reg_wdata[28] reg_wdata[29] reg_wdata[30] \
                                 reg_wdata[31]

# PLACE
export PRE_IO_PLACEMENT_TCL   = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_STITCH_TCL        = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place_post.tcl
export FLOW_SDC_FILES         = $(SDC_FILE)

export NUM_CORES ?= 8

# CLOCK TREE
# Each SRAM clock pin gets a buffer of its own before the tree is built, so that the register
# tree takes it in. Timing is repaired in POST_CTS_TCL, once the port budgets follow the tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLOCK_LAYER        = M5
# Hold repair aims 15 ps ahead. On a 10 ps aim, r04 kept 8.4 ps by the router's extraction
# and 6.3 ps by sign-off's at the fast corner, because routed clock nets move some branches.
# The ECO after detailed routing pads the ends that routing left under the same aim.
export HOLD_SLACK_MARGIN      = 15
export ECO_HOLD_MARGIN        = 15
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export SRAM_CLOCK_BUFFER      = BUFx6f_ASAP7_75t_L

# SIGN-OFF PARASITICS REPAIR
# The last repair reads the parasitics that sign-off extracts from the routed layout. Its hold
# aim needs only a guard for the nets that it routes again above the 10 ps that the fast corner
# is closed to. Setup is repaired to a 20 ps aim, which covers the nets routed again and the
# spread between the flow's timer and sign-off's.
export CLOSURE_HOLD_MARGIN     = 12
export CLOSURE_SETUP_MARGIN    = 20
export CLOSURE_SIGNOFF_CORNERS = SS FF

# DETAILED ROUTE AND FILL
# The technology LEF has no antenna rules.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
