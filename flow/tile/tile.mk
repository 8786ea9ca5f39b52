TILE_WORK := $(CURDIR)/build/tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/tcu_tile/base

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so only the command line wins.
TILE_CORES ?= 8
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TILE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk WORK_HOME=$(TILE_WORK) NUM_CORES=$(TILE_CORES) \
  DONT_USE_CELLS='$(TILE_DONT_USE)' $(if $(TILE_RTL),TILE_RTL='$(TILE_RTL)')

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-cts tile-route tile-final tile-eco tile-abstract

tile-synth:
	$(TILE_ORFS) synth
	$(MAKE) --no-print-directory $(TILE_WORK)/floorplan/pins.tcl

$(TILE_WORK)/floorplan/pins.tcl: $(TILE_RESULTS)/1_synth.odb flow/tile/floorplan.py
	mkdir -p $(dir $@)
	openroad -no_splash -threads $(TILE_CORES) -python -exit flow/tile/floorplan.py --db $< --out $(dir $@) \
	  $(if $(TILE_OUTLINE),--outline $(TILE_OUTLINE))

tile-floorplan: tile-synth
	$(TILE_ORFS) floorplan

# CI stops here: global placement with the chains stitched, then the flow's own checks
tile-place: tile-floorplan
	$(TILE_ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory tile-check CHECK_STAGE=3_3_place_gp
	cp $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_WORK)/placed.odb

# The stage report is read by the RTL's owner and by no check, so CI leaves it out (TILE_STAGE_REPORT=0).
CHECK_STAGE ?= 3_3_place_gp
TILE_STAGE_REPORT ?= 1
tile-check:
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/flow_checks.tcl RUN_LOG_NAME_STEM=$(CHECK_STAGE)_checks \
	  CHECK_STAGE=$(CHECK_STAGE)
	openroad -no_splash -threads $(TILE_CORES) -python -exit scripts/check_floorplan.py --level tcu_tile \
	  --db $(TILE_RESULTS)/$(CHECK_STAGE).odb --config flow/tile/config.mk
ifneq ($(TILE_STAGE_REPORT),0)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/report_stages.tcl RUN_LOG_NAME_STEM=$(CHECK_STAGE)_stages \
	  CHECK_STAGE=$(CHECK_STAGE)
endif

tile-cts: tile-place
	$(TILE_ORFS) cts
	$(MAKE) --no-print-directory tile-check CHECK_STAGE=4_cts

# The repair after global routing fixes slew with a margin (percent of the 320 ps limit): without it
# two nets of about 100 loads behind BUFx10 placement buffers routed at 313 ps in the flow's view and
# at 335 ps in sign-off's at FF (tile-14). Placement and the tree are left as they were.
TILE_ROUTE_SLEW_MARGIN ?= 10
tile-route: tile-cts
	$(TILE_ORFS) route SLEW_MARGIN=$(TILE_ROUTE_SLEW_MARGIN)

tile-final: tile-route
	$(TILE_ORFS) finish

# setup misses and loads over the slew limit left after routing, mended by SLVT twins
ECO_SETUP_MARGIN ?= 5
ECO_SLEW_MARGIN ?= 10
tile-eco: tile-final
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN)
	$(TILE_ORFS) do-6_report do-gds

# views for the top, one corner a session, from ABSTRACT_SOURCE
ABSTRACT_SOURCE ?= 3_3_place_gp
TILE_VIEW_VARIANT ?= base
TILE_VIEW = $(TILE_ORFS) FLOW_VARIANT=$(TILE_VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/tile/abstract.tcl \
  ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
  ABSTRACT_DIR=$(TILE_WORK)/abstract
TILE_VIEW_CORNERS = slow fast typical
.PHONY: $(addprefix tile-abstract-,$(TILE_VIEW_CORNERS))

tile-abstract: $(addprefix tile-abstract-,$(TILE_VIEW_CORNERS))

$(addprefix tile-abstract-,$(TILE_VIEW_CORNERS)): tile-abstract-%:
	$(TILE_VIEW) ABSTRACT_CORNER=$* RUN_LOG_NAME_STEM=abstract_$*
