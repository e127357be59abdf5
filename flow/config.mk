# ==============================================================================
# config.mk: flow settings for echo_canceller
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = echo_canceller
export DESIGN_NICKNAME = echo_canceller
export PLATFORM        = ihp-sg13g2
export WORK_HOME      ?= $(PROJECT_ROOT)/build/flow
export FLOW_DIR        = $(PROJECT_ROOT)/flow
export NUM_CORES       = 8

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

RTL_FILES = ec_pkg.sv ec_sram_2p.sv ec_clock_gate.sv ec_sync.sv ec_reset_sync.sv \
            ec_north_rx.sv ec_config.sv ec_sequencer.sv ec_lane.sv ec_residual.sv \
            ec_error.sv ec_east_tx.sv ec_mbist.sv ec_tap.sv echo_canceller.sv

export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/rtl/,$(RTL_FILES))
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/echo_canceller.sdc

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------

SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export SRAM_MASTER          = $(SRAM_NAME)
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Both corners in every OpenROAD session, so that repair sees setup and hold.
# Synthesis maps against the slow corner, where setup is signed off.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS     = sg13g2_IOPad*

# The generic ABC pass inside synth maps every carry tree to a ripple chain
# before the cell mapping, which cost 1 to 2 ns on the placed paths, so it
# is skipped. These arguments also replace the flow's Kogge-Stone adder map,
# and the adders keep the Brent-Kung tree of Yosys. Kogge-Stone met timing
# as well, for 12% more logic cells and 6% more cell area.
export SYNTH_OPERATIONS_ARGS = -noabc

# The SDC sets its period through a variable, which the platform's scan of
# the file cannot read, so the period is given here. The flow's ABC scripts
# carry no delay target, so it does not steer the mapping.
export ABC_CLOCK_PERIOD_IN_PS = 7233

# The platform's default breaks the shell copy of these settings
export REMOVE_CELLS_FOR_LEC =

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline fixed at RTL freeze (specification, section 9): 54% of the frozen
# scan netlist and the SRAMs, 3:2 wide; die 2,469.6 x 1,651.86 um
export CORE_WIDTH        = 2464.8
export CORE_HEIGHT       = 1644.3
export CORE_MARGIN_X     = 2.4
export CORE_MARGIN_Y     = 3.78
export PLACE_SITE        = CoreSite
export TRACK_PITCH_X     = 0.48
export TRACK_PITCH_Y     = 0.42

# Lane band height and back-to-back gap between strips. The residual band
# takes the rest of the core height.
export LANE_BAND_HEIGHT     = 260
export MACRO_GAP            = 10

# Keep-outs around the strips
export PIN_EDGE_KEEPOUT     = 12
export PIN_EDGE_DENSITY     = 40
export SPINE_SIDE_KEEPOUT   = 4

# Scan: clk chains, and the first stages of the synchronizers (name patterns)
export SCAN_CHAINS       = 8
export SYNC_FIRST_STAGES = *.first_stage*

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export ROUTING_ADJUSTMENTS = Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3
export PLACE_DENSITY       = 0.60
export TIE_SEPARATION      = 0
export TNS_END_PERCENT     = 100

# Spare cells: a group in every tile of about 250 um of each clock region
# that holds at least 200 cells, and one beside each side's port registers
# and the TAP (flow/spare_cells.tcl). The floorplan check holds every
# register within 300 um of a group.
export SPARE_TILE        = 250
export SPARE_MIN_CELLS   = 200
export SPARE_TIE_FANOUT  = 8
export SPARE_REACH       = 300

