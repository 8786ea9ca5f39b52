PYTHON ?= python3
NUM_CORES ?= 4
export NUM_CORES

.PHONY: all model cases bench lint signoff-fast

all: bench

include model/model.mk
include tests/tests.mk
include tests/regs/regs.mk
include tests/top/top.mk
include flow/tile/tile.mk
include flow/top/top.mk
include scripts/checks.mk
include scripts/layout_checks.mk
include scripts/power.mk
include tests/bist/bist.mk
include flow/handoff.mk

# sign-off runs used while working and in CI
SIGNOFF_JOBS ?= 4
SIGNOFF_RUN = signoff run -j $(SIGNOFF_JOBS)
SIGNOFF_OUT = build/signoff

.PHONY: ci ci-function-top ci-function-tile ci-early-tile ci-tile-views ci-early-top

# The top's mutants take most of CI, so its function run gets the most jobs and the tile's, which
# finishes in half the time, fewer.
ci-function-top: SIGNOFF_JOBS = 6
ci-function-top:
	$(SIGNOFF_RUN) signoff/dabke_tcu.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-top

ci-function-tile: SIGNOFF_JOBS = 2
ci-function-tile:
	$(SIGNOFF_RUN) signoff/tcu_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-tile

ci-early-tile: tile-place
	$(SIGNOFF_RUN) signoff/tcu_tile.toml --early build/tile/placed.odb --out $(SIGNOFF_OUT)/early-tile

# the top is synthesised against the placed tile's views, and its early run reads the netlist alone
ci-tile-views: tile-place
	$(MAKE) --no-print-directory tile-abstract

ci-early-top: ci-tile-views
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory reset-registers
	$(SIGNOFF_RUN) signoff/dabke_tcu.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/early-top

# the test command
# Every part runs side by side, the top's function run first. No check reads the flow's metrics or
# the tile's stage report, so CI leaves them out.
CI_JOBS ?= 6
ci:
	$(MAKE) -j $(CI_JOBS) --no-print-directory SKIP_REPORT_METRICS=1 TILE_STAGE_REPORT=0 \
	  ci-function-top ci-early-top ci-early-tile ci-function-tile model-test

# full sign-off from a clean checkout: both levels to GDS, the command, then the project's own checks
.PHONY: signoff signoff-tile signoff-top tile-views

tile-views: tile-eco
	$(MAKE) --no-print-directory tile-abstract ABSTRACT_SOURCE=6_final

signoff-tile: tile-views
	$(SIGNOFF_RUN) signoff/tcu_tile.toml --out $(SIGNOFF_OUT)/tcu_tile

signoff-top: tile-views
	$(MAKE) --no-print-directory top-final
	$(SIGNOFF_RUN) signoff/dabke_tcu.toml --out $(SIGNOFF_OUT)/dabke_tcu

# the project's own checks on the final databases
.PHONY: own-checks
own-checks: checks layout-checks power-ratios bist-gate

signoff:
	$(MAKE) --no-print-directory -k signoff-tile signoff-top own-checks
