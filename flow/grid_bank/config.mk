export PLATFORM = asap7
export DESIGN_NAME = grid_bank

export VERILOG_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/grid_bank.json'))['files']))")
export SDC_FILE = constraints/grid_bank.sdc

# synthesis stage
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# SRAM views from the kit
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners for setup and hold
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = flow/common/parasitics.tcl

# 192 x 111 um floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 1.73
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement stage
export PLACE_DENSITY = 0.60
# no routability mode, since the router finds 18% of the tracks in use and no overflow
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_RESIZE_TCL = flow/common/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = flow/common/post_place.tcl

# scan chains
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export SCAN_CHAINS = clk 4
export SCAN_BAND_ROWS = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
export PRE_CTS_TCL = $(DESIGN_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
# ORFS drops SDC_FILE after synthesis, so the constraints come again under a name of their own
export GRID_BANK_SDC = constraints/grid_bank.sdc
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_SPAN = 100
export SRAM_HOLD_MARGIN = 20

# hold repair keeps 15 ps in hand, because detailed routing and the top's flat timing each
# take a few ps more
export HOLD_SLACK_MARGIN = 15

# view input transition in ps
export VIEW_INPUT_MAX_TRANSITION = 60

# plain fillers, since decaps added after routing can break spacing to the wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
