# DESIGN
export DESIGN_NAME = furth_chip
export PLATFORM = ihp-sg13g2

export FLOW_SOURCE := $(abspath $(dir $(DESIGN_CONFIG)))
export SDC_FILE ?= $(FLOW_SOURCE)/../constraints/flow.sdc
export VERILOG_FILES ?= $(FLOW_SOURCE)/../build/synth/furth_chip.v

# MEMORIES
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lef/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_typ_1p20V_25C.lib)

# CELLS
# Pads must never stand in for buffers.
export DONT_USE_CELLS += sg13g2_IOPad*
export CORNERS = slow fast

# CONSTRAINTS
export POST_SYNTH_TCL = $(FLOW_SOURCE)/constraints_check.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_SOURCE)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SOURCE)/pads.tcl
export MAKE_TRACKS = $(FLOW_SOURCE)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SOURCE)/layers.tcl
export CELL_UTILIZATION = 0.56
# Outline of the RTL freeze, derived in the floorplan notes (Sizes)
export CORE_SIZE = 2053.44 2056.32
export DIE_SIDE = 2910
export PAD_TO_CORE = 40
export DONT_BUFFER_PORTS = 1

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_SOURCE)/macros.tcl
export MACRO_HALO = 10 10
export MACRO_PLACE_HALO = $(MACRO_HALO)
export BAND_SHARE = 0.28
export BANK_GAP = 2.0
export TAPCELL_TCL = $(FLOW_SOURCE)/rows.tcl

# POWER GRID
export PDN_TCL = $(FLOW_SOURCE)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SOURCE)/supply_check.tcl

# SCAN
export SCAN_FLOPS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                    sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_CHAINS = 4
export SCAN_LOCKUP = sg13g2_dllrq_1
export SCAN_ENABLE_BUFFER = sg13g2_buf_4
export SCAN_ENABLE_FANOUT = 8

# PLACEMENT
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE)/pre_place.tcl
# Registers and gates of the link outputs in front of their pads, derived in
# the specification (Transmitters)
export OUTPUT_STAGE_PORTS = ring_out_* sym_out_*
export OUTPUT_DRIVE_CELL = sg13g2_buf_8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE)/first_place.tcl
export POST_RESIZE_TCL = $(FLOW_SOURCE)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SOURCE)/place_report.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree's leaves too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_MAX_SKEW = 0.15
# Routing moved one port register 34 ps against the tree's estimate.
export PORT_REGISTER_SPREAD = 0.42
export PORT_REGISTER_BUFFER = sg13g2_buf_2
export PORT_REGISTER_ROUNDS = 0
export PORT_REGISTER_BRANCH = 0
export PORT_REGISTER_BUFFER_BRANCH = sg13g2_buf_4
# Tree buffers that the ring's forwarded-clock gate skips, for its shaper
export RING_FORWARD_LEVELS = 4
# The ring receivers' capture clock at the slow corner, derived in the
# specification (Receivers)
export RING_CAPTURE_DELAY = 0
export RING_CAPTURE_CELLS = sg13g2_dlygate4sd3_1:0.6 sg13g2_dlygate4sd2_1:0.3 sg13g2_dlygate4sd1_1:0.22
export POST_CTS_TCL = $(FLOW_SOURCE)/post_cts.tcl
export CONSTRAINTS_SDC ?= $(FLOW_SOURCE)/../constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/post_groute.tcl

# DETAILED ROUTE
# Decap cells break Metal1 spacing (M1.b) beside some cells: plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ROUTED REPAIR
# Sign-off's capacitance factors for max and min RC
export SLOW_CAP_SCALE = 1.12
export FAST_CAP_SCALE = 0.88
export SETUP_ECO_MARGIN = 0.1
# The flow's two-corner sessions read a lane's multiplier path 0.116 ns
# above sign-off's one-corner reading on the first trial of the tone-0 mark
# mend (+0.113 against -0.003 ns, the same extraction and constraints), so
# the second setup repair, which leaves the ring inputs alone, goes to 0.25 ns.
export SECOND_SETUP_ECO_MARGIN = 0.25
export HOLD_DELAY_CELL = sg13g2_dlygate4sd3_1
export HOLD_DELAY_CELL_SETUP = 0.75
export HOLD_BUFFER_CELL = sg13g2_buf_1
export HOLD_BUFFER_CELL_SETUP = 0.2
export SHIFT_INPUT_HOLD_MARGIN = 0.35
export SYM_INPUT_HOLD_MARGIN = 0.3
# The ring inputs' hold margin, and the setup that their registers keep in
# this repair's functional reading, which stood up to about 0.08 ns above
# sign-off's on release 1.7's trials (floor 0.25: +0.148 ns at sign-off).
# A buffer costs them about 0.06 ns of setup at the slow corner.
export RING_INPUT_HOLD_MARGIN = 0.2
export RING_INPUT_SETUP_FLOOR = 0.25
export RING_HOLD_BUFFER_SETUP = 0.08
# Output stagger at the fast corner, derived in the specification (Transmitters).
# Each link's groups count from its own forwarded clock; ring_out_clk leaves
# about 0.37 ns after sym_out_clk since release 1.4's shaper, so the groups
# below interleave in common time as symbol 0.43, ring 0.70, symbol 1.03,
# ring 1.36, symbol 1.63 ns after ring_out_clk (release 1.4 run record).
export RING_STAGGER_PORTS = ring_out_clk ring_out_data[*] ring_out_frame
export RING_STAGGER_GROUPS = 2
export RING_STAGGER_FIRST = 0.70
export RING_STAGGER_STEP = 0.66
export SYM_STAGGER_PORTS = sym_out_clk sym_out_data[*] sym_out_frame
export SYM_STAGGER_GROUPS = 3
export SYM_STAGGER_FIRST = 0.80
export SYM_STAGGER_STEP = 0.60
export RING_STAGGER_SLOW_CEILING = 2.9
export SYM_STAGGER_SLOW_CEILING = 4.6
export STAGGER_SLOW_RATIO = 2.3
export STAGGER_TOLERANCE = 0.03
# Least setup slack of a link output on the routed wires, at the slow corner
# in the flow's reading before the second setup repair (within 5 ps of
# sign-off's on a trial layout). The ring's target is +0.3 ns at sign-off
# (specification, Stagger); the switching plan keeps the stagger's last
# group close to it, and the floor keeps each ring output near it.
export RING_OUTPUT_SETUP_FLOOR = 0.26
export SYM_OUTPUT_SETUP_FLOOR = 0.3
# Delay cells of the stagger, longest first, with their delay at the fast
# corner in front of a pad buffer
export STAGGER_CELLS = sg13g2_dlygate4sd3_1:0.24 sg13g2_dlygate4sd2_1:0.14 sg13g2_dlygate4sd1_1:0.10 sg13g2_buf_1:0.05
