FHTX_SCAN_REPORT = $(FHTX_WORK)/reports/asap7/fhtx/base/scan_chains.rpt

# each bit is held 8 cycles and the pattern ends 256 bits past the longest chain, since a new
# bit every cycle made Icarus run about three times as long
FHTX_SCAN = FLOW_HOME=$(FLOW_HOME) \
  SCAN_SHIFT_PARTITION=$(GRID_BANK_RESULTS)/6_final.v \
  SCAN_SHIFT_PARTITION_REPORT=$(GRID_BANK_WORK)/reports/asap7/grid_bank/base/scan_chains.rpt \
  SCAN_SHIFT_EXTRA=256 \
  SCAN_SHIFT_HOLD=8 \
  scripts/scan_shift.sh

.PHONY: fhtx-scan fhtx-scan-broken

fhtx-scan: fhtx grid_bank
	SCAN_SHIFT_OUT=build/scan_shift_fhtx $(FHTX_SCAN) $(FHTX_RESULTS)/6_final.v $(FHTX_SCAN_REPORT)

# cut chain must fail
fhtx-scan-broken: fhtx grid_bank
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(FHTX_RESULTS)/6_final.v > $(FHTX_WORK)/scan_cut.v
	if SCAN_SHIFT_OUT=build/scan_shift_fhtx_broken $(FHTX_SCAN) $(FHTX_WORK)/scan_cut.v $(FHTX_SCAN_REPORT); then \
	  echo "scan_shift.sh passed a netlist with a cut chain"; exit 1; \
	fi
	grep -q "^39 passed, 1 failed" build/scan_shift_fhtx_broken/log
