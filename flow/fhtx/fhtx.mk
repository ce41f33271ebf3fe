FHTX_WORK ?= build/fhtx
FHTX_RESULTS = $(FHTX_WORK)/results/asap7/fhtx/base
FHTX_VIEWS ?= build/grid_bank/views
FHTX_BANK_LEF ?= $(FHTX_VIEWS)/grid_bank.lef
FHTX_BANK_SLOW_LIB ?= $(FHTX_VIEWS)/grid_bank_slow.lib
FHTX_BANK_FAST_LIB ?= $(FHTX_VIEWS)/grid_bank_fast.lib
FHTX_BANK_GDS ?= $(FHTX_VIEWS)/grid_bank.gds
FHTX_SDC ?= constraints/fhtx.sdc
# fixed thread counts, since runs repeat exactly only at one count
FHTX_CORES ?= 8
FHTX_ROUTE_CORES ?= 12

# top RTL without the partition
FHTX_PARTITION_RTL = rtl/grid_bank.sv rtl/bank_port.sv rtl/bank_array.sv rtl/bfp_compress.sv rtl/sram_256x128.sv
FHTX_RTL ?= $(filter-out $(FHTX_PARTITION_RTL), \
  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

# the whole dont-use list goes on the command line, since the platform sets DONT_USE_CELLS
# itself, and DFFHQx4 is barred for want of a scan twin
FHTX_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/fhtx/config.mk \
  WORK_HOME=$(FHTX_WORK) \
  NUM_CORES=$(FHTX_CORES) \
  FHTX_RTL='$(FHTX_RTL)' \
  FHTX_SDC=$(FHTX_SDC) \
  FHTX_BANK_LEF=$(FHTX_BANK_LEF) \
  FHTX_BANK_SLOW_LIB=$(FHTX_BANK_SLOW_LIB) \
  FHTX_BANK_FAST_LIB=$(FHTX_BANK_FAST_LIB) \
  FHTX_BANK_GDS=$(FHTX_BANK_GDS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

FHTX_CHECK = openroad -python -exit flow/check_floorplan.py --level fhtx --config flow/fhtx/config.mk

.PHONY: fhtx fhtx-views fhtx-synth fhtx-floorplan fhtx-place fhtx-cts fhtx-route fhtx-timing fhtx-grt
.PHONY: fhtx-check-floorplan fhtx-check-floorplan-fault fhtx-check-outline fhtx-check-crossings fhtx-clean

fhtx-synth:
	$(FHTX_ORFS) synth

fhtx-floorplan:
	$(FHTX_ORFS) floorplan

fhtx-place:
	$(FHTX_ORFS) place

fhtx-cts: $(FHTX_RESULTS)/4_cts.odb

# the tree is also rebuilt when its scripts or settings change, since the flow's make goes by
# dates only
FHTX_CTS_INPUTS = flow/fhtx/config.mk flow/fhtx/post_cts.tcl flow/fhtx/clock_balance.tcl \
  flow/fhtx/partition_taps.tcl flow/fhtx/scan_restitch.tcl flow/fhtx/hold_fix.tcl $(FHTX_SDC)
.PHONY: fhtx-force
$(FHTX_RESULTS)/4_cts.odb: fhtx-force $(FHTX_VIEW_TARGET)
	mkdir -p $(FHTX_WORK)
	cat $(FHTX_CTS_INPUTS) | md5sum > $(FHTX_WORK)/cts.inputs.new
	cmp -s $(FHTX_WORK)/cts.inputs.new $(FHTX_WORK)/cts.inputs || rm -f $(FHTX_RESULTS)/4_1_cts.odb $(FHTX_RESULTS)/4_cts.odb
	mv $(FHTX_WORK)/cts.inputs.new $(FHTX_WORK)/cts.inputs
	$(FHTX_ORFS) cts

# project global route step
$(FHTX_RESULTS)/5_1_grt.odb: $(FHTX_RESULTS)/4_cts.odb flow/fhtx/global_route_step.tcl flow/fhtx/pre_global_route.tcl \
  flow/fhtx/hold_fix.tcl flow/fhtx/broadcast.tcl flow/fhtx/global_route_final.tcl flow/fhtx/global_route_resume.tcl \
  flow/fhtx/config.mk scripts/spef_pin_caps.py
	$(FHTX_ORFS) run RUN_SCRIPT=flow/fhtx/global_route_step.tcl RUN_LOG_NAME_STEM=5_1_grt
	test $(FHTX_RESULTS)/5_1_grt.odb -nt $(FHTX_RESULTS)/5_1_grt_repaired.odb || \
	  $(FHTX_ORFS) run RUN_SCRIPT=flow/fhtx/global_route_resume.tcl RUN_LOG_NAME_STEM=5_1_grt_final

# the ECO stage's route stops at a pin that a kept wire leaves without access (DRT-1231); the
# pin is listed and the stage runs again, up to four times
FHTX_LOGS = $(FHTX_WORK)/logs/asap7/fhtx/base
FHTX_BLOCKED = $(FHTX_RESULTS)/5_3_eco_blocked.txt
define fhtx_route
	test ! -f $(FHTX_BLOCKED) -o $(FHTX_BLOCKED) -nt $(FHTX_RESULTS)/5_2_route.odb || rm -f $(FHTX_BLOCKED)
	for attempt in 1 2 3 4; do \
	  $(FHTX_ORFS) route NUM_CORES=$(FHTX_ROUTE_CORES) && break; \
	  test $$attempt -lt 4 || exit 1; \
	  grep -h "ERROR DRT-1231" $(FHTX_LOGS)/5_3_fillcell.log >> $(FHTX_BLOCKED) || exit 1; \
	done
endef

fhtx-route: $(FHTX_RESULTS)/5_1_grt.odb
	$(fhtx_route)

fhtx: $(FHTX_RESULTS)/5_1_grt.odb
	$(fhtx_route)
	$(FHTX_ORFS) finish

# hand-off views
FHTX_HANDOFF = $(FHTX_WORK)/views
fhtx-views: fhtx
	for corner in slow typical fast; do \
	  $(FHTX_ORFS) run RUN_SCRIPT=flow/common/views.tcl RUN_LOG_NAME_STEM=6_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=$(FHTX_RESULTS)/6_final.odb VIEW_SPEF=$(FHTX_RESULTS)/6_final.spef \
	    VIEW_LIBS=$(FHTX_VIEWS)/grid_bank_$$corner.lib VIEW_DIR=$(FHTX_HANDOFF) VIEW_SHIFT_SDC=constraints/fhtx_shift.sdc || exit 1; \
	done
	cp $(FHTX_RESULTS)/6_final.gds $(FHTX_HANDOFF)/fhtx.gds
	cp $(FHTX_RESULTS)/6_final.v $(FHTX_HANDOFF)/fhtx.v
	cp $(FHTX_RESULTS)/6_final.spef $(FHTX_HANDOFF)/fhtx.spef

# the targets below have no prerequisites, so that new partition views do not rerun the flow

# placement slack
fhtx-timing:
	$(FHTX_ORFS) run RUN_SCRIPT=flow/fhtx/report_timing.tcl RUN_LOG_NAME_STEM=3_3_timing TIMING_ODB=3_3_place_gp.odb
	$(FHTX_ORFS) run RUN_SCRIPT=flow/fhtx/report_timing.tcl RUN_LOG_NAME_STEM=3_timing TIMING_ODB=3_place.odb

# trial global route
fhtx-grt:
	$(FHTX_ORFS) run RUN_SCRIPT=flow/fhtx/global_route.tcl RUN_LOG_NAME_STEM=3_global_route

fhtx-check-floorplan:
	$(FHTX_CHECK) --odb $(FHTX_RESULTS)/3_place.odb

# floorplan check for CI
fhtx-check-outline:
	$(FHTX_CHECK) --odb $(FHTX_RESULTS)/2_floorplan.odb

# partition crossings
fhtx-check-crossings:
	$(FHTX_CHECK) --routes --odb $(FHTX_RESULTS)/5_1_grt.odb
	$(FHTX_CHECK) --routes --odb $(FHTX_RESULTS)/6_final.odb

# flipped bank must fail
fhtx-check-floorplan-fault:
	cp $(FHTX_RESULTS)/3_place.odb $(FHTX_WORK)/fault_flip.odb
	FAULT_ODB=$(FHTX_WORK)/fault_flip.odb openroad -no_init -exit flow/fhtx/fault_flip_bank.tcl
	! $(FHTX_CHECK) --odb $(FHTX_WORK)/fault_flip.odb > $(FHTX_WORK)/fault_flip.log
	grep FAIL $(FHTX_WORK)/fault_flip.log
	grep -q "^FAIL orientation: u_bank5 is R0, expected MX" $(FHTX_WORK)/fault_flip.log

fhtx-clean:
	rm -rf $(FHTX_WORK)
