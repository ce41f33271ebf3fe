export DESIGN_NAME = fhtx
export DESIGN_NICKNAME = fhtx
export PLATFORM = asap7

# synthesis: the partition is a black box given by its abstract and Liberty views
export VERILOG_FILES = $(FHTX_RTL)
export SDC_FILE = $(FHTX_SDC)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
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
export PRE_GLOBAL_PLACE_TCL = flow/fhtx/lane_registers.tcl
# the top's cells need about 57% of the spine, and at 0.6 global placement pushed the rest into the channels
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export SKIP_REPORT_METRICS = 1
