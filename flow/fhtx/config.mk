export DESIGN_NAME = fhtx
export DESIGN_NICKNAME = fhtx
export PLATFORM = asap7

# synthesis stage
export VERILOG_FILES = $(FHTX_RTL)
export SDC_FILE = $(FHTX_SDC)
export SYNTH_HDL_FRONTEND = slang
# flat, since kept module boundaries cost about 950 cells, which put the top over its size
# limit, and lost the synchronizers' register names
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(FHTX_BANK_LEF)
export ADDITIONAL_LIBS = $(FHTX_BANK_SLOW_LIB)

# corners for setup and hold
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FHTX_BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FHTX_BANK_FAST_LIB)

# floorplan stage
export PRE_FLOORPLAN_TCL = flow/fhtx/outline.tcl
export FHTX_SPINE_HEIGHT = 80
export FOOTPRINT_TCL = flow/fhtx/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/grid_bank/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/fhtx/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement stage
export PRE_GLOBAL_PLACE_TCL = flow/fhtx/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/fhtx/post_global_place.tcl
export SCAN_CHAINS = clk 7 hclk 1
# after the partitions' 32 chains
export SCAN_PORT_OFFSET = 32
export SCAN_BAND_ROWS = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
# half perimeter span in um
export FHTX_GATE_SPAN = 80
# cells are spread further, because at 0.55 they packed west of the notch and M2 there
# carried half of the global route's overflow
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
# no routability mode, which doubled the run time and never met its target, because the
# spine's capacity sets the congestion
export GPL_ROUTABILITY_DRIVEN = 0
export SKIP_REPORT_METRICS = 1
export LAYER_PARASITICS_FILE = flow/fhtx/parasitics.tcl
# the clock routes from M4, because M6 and M7 alone could not carry the release unit's gated
# clock nets
export MIN_CLK_ROUTING_LAYER = M4
export FHTX_CLOCK_WIRE_LAYER = M6
export FHTX_CLOCK_NDR = 1
export PRE_RESIZE_TCL = flow/common/pre_resize.tcl
export POST_RESIZE_TCL = flow/fhtx/post_resize.tcl
export FHTX_MAX_WIRE_LENGTH = 100
export POST_DETAIL_PLACE_TCL = flow/common/post_place.tcl

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
# CTS_ARGS replaces the flow's arguments, so they are repeated here
# the builder's own balancing is off, since clock_balance.tcl then had to delay the rest of the tree
# clock gates count as macro sinks, whose clusters are bounded because they spread over up to 372 um
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -delay_buffer_derate 0 -macro_clustering_size 10 -macro_clustering_max_diameter 60 -no_insertion_delay
export FHTX_TAP_REACH = 150
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/fhtx/post_cts.tcl
# ORFS drops SDC_FILE after synthesis, so the constraints come again under a name of their own
export FHTX_SDC_PATH = $(FHTX_SDC)
# the balance targets the latest group, because a group later than the target is never
# corrected and sets the skew
export CLOCK_BALANCE_PERCENTILE = 100
export CLOCK_BALANCE_TOLERANCE = 10
export CLOCK_BALANCE_ROUNDS = 8
export CLOCK_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
# one buffer for each 30 ps that a subtree lacks, above a BUFx4's 23 to 29 ps at SS so that
# no sink overshoots
export CLOCK_BALANCE_STEP = 30
# no second balance on the routes and hold fixed after the tree, because the second balance
# was lost to the delay cells and the second route and left setup far worse
export FHTX_GRT_BALANCE = 0
export FHTX_CTS_HOLD_FIX = 1
# the top's own paths keep 8 ps of hold margin, against the partition's 15 for flat timing
export HOLD_SLACK_MARGIN = 8
export HOLD_FIX_ROUNDS = 6
export HOLD_FIX_SETUP_GUARD = 10
# the delays at FF and SS in ps are estimates scaled from HB4xp67's 36 ps at FF, since a
# wrong one costs only another round
export HOLD_FIX_CELLS = HB4xp67_ASAP7_75t_L 36 72 HB3xp67_ASAP7_75t_L 28 56 HB2xp67_ASAP7_75t_L 21 42 HB1xp67_ASAP7_75t_L 14 28

# routing and finishing
# the flow's drop analysis is skipped, because it stops with PSM-0021 on M8 and M9, which have
# no resistance in the kit, and sign-off takes the drop from the bumps
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# eco on the routed design ahead of the fillers, on extracted parasitics
export PRE_FILLCELL_TCL = flow/fhtx/eco.tcl
export FHTX_ECO_MOVES = 300
# hold is repaired 6 ps over, since the whole design is routed again after the repairs
export FHTX_ECO_HOLD_MARGIN = 6
export FHTX_ECO_ROUTE = 1
export FHTX_ECO_ROUTE_ALL = 1
export FHTX_ECO_ROUTE_ITERATIONS = 6
# the whole route runs to 20 iterations, since runs 24 and 24b still had 1 and 4 supply shorts
# after the detailed route's 9
export FHTX_ECO_ROUTE_ALL_ITERATIONS = 20
# the global route step's settings, since the fill step that runs the stage does not export them
export FHTX_ECO_GLOBAL_ROUTE_ARGS = $(GLOBAL_ROUTE_ARGS)
# setup is repaired 10 ps over, since the whole design is routed again after the repairs
export FHTX_ECO_SETUP_MARGIN = 10
# the tree balanced again on the detailed route's extraction, to the 99th percentile of its
# groups' mean arrivals
export FHTX_ECO_CLOCK_BALANCE = 1
export FHTX_ECO_BALANCE_PERCENTILE = 99
# a last round of threshold swaps on the whole route's own extraction
export FHTX_ECO_VT = 1
export ADDITIONAL_GDS = $(FHTX_BANK_GDS)

# the project's global route step repairs after the route, so the flow's incremental repair
# stays off
export SKIP_INCREMENTAL_REPAIR = 1
# broadcast trunks along the spine
export FHTX_BROADCAST_STEP = 80
export FHTX_BROADCAST_BUFFER = BUFx6f_ASAP7_75t_L
export FHTX_BROADCAST_TAP = BUFx2_ASAP7_75t_L
# slew is repaired 20% under the limit, because hundreds of pins repaired on global-route
# parasitics broke it once extracted
export SLEW_MARGIN = 20
export FHTX_GRT_REPAIR = 1
export FHTX_GRT_REPAIR_MOVES = 300
# resistance-aware layer assignment, because the spine's trunks otherwise took M2 for whole 80 um segments
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose -allow_congestion \
  -resistance_aware
# detailed routing ends after ten iterations, index 9, because the first on stubborn tiles
# outgrew the machine's 47 GB (index 11 in run 21, 12 in run 16) and index 10 added
# violations; the few nets left open go to the ECO stage
export DETAILED_ROUTE_END_ITERATION = 9
