MEASURE_OUT = build/measure
MEASURE_LEVELS ?= fhtx grid_bank
MEASURE_FAULT_LEVEL ?= grid_bank

# one SPEF for both corners, since ASAP7 has one RC set
MEASURE_TOP_RESULTS ?= build/fhtx/results/asap7/fhtx/base
MEASURE_TOP_NETLIST ?= $(MEASURE_TOP_RESULTS)/6_final.v
MEASURE_TOP_ODB ?= $(MEASURE_TOP_RESULTS)/6_final.odb
MEASURE_TOP_SPEF_SS ?= $(MEASURE_TOP_RESULTS)/6_final.spef
MEASURE_TOP_SPEF_FF ?= $(MEASURE_TOP_SPEF_SS)
MEASURE_BANK_RESULTS ?= build/grid_bank/results/asap7/grid_bank/base
MEASURE_BANK_NETLIST ?= $(MEASURE_BANK_RESULTS)/6_final.v
MEASURE_BANK_ODB ?= $(MEASURE_BANK_RESULTS)/6_final.odb
MEASURE_BANK_SPEF_SS ?= $(MEASURE_BANK_RESULTS)/6_final.spef
MEASURE_BANK_SPEF_FF ?= $(MEASURE_BANK_SPEF_SS)

# top with partition copies
MEASURE_fhtx_NETLISTS = $(MEASURE_TOP_NETLIST) $(MEASURE_BANK_NETLIST)
MEASURE_fhtx_ODB = $(MEASURE_TOP_ODB)
MEASURE_fhtx_SDC = constraints/fhtx.sdc
MEASURE_fhtx_SPEF_SS = $(MEASURE_TOP_SPEF_SS)
MEASURE_fhtx_SPEF_FF = $(MEASURE_TOP_SPEF_FF)
MEASURE_fhtx_BANKS = u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7

# the partition alone
MEASURE_grid_bank_NETLISTS = $(MEASURE_BANK_NETLIST)
MEASURE_grid_bank_ODB = $(MEASURE_BANK_ODB)
MEASURE_grid_bank_SDC = constraints/grid_bank.sdc
MEASURE_grid_bank_SPEF_SS = $(MEASURE_BANK_SPEF_SS)
MEASURE_grid_bank_SPEF_FF = $(MEASURE_BANK_SPEF_FF)
MEASURE_grid_bank_BANKS =

