export DESIGN_NAME = fhtx
export DESIGN_NICKNAME = fhtx
export PLATFORM = asap7

# synthesis: the partition is a black box given by its abstract and Liberty views
export VERILOG_FILES = $(FHTX_RTL)
export SDC_FILE = $(FHTX_SDC)
export SYNTH_HDL_FRONTEND = slang
# flat, because the kept module boundaries cost about 950 cells (54,521 against 53,576 without
# buffers and ties), which put the top over its size limit of 54,000, and lost the synchronizers'
# register names
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(FHTX_BANK_LEF)
export ADDITIONAL_LIBS = $(FHTX_BANK_SLOW_LIB)

# setup at SS, hold at SS and FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FHTX_BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FHTX_BANK_FAST_LIB)

# floorplan: the outline follows from the partition's size, and floorplan.tcl places the notch,
# the partitions and every pin, so that ORFS's own pin and macro placers find nothing to do.
# the flops become scan flops by the partition's own script
export PRE_FLOORPLAN_TCL = flow/fhtx/outline.tcl
# the spine's height is derived in the plan, Floorplan
export FHTX_SPINE_HEIGHT = 80
export FOOTPRINT_TCL = flow/fhtx/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/grid_bank/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/fhtx/pdn.tcl

# signals on M2 to M7, supply on M8 and M9 with M7 landings
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement: the lane registers are fixed beside the elbow first, see lane_registers.tcl.
# routability mode never reached its target here, because the spine's capacity sets the
# congestion, and it doubled the run time, so congestion is judged by global route instead
export PRE_GLOBAL_PLACE_TCL = flow/fhtx/pre_global_place.tcl
# then the gap blockages turn soft and the scan chains are stitched: seven on clk and one on hclk,
# on scan_in and scan_out bits 32 to 39 after the partitions' 32
export POST_GLOBAL_PLACE_TCL = flow/fhtx/post_global_place.tcl
export SCAN_CHAINS = clk 7 hclk 1
export SCAN_PORT_OFFSET = 32
export SCAN_BAND_ROWS = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
# and every clock gate whose registers spread over more than 80 um (half perimeter) is cloned by
# location, see gate_clones.tcl
export FHTX_GATE_SPAN = 80
# The top's cells take about a quarter of the spine. At a density of 0.55 they packed to 64% in
# the bins west of the notch, where M2 then carried half of the global route's overflow (run 9),
# so they are spread further.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export SKIP_REPORT_METRICS = 1
export LAYER_PARASITICS_FILE = flow/fhtx/parasitics.tcl
# The clock is estimated on M6's values before routing. On the old outline, routed on M4 and up, the
# groups' arrivals spread over 185 ps at the end of the global-route step (run 11), on M6 and M7 over
# 91 (run 13b). On the required outline M6 and M7 alone could not carry the release unit's gated
# clock nets (run 15b: overflow 1,964 on the first route, 1,896 of it on M6 and M7); on M4 to M7 a
# trial route of the same tree overflowed by 486, so the clock is routed from M4 again and its
# spread is to be read on the route.
export MIN_CLK_ROUTING_LAYER = M4
export FHTX_CLOCK_WIRE_LAYER = M6
export FHTX_CLOCK_NDR = 1
export PRE_RESIZE_TCL = flow/common/pre_resize.tcl
export POST_RESIZE_TCL = flow/fhtx/post_resize.tcl
export FHTX_MAX_WIRE_LENGTH = 100
export POST_DETAIL_PLACE_TCL = flow/common/post_place.tcl