# Setup sizing after placement keeps a margin for the tree and the routes
export PLACE_SETUP_MARGIN  = 0.20
export MAX_UTILIZATION     = 75

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Leaves of at most 8 sinks (the kit's fanout limit binds the tree too) and
# long hops between buffers. The builder builds one tree for each region's
# root (flow/cts.tcl), and no region holds a bank, so it needs no
# obstruction awareness.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 \
                  -sink_clustering_max_diameter 100 -distance_between_buffers 300 \
                  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
                  -repair_clock_nets -apply_ndr none -no_obstruction_aware

# Clock regions: each bank-free region of the core gets its own trees
# ('Clock regions' in flow/clock_tree.tcl), its root at an anchor this far
# (um) inside the spine, and its root padded one stage a round until its
# flops' mean arrival reaches the target (ns), the specification's insertion
# target
export CTS_REGION_INSET  = 30
export CTS_REGION_CELL   = sg13g2_buf_16
export CTS_REGION_PAD_CELL = sg13g2_buf_8
export CTS_REGION_TARGET = 2.60
export CTS_REGION_ROUNDS = 30

# Root buffer at the clk pin
export CTS_ROOT_CELL      = sg13g2_buf_16
export CTS_ROOT_OFFSET    = 8.0

# Stage between the SRAM branches' tap and the register tree
export CTS_REGISTER_ROOT_CELL = sg13g2_buf_16

# Repeaters on longer clock nets after the SRAM branches (um), and buffers
# under any clock net over the kit's fanout limit of 8 (run 06: the tck
# root drove 16 loads). The repeater length is 800 um, since at 400 the
# trunk to lane 2's region took eight stages and 1.5 ns at placement (run
# 21's tree trial), and the resizer puts the best length at 1,471 um
# (RSZ-0065).
export CTS_WIRE_LENGTH = 800
export CTS_MAX_FANOUT  = 8
export CTS_FANOUT_CELL = sg13g2_buf_16

# Register leaves under the floor get one stage a round (ns)
export CTS_FLOOR       = 2.50
export CTS_LIFT_CELL   = sg13g2_buf_4
export CTS_LIFT_ROUNDS = 4

# Leaves above the ceiling move to an earlier clock net within the radius
# (ns, um)
export CTS_LATE_CEILING  = 2.75
export CTS_REHANG_RADIUS = 250
export CTS_REHANG_ROUNDS = 3

# Port registers on late branches (ns). Routed arrivals come out earlier
# than placement's, so the tree aims them this much later than the window,
# and the ECO trims their stages on the routed arrivals and adds a stage
# where trimming falls short. Run 22's port registers, placed at 2.705 to
# 2.845 ns, arrived at 2.512 to 2.756 ns at the fill stage.
export CTS_PORT_WINDOW    = 2.70 2.85
export CTS_PORT_OFFSET    = 0.05
export CTS_PORT_ROUNDS    = 8
export CTS_PORT_CELL      = sg13g2_buf_2
export CTS_PORT_SLOW_CELL = sg13g2_dlygate4sd1_1
export CTS_PORT_SLOW_GAP  = 0.35

# SRAM clock pins ahead of the register mean (ns). The window is the
# specification's (section 11), from the SRAM paths' slack in run 13, and
# the tree aims at its centre, so the SRAM branches get no delay stage:
# routed leads came out up to 0.16 ns under the placed ones (run 13).
export CTS_SRAM_ROOT_CELL   = sg13g2_buf_16
export CTS_SRAM_LEAD_WINDOW = 0.92 3.37
export CTS_SRAM_DELAY_CELL  = sg13g2_buf_8
export CTS_SRAM_STAGE       = 0.1
export CTS_SRAM_ROUNDS      = 8

# ------------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------------

# Setup after the tree is repaired with a margin for the global route,
# which read 0.8 ns worse than placement on the same paths in run 13 (lane
# multiply paths, -0.086 ns after the tree and -0.845 ns at global route)
export SETUP_SLACK_MARGIN      = 0.30
export CTS_SETUP_ITERATIONS    = 60

# Electrical repair keeps a fifth of each slew and capacitance limit in
# hand: run 06 passed the flow's repair and broke 35 slew and 35
# capacitance limits at sign-off, whose slow corner has 12% more
# capacitance than the flow's estimates.
export REPAIR_SLEW_MARGIN = 20
export REPAIR_CAP_MARGIN  = 20
export HOLD_SLACK_MARGIN       = 0.05
export HOLD_MAX_BUFFER_PERCENT = 20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Clock nets on Metal4 and Metal5, whose resistance is a quarter to a half
# of Metal2's and Metal3's, and Metal5 runs over the SRAMs: in run 06 the
# routed tree reached 3.246 ns where placement gave 2.961 ns.
export MIN_CLOCK_ROUTING_LAYER = Metal4

# Setup repair with routed wires, buffers allowed (run 06: the BIST enable
# nets to the lane banks were left on 1.5 ns slews and missed by 0.77 ns).
# Run 14's repair was still gaining when its iterations ran out (-0.681 to
# -0.128 ns over the func and capture passes).
export GRT_SETUP_MARGIN     = 0.15
export GRT_SETUP_ITERATIONS = 120

# Global routing takes less of Metal2 and Metal3 than placement assumed
export GRT_ADJUSTMENTS        = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export GRT_REPAIR_HOLD        = 1
export ANTENNA_DIODE          = sg13g2_antennanp
export GRT_ANTENNA_ITERATIONS = 5
export GRT_ANTENNA_MARGIN     = 30
export DRT_ANTENNA_ITERATIONS = 3

# Diodes beside each SRAM input and each gate that an SRAM drives, within
# this reach of the pin (um); flow/macro_diodes.tcl says why. The rows along
# an SRAM's pin edge hold its pin registers and ties, and its 370 diodes or
# so land 15 to 45 um from their pins (trial on run 29's placement). 50 um
# of Metal2 (0.2 um wide) over a pin's gate of 0.20 um2 adds 50 to the
# ratio, and the SRAM's own wire up to 41% of the limit of 200.
export MACRO_DIODE_REACH      = 50
export DETAILED_ROUTE_END_ITERATION = 64

# Fill without decap cells
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1

# ------------------------------------------------------------------------------
# Extraction and ECO
# ------------------------------------------------------------------------------

# One set of rules, nominal; the slow corner takes 1.12 times its
# capacitance and the fast one 0.88 times, as sign-off does
export RCX_CAP_SCALE_SLOW = 1.12
export RCX_CAP_SCALE_FAST = 0.88

# Port register stages in the ECO choose from these cells; a register that
# captures a failing path gets a stage from the skew cells when the paths it
# launches and its hold checks have the miss plus the margin to spare, and
# its arrival stays under the ceiling (ns)
export ECO_PORT_CELLS   = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1
export ECO_SKEW_CELLS   = sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export ECO_SKEW_MARGIN  = 0.05
export ECO_SKEW_CEILING = 2.90

# The ECO aims port registers this far inside each end of CTS_PORT_WINDOW,
# since rerouting after its timing moves them by up to 9 ps (run 23) (ns)
export ECO_PORT_GUARD   = 0.02

# A port register clocked after the port window joins a port stage net
# within this distance (um)
export ECO_PORT_RADIUS  = 300

# SRAM inputs over 80% of the SRAM's 0.595 ns slew limit get a buffer at the
# pin (ns)
export ECO_SRAM_SLEW   = 0.48
export ECO_SRAM_BUFFER = sg13g2_buf_4

# The ECO runs two rounds, each on the extraction of the one before: setup
# with a margin, hold, then slew and capacitance by sizing drivers, and the
# antennas of the nets that it routes again (run 06: two nets that the ECO
# rerouted broke the antenna rule at sign-off). It runs no repair_design:
# run 10's second round of it went from -0.736 ns to -3.125 ns, because the
# buffers that it adds are sized without wires (EST-0027) and then drive
# routed wires of a millimetre. Only a driver that has no larger cell gets a
# buffer, the strong ECO_DRIVER_BUFFER beside its output pin, which drives
# the whole routed wire. The setup margin covers the difference between the
# flow's extraction and sign-off's (run 13: -0.095 ns in the flow, -0.137 ns
# at sign-off); the electrical margin is the share of each slew and
# capacitance limit that the sizing keeps in hand.
export ECO_REPAIR_SETUP     = 1
export ECO_SETUP_MARGIN     = 0.10
export ECO_SETUP_ITERATIONS = 60
export ECO_REPAIR_HOLD      = 1
export ECO_SIZING_ROUNDS    = 3
export ECO_ELECTRICAL_MARGIN = 0.10
export ECO_DRIVER_BUFFER    = sg13g2_buf_8
export ECO_ANTENNA_ROUNDS   = 3
export ECO_ROUTE_ATTEMPTS   = 4

# Register clock pins over this slew at the slow corner get a stage in
# front (ns). Sign-off holds clock pins to 150 ps at typical, where run 13's
# slews were 0.64 to 0.75 of the slow corner's.
export ECO_CLOCK_SLEW      = 0.19
export ECO_CLOCK_SLEW_CELL = sg13g2_buf_8

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

export HANDOFF_MODE = func
