# grid_bank through ORFS, with results under build/grid_bank
GRID_BANK_WORK = build/grid_bank
GRID_BANK_RESULTS = $(GRID_BANK_WORK)/results/asap7/grid_bank/base
GRID_BANK_VIEWS = $(GRID_BANK_WORK)/views
GRID_BANK_EARLY = build/signoff/grid_bank.early

# the platform sets DONT_USE_CELLS itself, so the whole list goes on the command line;
# DFFHQx4 is barred because it has no scan twin
GRID_BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/grid_bank/config.mk \
  WORK_HOME=$(GRID_BANK_WORK) \
  NUM_CORES=4 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

.PHONY: grid_bank grid_bank-synth grid_bank-floorplan grid_bank-place grid_bank-views
.PHONY: grid_bank-checks grid_bank-floorplan-check grid_bank-early grid_bank-ci grid_bank-clean

grid_bank:
	$(GRID_BANK_ORFS) finish

grid_bank-synth:
	$(GRID_BANK_ORFS) synth

grid_bank-floorplan:
	$(GRID_BANK_ORFS) floorplan

grid_bank-place:
	$(GRID_BANK_ORFS) place

# early views for the top, one session a corner
grid_bank-views: grid_bank-place
	for corner in slow typical fast; do \
	  $(GRID_BANK_ORFS) run RUN_SCRIPT=flow/grid_bank/views.tcl RUN_LOG_NAME_STEM=3_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=$(GRID_BANK_RESULTS)/3_place.odb VIEW_DIR=$(GRID_BANK_VIEWS) || exit 1; \
	done

# constraints, placement and supply grid of the placed partition
grid_bank-checks: grid_bank-place
	$(GRID_BANK_ORFS) run RUN_SCRIPT=flow/grid_bank/checks.tcl RUN_LOG_NAME_STEM=3_checks \
	  CHECK_ODB=$(GRID_BANK_RESULTS)/3_place.odb

grid_bank-early: grid_bank-place
	signoff run signoff/grid_bank.toml -j 4 --early $(GRID_BANK_RESULTS)/3_place.odb --out $(GRID_BANK_EARLY)

# floorplan and scan targets of the placed partition
grid_bank-floorplan-check: grid_bank-place
	openroad -python -exit flow/check_floorplan.py --level grid_bank \
	  --odb $(GRID_BANK_RESULTS)/3_place.odb --config flow/grid_bank/config.mk

grid_bank-ci: grid_bank-checks grid_bank-floorplan-check grid_bank-early

grid_bank-clean:
	rm -rf $(GRID_BANK_WORK)
