GRID_BANK_WORK = build/grid_bank
GRID_BANK_RESULTS = $(GRID_BANK_WORK)/results/asap7/grid_bank/base
GRID_BANK_VIEWS = $(GRID_BANK_WORK)/views
GRID_BANK_EARLY = build/signoff/grid_bank.early
GRID_BANK_VIEWS_UPDATE = mkdir -p $(GRID_BANK_VIEWS) && for file in $(GRID_BANK_VIEWS).new/*; do \
	  cmp -s $$file $(GRID_BANK_VIEWS)/$${file\#\#*/} || cp $$file $(GRID_BANK_VIEWS)/; done

# the whole dont-use list goes on the command line, since the platform sets DONT_USE_CELLS
# itself, and DFFHQx4 is barred for want of a scan twin
GRID_BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/grid_bank/config.mk \
  WORK_HOME=$(GRID_BANK_WORK) \
  NUM_CORES=4 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

.PHONY: grid_bank grid_bank-synth grid_bank-floorplan grid_bank-place grid_bank-cts grid_bank-route
.PHONY: grid_bank-views grid_bank-views-early grid_bank-scan grid_bank-scan-broken
.PHONY: grid_bank-checks grid_bank-floorplan-check grid_bank-early grid_bank-ci grid_bank-clean

grid_bank:
	$(GRID_BANK_ORFS) finish

grid_bank-synth:
	$(GRID_BANK_ORFS) synth

grid_bank-floorplan:
	$(GRID_BANK_ORFS) floorplan

grid_bank-place:
	$(GRID_BANK_ORFS) place

grid_bank-cts:
	$(GRID_BANK_ORFS) cts

grid_bank-route:
	$(GRID_BANK_ORFS) route

# views are staged and copied only where changed, since the top's stages rebuild on their dates
grid_bank-views: grid_bank
	rm -rf $(GRID_BANK_VIEWS).new
	for corner in slow typical fast; do \
	  $(GRID_BANK_ORFS) run RUN_SCRIPT=flow/common/views.tcl RUN_LOG_NAME_STEM=6_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=$(GRID_BANK_RESULTS)/6_final.odb VIEW_SPEF=$(GRID_BANK_RESULTS)/6_final.spef \
	    VIEW_DIR=$(GRID_BANK_VIEWS).new VIEW_SHIFT_SDC=constraints/grid_bank_shift.sdc || exit 1; \
	done
	cp $(GRID_BANK_RESULTS)/6_final.gds $(GRID_BANK_VIEWS).new/grid_bank.gds
	cp $(GRID_BANK_RESULTS)/6_final.v $(GRID_BANK_VIEWS).new/grid_bank.v
	cp $(GRID_BANK_RESULTS)/6_final.spef $(GRID_BANK_VIEWS).new/grid_bank.spef
	$(GRID_BANK_VIEWS_UPDATE)

# early views
grid_bank-views-early: grid_bank-place
	rm -rf $(GRID_BANK_VIEWS).new
	for corner in slow typical fast; do \
	  $(GRID_BANK_ORFS) run RUN_SCRIPT=flow/common/views.tcl RUN_LOG_NAME_STEM=3_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=$(GRID_BANK_RESULTS)/3_place.odb VIEW_DIR=$(GRID_BANK_VIEWS).new \
	    VIEW_SHIFT_SDC=constraints/grid_bank_shift.sdc || exit 1; \
	done
	$(GRID_BANK_VIEWS_UPDATE)

# scan shift
grid_bank-scan: grid_bank
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh $(GRID_BANK_RESULTS)/6_final.v

# cut chain must fail
grid_bank-scan-broken: grid_bank
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(GRID_BANK_RESULTS)/6_final.v > $(GRID_BANK_WORK)/scan_cut.v
	if FLOW_HOME=$(FLOW_HOME) SCAN_SHIFT_OUT=build/scan_shift_broken scripts/scan_shift.sh $(GRID_BANK_WORK)/scan_cut.v; then \
	  echo "scan_shift.sh passed a netlist with a cut chain"; exit 1; \
	fi

# checks of the placed partition
grid_bank-checks: grid_bank-place
	$(GRID_BANK_ORFS) run RUN_SCRIPT=flow/grid_bank/checks.tcl RUN_LOG_NAME_STEM=3_checks \
	  CHECK_ODB=$(GRID_BANK_RESULTS)/3_place.odb

grid_bank-early: grid_bank-place
	signoff run signoff/grid_bank.toml -j 4 --early $(GRID_BANK_RESULTS)/3_place.odb --out $(GRID_BANK_EARLY)

# floorplan check
grid_bank-floorplan-check: grid_bank-place
	openroad -python -exit flow/check_floorplan.py --level grid_bank \
	  --odb $(GRID_BANK_RESULTS)/3_place.odb --config flow/grid_bank/config.mk

grid_bank-ci: grid_bank-checks grid_bank-floorplan-check grid_bank-early

grid_bank-clean:
	rm -rf $(GRID_BANK_WORK)
