export TMPDIR ?= /tmp
FLOW_HOME ?= /opt/orfs/flow

# partition before top
.PHONY: all ci signoff views clean
all: grid_bank grid_bank-views fhtx

# set ahead of the includes, whose rules name it as a prerequisite
FHTX_VIEW_TARGET ?= grid_bank-views

include flow/grid_bank/grid_bank.mk
include flow/fhtx/fhtx.mk
include flow/fhtx/bumps.mk
include flow/common/measure.mk
include flow/common/scan.mk

fhtx-synth fhtx-floorplan fhtx-place fhtx-cts fhtx-route fhtx fhtx-views: $(FHTX_VIEW_TARGET)

# shared build folders
.NOTPARALLEL:

# landing checks
ci: grid_bank-ci
	python3 -m pytest -q model
	$(MAKE) --no-print-directory fhtx-synth FHTX_VIEW_TARGET=grid_bank-views-early
	$(MAKE) --no-print-directory fhtx-floorplan fhtx-check-outline FHTX_VIEW_TARGET=grid_bank-views-early
	signoff run signoff/fhtx.toml -j 4 --early $(FHTX_RESULTS)/1_2_yosys.v --out build/signoff/fhtx.early
	signoff run signoff/fhtx.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/fhtx.function
	scripts/reset_x.sh
	scripts/ahb_reset.sh

# full build and sign-off: every step runs (make -k), and the target fails at the end if one did
SIGNOFF_STEPS = signoff-grid_bank signoff-fhtx signoff-measure signoff-scan signoff-reset signoff-ahb
.PHONY: $(SIGNOFF_STEPS)
signoff: all
	$(MAKE) --no-print-directory -k $(SIGNOFF_STEPS)

signoff-grid_bank:
	signoff run signoff/grid_bank.toml -j 4 --out build/signoff/grid_bank

# the steps run one at a time, so the top's sign-off has the machine to itself
signoff-fhtx:
	$(MAKE) --no-print-directory fhtx-bumps
	signoff run signoff/fhtx.toml -j 10 --out build/signoff/fhtx

signoff-measure: measure measure-fault

signoff-scan: grid_bank-scan grid_bank-scan-broken fhtx-scan fhtx-scan-broken

signoff-reset:
	scripts/reset_x.sh

signoff-ahb:
	scripts/ahb_reset.sh

# hand-off views
views: grid_bank-views fhtx-views

clean: grid_bank-clean fhtx-clean
