FHTX_BUMPS_ODB ?= build/fhtx/results/asap7/fhtx/base/6_final.odb
FHTX_BUMPS_OUT ?= signoff/fhtx_power.toml
FHTX_BUMPS_WORK ?= build/bumps-fault
FHTX_BUMPS = openroad -python -exit scripts/bumps.py

.PHONY: fhtx-bumps fhtx-bumps-fault

fhtx-bumps:
	$(FHTX_BUMPS) --odb $(FHTX_BUMPS_ODB) --out $(FHTX_BUMPS_OUT)

# VSS strap removal
define FHTX_BUMPS_STRIP_TCL
read_db $$::env(FHTX_BUMPS_FAULT_IN)
set block [ord::get_db_block]
set from [expr { $$::env(FHTX_BUMPS_STRIP_FROM) * [[$$block getDieArea] xMax] }]
foreach wire [[$$block findNet VSS] getSWires] {
  foreach box [$$wire getWires] {
    if { ![$$box isVia] && [[$$box getTechLayer] getName] == "M9" && [$$box xMin] >= $$from } {
      odb::dbSBox_destroy $$box
    }
  }
}
write_db $$::env(FHTX_BUMPS_FAULT_OUT)
endef
export FHTX_BUMPS_STRIP_TCL

# fault cases for the generator
fhtx-bumps-fault:
	mkdir -p $(FHTX_BUMPS_WORK)
	rm -f $(FHTX_BUMPS_WORK)/east.toml $(FHTX_BUMPS_WORK)/none.toml
	printf '%s\n' "$$FHTX_BUMPS_STRIP_TCL" > $(FHTX_BUMPS_WORK)/strip.tcl
	FHTX_BUMPS_FAULT_IN=$(FHTX_BUMPS_ODB) FHTX_BUMPS_FAULT_OUT=$(FHTX_BUMPS_WORK)/east.odb FHTX_BUMPS_STRIP_FROM=0.5 \
	  openroad -no_init -exit $(FHTX_BUMPS_WORK)/strip.tcl
	! $(FHTX_BUMPS) --odb $(FHTX_BUMPS_WORK)/east.odb --out $(FHTX_BUMPS_WORK)/east.toml > $(FHTX_BUMPS_WORK)/east.log 2>&1
	grep "bumps land on no strap of their net" $(FHTX_BUMPS_WORK)/east.log
	test ! -e $(FHTX_BUMPS_WORK)/east.toml
	FHTX_BUMPS_FAULT_IN=$(FHTX_BUMPS_WORK)/east.odb FHTX_BUMPS_FAULT_OUT=$(FHTX_BUMPS_WORK)/none.odb FHTX_BUMPS_STRIP_FROM=0 \
	  openroad -no_init -exit $(FHTX_BUMPS_WORK)/strip.tcl
	! $(FHTX_BUMPS) --odb $(FHTX_BUMPS_WORK)/none.odb --out $(FHTX_BUMPS_WORK)/none.toml > $(FHTX_BUMPS_WORK)/none.log 2>&1
	grep "VSS has no straps on M9" $(FHTX_BUMPS_WORK)/none.log
	test ! -e $(FHTX_BUMPS_WORK)/none.toml
	rm -f $(FHTX_BUMPS_WORK)/east.odb $(FHTX_BUMPS_WORK)/none.odb