# clock tree; ORFS drops SDC_FILE after synthesis, so the committed constraints go under a name of their own
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
# CTS_ARGS replaces the flow's arguments, so they are repeated. The builder's own balancing of its
# register tree against the clock gates and partitions is off (-delay_buffer_derate 0): in run 15 it
# put 17 buffers (410 ps at SS) at the register tree's root and up to 11 more on gated branches, and
# clock_balance.tcl then delayed the rest to match, so that the latest group arrived at 998 ps.
# Clock gates count as macro sinks, which the builder grouped by four over up to 372 um (run 15), so
# their clusters are bounded as the registers' are.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -delay_buffer_derate 0 -macro_clustering_size 10 -macro_clustering_max_diameter 60
# partition clk pins are moved up the tree within this reach (um), see partition_taps.tcl
export FHTX_TAP_REACH = 150
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/fhtx/post_cts.tcl
export FHTX_SDC_PATH = $(FHTX_SDC)
# The top's registers and the partitions' are brought to one arrival at SS after the tree, see
# clock_balance.tcl: groups more than 10 ps before the latest group's mean get BUFx4 cells ahead of
# their clock gate or leaf buffer, one a round. The target is the latest group, not the 95th
# percentile of run 11, because a group later than the target is never corrected and sets the skew.
export CLOCK_BALANCE_PERCENTILE = 100
export CLOCK_BALANCE_TOLERANCE = 10
export CLOCK_BALANCE_ROUNDS = 8
export CLOCK_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
# whole subtrees are delayed first, one buffer for each 30 ps that their earliest sink lacks, which is
# above a BUFx4's 23 to 29 ps at SS so that no sink overshoots
export CLOCK_BALANCE_STEP = 30
# FHTX_GRT_BALANCE = 1 balances the groups again in the global-route step, on the routes'
# parasitics, and FHTX_CTS_HOLD_FIX = 0 leaves hold to that step. Run 13 tried both: the balance
# held only until the delay cells and the second full route moved the clock's routes (groups
# within 68 ps after balancing, 161 ps after the second route against run 11's 185), and setup
# ended at -386 ps against -138 ps, so both stay at run 12's choice (runs/fhtx-route-13.rst)
export FHTX_GRT_BALANCE = 0
export FHTX_CTS_HOLD_FIX = 1
# the partition keeps 15 ps of hold margin for flat timing; the top's own paths take 8
export HOLD_SLACK_MARGIN = 8
# hold is repaired by rounds of delay cells, see hold_fix.tcl. The delays at FF and SS are
# estimates: HB4xp67 took 36 ps at FF on run 8's worst hold path, the others are scaled by their
# delay, about double at SS; a wrong estimate costs only another round
export HOLD_FIX_ROUNDS = 6
export HOLD_FIX_SETUP_GUARD = 10
export HOLD_FIX_CELLS = HB4xp67_ASAP7_75t_L 36 72 HB3xp67_ASAP7_75t_L 28 56 HB2xp67_ASAP7_75t_L 21 42 HB1xp67_ASAP7_75t_L 14 28

# routing and finishing
# the flow's own drop analysis stops on M8 and M9, which the kit gives no resistance (PSM-0021);
# the top's drop is signoff's, from the bump array, so the final report skips it
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export ADDITIONAL_GDS = $(FHTX_BANK_GDS)

# global route by the project's own step, which repairs slew, setup and hold after the main
# route (FHTX_GRT_REPAIR), so the flow's own incremental repair stays off.
# Run 9 overflowed by about 95,000 and extra iterations did not help, so they were cut to three.
# On the required outline the overflow is local (run 15c: 486 on M3 and M4 at the central channel's
# mouth, with M6 and M7 at 11% and 2% use), and a trial route of run 15c's tree with the broadcast
# trunks reached zero after five extra iterations, in 1 minute 42 s, so the router's default of 50
# is given back
export SKIP_INCREMENTAL_REPAIR = 1
# nets to three or more partitions become repeated trunks along the spine, see broadcast.tcl
export FHTX_BROADCAST_STEP = 80
export FHTX_BROADCAST_BUFFER = BUFx6f_ASAP7_75t_L
export FHTX_BROADCAST_TAP = BUFx2_ASAP7_75t_L
# slew is repaired 20% under the limit: on run 11's extracted wires 788 pins broke the 320 ps
# limit at SS after the repair on the global route's parasitics
export SLEW_MARGIN = 20
export FHTX_GRT_REPAIR = 1
export FHTX_GRT_REPAIR_MOVES = 300
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose -allow_congestion
# Detailed routing is bounded, so that a few nets that cannot close leave a routed database for the
# ECO stage. Run 16's route reached 31 violations in its first twelve iterations (86 minutes on
# 12 threads, 25 GB); the thirteenth, the router's first on stubborn tiles, grew past 43 GB and the
# machine's 47 GB stopped it, twice. The bound is the last iteration's index, so 11 ends after twelve.
export DETAILED_ROUTE_END_ITERATION = 11
