TOP_WORK    = $(CURDIR)/build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/dabke_tcu/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/dabke_tcu/base
TOP_PLAN    = $(TOP_WORK)/floorplan
TOP_SDC    ?= $(CURDIR)/constraints/dabke_tcu.func.sdc

# The platform assigns DONT_USE_CELLS after the design configuration, so the
# list is given on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	TOP_BUILD=$(TOP_WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	$(TOP_ORFS_ARGS)

TOP_OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES)

.PHONY: top-synth top-floorplan top-place top-check top-report-place top-cts top-route top-final top-route-eco top-power-sources

top-synth:
	$(TOP_ORFS) synth

$(TOP_PLAN)/area.mk: $(TOP_RESULTS)/1_synth.odb flow/top/floorplan.py
	mkdir -p $(TOP_PLAN)
	$(TOP_OPENROAD) -python -exit flow/top/floorplan.py $(TOP_RESULTS)/1_synth.odb $(TOP_PLAN)

top-floorplan: top-synth
	$(MAKE) --no-print-directory $(TOP_PLAN)/area.mk
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place
	$(MAKE) --no-print-directory top-check TOP_CHECK_STAGE=3_place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb

# The tile's flow checks serve the top too.
TOP_CHECK_STAGE ?= 3_place
top-check:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/flow_checks.tcl RUN_LOG_NAME_STEM=$(TOP_CHECK_STAGE)_checks \
		CHECK_STAGE=$(TOP_CHECK_STAGE)

REPORT_CONGESTION ?= 1
top-report-place: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/report_place.tcl RUN_LOG_NAME_STEM=3_report_place \
		REPORT_CONGESTION=$(REPORT_CONGESTION)

top-power-sources: top-floorplan
	$(TOP_OPENROAD) -python -exit flow/top/power_sources.py $(TOP_RESULTS)/2_floorplan.odb \
		$(TOP_PLAN)/bumps.csv $(TOP_PLAN)/power_sources.toml

top-cts: top-place
	$(TOP_ORFS) cts
	$(MAKE) --no-print-directory top-check TOP_CHECK_STAGE=4_cts

# The router's own result is kept as 5_2_route_raw.odb, and the repair on the routed database
# writes 5_2_route.odb from it.
$(TOP_RESULTS)/5_2_route_raw.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $@
	cp $(TOP_REPORTS)/5_route_drc.rpt $(TOP_REPORTS)/5_route_drc_raw.rpt

# The repair after global routing fixes slew with a margin (percent of the 320 ps limit). Routed
# without it, every top had 227 to 281 pins over the limit at SS once extracted, from buffers sized on
# the global route's estimates (signoff-top-07, top-26-route).
TOP_ROUTE_SLEW_MARGIN ?= 20

top-route: top-cts
	$(TOP_ORFS) 5_1_grt SLEW_MARGIN=$(TOP_ROUTE_SLEW_MARGIN)
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_2_route_raw.odb

$(TOP_RESULTS)/5_2_route_raw.spef: $(TOP_RESULTS)/5_2_route_raw.odb flow/top/eco_extract.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_route_eco_extract

$(TOP_RESULTS)/5_2_route_eco.odb: $(TOP_RESULTS)/5_2_route_raw.spef flow/top/eco_repair.tcl flow/top/eco_clock.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_route_eco_repair

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_route_eco.odb flow/top/eco_route.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# A second pass starts from the first pass's route and its own extraction. The first pass's
# view kept the old parasitics on the clock nets that it changed, and its alignment missed by up to
# 100 ps once routed (top-19-route).
ECO_PASS2 = ECO_INPUT=5_2_route_pass1 ECO_DRC_REPORT=5_route_drc_pass1.rpt ECO_PREFIX=eco2

$(TOP_RESULTS)/5_2_route_pass1.odb: | $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_2_route.odb $@
	cp $(TOP_REPORTS)/5_route_drc.rpt $(TOP_REPORTS)/5_route_drc_pass1.rpt

$(TOP_RESULTS)/5_2_route_pass1.spef: $(TOP_RESULTS)/5_2_route_pass1.odb flow/top/eco_extract.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_route_eco2_extract $(ECO_PASS2)

$(TOP_RESULTS)/5_route_pass2.odb: $(TOP_RESULTS)/5_2_route_pass1.spef flow/top/eco_repair.tcl flow/top/eco_clock.tcl flow/top/eco_route.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_route_eco2_repair $(ECO_PASS2)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=5_2_route_eco2 $(ECO_PASS2)
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

top-route-eco: top-route
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_route_pass2.odb

top-final: top-route-eco
	$(TOP_ORFS) finish