# libraries for each corner
MEASURE_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
measure_libraries = $(foreach vt,LVT SLVT, \
  $(MEASURE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(MEASURE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(MEASURE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(MEASURE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(MEASURE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(MEASURE_LIB_DIR)/fakeram_256x128.lib

# flat session settings
measure_flat = MEASURE_TOP=$(1) \
  MEASURE_NETLISTS='$(MEASURE_$(1)_NETLISTS)' \
  MEASURE_LIBERTY='$(call measure_libraries,$(2))' \
  MEASURE_SDC=$(MEASURE_$(1)_SDC) \
  MEASURE_TOP_SPEF=$(MEASURE_$(1)_SPEF_$(2)) \
  MEASURE_BANKS='$(MEASURE_$(1)_BANKS)' \
  MEASURE_BANK_SPEF=$(MEASURE_BANK_SPEF_$(2)) \
  MEASURE_BANK_SDC=constraints/grid_bank.sdc \
  MEASURE_CORNER=$(2)
MEASURE_STA = sta -threads 4 -no_init -no_splash -exit
MEASURE_OPENROAD = openroad -threads 4 -no_init -no_splash -exit

.PHONY: measure measure-fault measure-slvt measure-util measure-clocks measure-flat
.PHONY: measure-slvt-fault measure-util-fault measure-clocks-fault measure-flat-fault
.PHONY: $(foreach step,slvt util clocks flat,$(addprefix measure-$(step)-,$(MEASURE_LEVELS)))

measure: measure-slvt measure-util measure-clocks measure-flat
measure-fault: measure-slvt-fault measure-util-fault measure-clocks-fault measure-flat-fault

measure-slvt: $(addprefix measure-slvt-,$(MEASURE_LEVELS))
measure-util: $(addprefix measure-util-,$(MEASURE_LEVELS))
measure-clocks: $(addprefix measure-clocks-,$(MEASURE_LEVELS))
measure-flat: $(addprefix measure-flat-,$(MEASURE_LEVELS))

# SLVT share
SLVT_MAX_PCT = 32
SLVT_MACROS = --macro grid_bank --macro 'fakeram_*'
$(addprefix measure-slvt-,$(MEASURE_LEVELS)): measure-slvt-%:
	mkdir -p $(MEASURE_OUT)/$*
	python3 scripts/slvt_share.py --max $(SLVT_MAX_PCT) $(SLVT_MACROS) $(firstword $(MEASURE_$*_NETLISTS)) \
	  > $(MEASURE_OUT)/$*/slvt.log 2>&1; status=$$?; cat $(MEASURE_OUT)/$*/slvt.log; exit $$status

# core utilization
UTIL_MAX ?= 0.70
$(addprefix measure-util-,$(MEASURE_LEVELS)): measure-util-%:
	mkdir -p $(MEASURE_OUT)/$*
	UTIL_ODB=$(MEASURE_$*_ODB) UTIL_MAX=$(UTIL_MAX) $(MEASURE_OPENROAD) scripts/utilization.tcl \
	  > $(MEASURE_OUT)/$*/util.log 2>&1; status=$$?; cat $(MEASURE_OUT)/$*/util.log; exit $$status

# skew limit, 5% of period
SKEW_MAX_PS ?= 45
MEASURE_SRAM = fakeram_*
$(addprefix measure-clocks-,$(MEASURE_LEVELS)): measure-clocks-%:
	mkdir -p $(MEASURE_OUT)/$*
	$(call measure_flat,$*,SS) MEASURE_SRAM='$(MEASURE_SRAM)' SKEW_MAX_PS=$(SKEW_MAX_PS) \
	  $(MEASURE_STA) scripts/clock_levels.tcl > $(MEASURE_OUT)/$*/clocks.log 2>&1; \
	  status=$$?; grep -v '^Warning' $(MEASURE_OUT)/$*/clocks.log; exit $$status

# lane register pattern
MEASURE_LANE_REGISTERS = ^u_gather[./]lane_(data|valid)\[

# flat timing and hand-off
$(addprefix measure-flat-,$(MEASURE_LEVELS)): measure-flat-%:
	mkdir -p $(MEASURE_OUT)/$*
	if [ -n "$(MEASURE_$*_BANKS)" ]; then \
	  DISTANCE_ODB=$(MEASURE_$*_ODB) DISTANCE_OUT=$(MEASURE_OUT)/$*/distance.tsv \
	  MEASURE_BANKS='$(MEASURE_$*_BANKS)' MEASURE_LANE_REGISTERS='$(MEASURE_LANE_REGISTERS)' \
	  $(MEASURE_OPENROAD) scripts/handoff_distance.tcl > $(MEASURE_OUT)/$*/distance.log 2>&1; \
	  status=$$?; cat $(MEASURE_OUT)/$*/distance.log; [ $$status -eq 0 ] || exit 1; \
	fi
	$(call measure_flat,$*,SS) MEASURE_LANE_REGISTERS='$(MEASURE_LANE_REGISTERS)' \
	  MEASURE_DISTANCE=$(MEASURE_OUT)/$*/distance.tsv \
	  MEASURE_TABLE=$(if $(MEASURE_$*_BANKS),$(MEASURE_OUT)/$*/handoff.rst) \
	  $(MEASURE_STA) scripts/flat_timing.tcl > $(MEASURE_OUT)/$*/flat_SS.log 2>&1; slow=$$?; \
	$(call measure_flat,$*,FF) $(MEASURE_STA) scripts/flat_timing.tcl > $(MEASURE_OUT)/$*/flat_FF.log 2>&1; fast=$$?; \
	grep -h '^PASS\|^FAIL\|^parasitics\|^lane\|^hand-off' $(MEASURE_OUT)/$*/flat_SS.log $(MEASURE_OUT)/$*/flat_FF.log; \
	[ $$slow -eq 0 ] && [ $$fast -eq 0 ]

# fault checks
MEASURE_FAULT = $(MEASURE_OUT)/fault
FAULT_NETLIST = $(firstword $(MEASURE_$(MEASURE_FAULT_LEVEL)_NETLISTS))

# all SLVT, and no cells
measure-slvt-fault:
	mkdir -p $(MEASURE_FAULT)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(FAULT_NETLIST) > $(MEASURE_FAULT)/all_slvt.v
	! python3 scripts/slvt_share.py --max $(SLVT_MAX_PCT) $(SLVT_MACROS) $(MEASURE_FAULT)/all_slvt.v \
	  > $(MEASURE_FAULT)/slvt_all.log
	grep '^FAIL slvt $(MEASURE_FAULT_LEVEL): 100.00% SLVT' $(MEASURE_FAULT)/slvt_all.log
	printf 'module $(MEASURE_FAULT_LEVEL) (clk);\n  input clk;\nendmodule\n' > $(MEASURE_FAULT)/empty.v
	! python3 scripts/slvt_share.py --max $(SLVT_MAX_PCT) $(SLVT_MACROS) $(MEASURE_FAULT)/empty.v \
	  > $(MEASURE_FAULT)/slvt_empty.log
	grep '^FAIL slvt $(MEASURE_FAULT_LEVEL): no standard cell found' $(MEASURE_FAULT)/slvt_empty.log

# low ceiling and no rows
measure-util-fault:
	mkdir -p $(MEASURE_FAULT)
	! UTIL_ODB=$(MEASURE_$(MEASURE_FAULT_LEVEL)_ODB) UTIL_MAX=0.10 $(MEASURE_OPENROAD) scripts/utilization.tcl \
	  > $(MEASURE_FAULT)/util_ceiling.log 2>&1
	grep '^FAIL utilization $(MEASURE_FAULT_LEVEL): core utilization' $(MEASURE_FAULT)/util_ceiling.log
	! UTIL_ODB=$(dir $(MEASURE_$(MEASURE_FAULT_LEVEL)_ODB))1_synth.odb UTIL_MAX=$(UTIL_MAX) \
	  $(MEASURE_OPENROAD) scripts/utilization.tcl > $(MEASURE_FAULT)/util_synth.log 2>&1
	grep '^FAIL utilization $(MEASURE_FAULT_LEVEL): 0 rows' $(MEASURE_FAULT)/util_synth.log

# impossible skew limit
measure-clocks-fault:
	mkdir -p $(MEASURE_FAULT)
	! $(call measure_flat,$(MEASURE_FAULT_LEVEL),SS) MEASURE_SRAM='$(MEASURE_SRAM)' SKEW_MAX_PS=1 \
	  $(MEASURE_STA) scripts/clock_levels.tcl > $(MEASURE_FAULT)/clocks_skew.log 2>&1
	grep '^FAIL clocks clk: skew' $(MEASURE_FAULT)/clocks_skew.log

# missing and partial inputs
measure-flat-fault:
	mkdir -p $(MEASURE_FAULT)
	! $(call measure_flat,$(MEASURE_FAULT_LEVEL),SS) MEASURE_TOP_SPEF=$(MEASURE_FAULT)/missing.spef \
	  $(MEASURE_STA) scripts/flat_timing.tcl > $(MEASURE_FAULT)/flat_missing.log 2>&1
	grep '^FAIL flat timing: missing input $(MEASURE_FAULT)/missing.spef' $(MEASURE_FAULT)/flat_missing.log
	nets=$$(grep -c '^\*D_NET' $(MEASURE_$(MEASURE_FAULT_LEVEL)_SPEF_SS)); \
	  awk -v keep=$$((nets / 2)) '/^\*D_NET/ { n++ } n <= keep' $(MEASURE_$(MEASURE_FAULT_LEVEL)_SPEF_SS) \
	  > $(MEASURE_FAULT)/half.spef
	! $(call measure_flat,$(MEASURE_FAULT_LEVEL),SS) MEASURE_TOP_SPEF=$(MEASURE_FAULT)/half.spef \
	  $(MEASURE_STA) scripts/flat_timing.tcl > $(MEASURE_FAULT)/flat_half.log 2>&1
	grep '^FAIL flat timing: [0-9]* loaded drivers have no parasitics' $(MEASURE_FAULT)/flat_half.log
	! DISTANCE_ODB=$(MEASURE_$(MEASURE_FAULT_LEVEL)_ODB) DISTANCE_OUT=$(MEASURE_FAULT)/distance.tsv \
	  MEASURE_BANKS='$(MEASURE_fhtx_BANKS)' MEASURE_LANE_REGISTERS='^u_gather/no_such_register' \
	  $(MEASURE_OPENROAD) scripts/handoff_distance.tcl > $(MEASURE_FAULT)/distance.log 2>&1
	grep '^FAIL distance: no instance matches' $(MEASURE_FAULT)/distance.log
