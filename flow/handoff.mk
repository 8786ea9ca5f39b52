HANDOFF_OUT = build/handoff
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_LOGS = $(HANDOFF_OUT)/logs
HANDOFF_CHECKS = $(HANDOFF_OUT)/checks
HANDOFF_LEVELS = tcu_tile dabke_tcu
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_RC_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
HANDOFF_STA = sta -no_init -no_splash -exit
PYTHON_EXE ?= python3

.PHONY: handoff handoff-bad

# final databases
handoff_source_tcu_tile = $(TILE_RESULTS)/6_final
handoff_source_dabke_tcu = $(TOP_RESULTS)/6_final

# Liberty by level and corner, the top with the SRAMs' only view and the tile's own hand-off view
handoff_pvt_slow = SS
handoff_pvt_typical = TT
handoff_pvt_fast = FF
handoff_libs = $(call asap7_libs,$(handoff_pvt_$(2))) \
  $(if $(filter dabke_tcu,$(1)),$(FLAT_SRAM_LIBS) $(HANDOFF_OUT)/tcu_tile/tcu_tile_$(2).lib)

# drawn metal and via layers up to each level's top supply layer (M6, M9)
handoff_layers_tcu_tile = 19/0 21/0 20/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0
handoff_layers_dabke_tcu = $(handoff_layers_tcu_tile) 65/0 70/0 75/0 80/0 85/0 90/0

# hardened blocks and macros that each netlist and GDS must hold
handoff_blocks_tcu_tile =
handoff_blocks_dabke_tcu = tcu_tile=8 fakeram_256x128=10 fakeram7_256x32=2
handoff_gds_block_tcu_tile =
handoff_gds_block_dabke_tcu = --block tcu_tile=8 --block-gds $(HANDOFF_OUT)/tcu_tile/tcu_tile.gds

# $(1) command, $(2) log
define handoff_run
	@mkdir -p $(dir $(2))
	@echo "handoff: $(2)"
	@$(1) > $(2) 2>&1 || { grep -E '^(FAIL|ERROR|Error|\[ERROR)' $(2) | tail -n 20; echo "handoff: see $(2)"; exit 1; }
endef

# $(1) command; the log is kept under the target's name only when the check passes
define handoff_check
	$(call handoff_run,$(1),$@.tmp)
	@mv $@.tmp $@
	@grep -E '^PASS' $@
endef

# $(1) level
define handoff_level
$(HANDOFF_OUT)/$(1)/$(1).gds: $(handoff_source_$(1)).gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(1).lef $(HANDOFF_OUT)/$(1)/$(1).v $(HANDOFF_OUT)/$(1)/$(1).spef &: \
    $(handoff_source_$(1)).odb flow/handoff/views.tcl
	$$(call handoff_run,env HANDOFF_DB=$$< HANDOFF_OUT=$(HANDOFF_OUT)/$(1) HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) \
	  $(HANDOFF_OPENROAD) flow/handoff/views.tcl,$(HANDOFF_LOGS)/$(1)/views.log)

$(HANDOFF_WORK)/$(1).view.sdc: constraints/$(1).func.sdc
	mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@

$(HANDOFF_CHECKS)/$(1)/gds.log: $(HANDOFF_OUT)/$(1)/$(1).gds $(HANDOFF_OUT)/$(1)/$(1).lef flow/handoff/check_gds.py \
    $(if $(handoff_gds_block_$(1)),$(HANDOFF_OUT)/tcu_tile/tcu_tile.gds)
	$$(call handoff_check,$(PYTHON_EXE) flow/handoff/check_gds.py $$< --top $(1) --lef $(HANDOFF_OUT)/$(1)/$(1).lef \
	  --layers $(handoff_layers_$(1)) $(handoff_gds_block_$(1)))

$(HANDOFF_CHECKS)/$(1)/netlist.log: $(HANDOFF_OUT)/$(1)/$(1).v flow/handoff/check_netlist.tcl $(call handoff_libs,$(1),slow)
	$$(call handoff_check,env HANDOFF_LIBS='$(call handoff_libs,$(1),slow)' HANDOFF_NETLIST=$$< HANDOFF_DESIGN=$(1) \
	  HANDOFF_BLOCKS='$(handoff_blocks_$(1))' yosys -c flow/handoff/check_netlist.tcl)

$(HANDOFF_CHECKS)/$(1)/spef.log: $(HANDOFF_OUT)/$(1)/$(1).spef $(HANDOFF_OUT)/$(1)/$(1).v flow/handoff/check_spef.tcl \
    $(call handoff_libs,$(1),slow)
	$$(call handoff_check,env HANDOFF_LIBS='$(call handoff_libs,$(1),slow)' HANDOFF_NETLIST=$(HANDOFF_OUT)/$(1)/$(1).v \
	  HANDOFF_DESIGN=$(1) HANDOFF_SPEF=$$< $(HANDOFF_STA) flow/handoff/check_spef.tcl)
endef

# The views' scalar setup and hold are valid near the slew of each level's own constraints, so every
# data input carries this limit, in ps, as the tile's views for the top do.
HANDOFF_INPUT_SLEW ?= 80

# $(1) level, $(2) corner
# scan_en is left free, as in the flow, so that the view keeps the arcs of the scan ports.
define handoff_corner
$(HANDOFF_OUT)/$(1)/$(1)_$(2).lib: $(HANDOFF_OUT)/$(1)/$(1).spef $(HANDOFF_WORK)/$(1).view.sdc flow/handoff/liberty.tcl flow/tile/view_slew.tcl \
    $(call handoff_libs,$(1),$(2))
	$$(call handoff_run,env HANDOFF_LIBS='$(call handoff_libs,$(1),$(2))' HANDOFF_DB=$(handoff_source_$(1)).odb \
	  HANDOFF_SPEF=$$< HANDOFF_SDC=$(HANDOFF_WORK)/$(1).view.sdc HANDOFF_CORNER=$(2) HANDOFF_OUT=$(HANDOFF_OUT)/$(1) \
	  HANDOFF_VIEW_SLEW_TCL=flow/tile/view_slew.tcl HANDOFF_INPUT_SLEW=$(HANDOFF_INPUT_SLEW) \
	  SCAN_ENABLE_FREE=1 $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl,$(HANDOFF_LOGS)/$(1)/liberty_$(2).log)

$(HANDOFF_CHECKS)/$(1)/abstract_$(2).log: $(HANDOFF_OUT)/$(1)/$(1).lef $(HANDOFF_OUT)/$(1)/$(1)_$(2).lib \
    flow/handoff/check_abstract.tcl
	$$(call handoff_check,env HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$$< HANDOFF_LIB=$(HANDOFF_OUT)/$(1)/$(1)_$(2).lib \
	  HANDOFF_DESIGN=$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1)_$(2) $(HANDOFF_OPENROAD) flow/handoff/check_abstract.tcl)
endef

# $(1) level, $(2) mode
# The flow's SCAN_ENABLE_FREE must not reach these sessions, whose constraints are sign-off's.
define handoff_mode
$(HANDOFF_OUT)/$(1)/$(1).$(2).sdc: constraints/$(1).$(2).sdc $(HANDOFF_OUT)/$(1)/$(1).spef flow/handoff/sdc.tcl \
    $(call handoff_libs,$(1),slow) $(call handoff_libs,$(1),fast)
	$$(call handoff_run,env -u SCAN_ENABLE_FREE HANDOFF_LIBS_SLOW='$(call handoff_libs,$(1),slow)' \
	  HANDOFF_LIBS_FAST='$(call handoff_libs,$(1),fast)' HANDOFF_DB=$(handoff_source_$(1)).odb \
	  HANDOFF_SPEF=$(HANDOFF_OUT)/$(1)/$(1).spef HANDOFF_SDC=$$< HANDOFF_MODE=$(2) HANDOFF_OUT=$(HANDOFF_OUT)/$(1) \
	  $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl,$(HANDOFF_LOGS)/$(1)/sdc_$(2).log)

$(HANDOFF_CHECKS)/$(1)/sdc_$(2).log: $(HANDOFF_OUT)/$(1)/$(1).$(2).sdc $(HANDOFF_OUT)/$(1)/$(1).v flow/handoff/check_sdc.tcl
	$$(call handoff_check,env HANDOFF_LIBS='$(call handoff_libs,$(1),slow)' HANDOFF_NETLIST=$(HANDOFF_OUT)/$(1)/$(1).v \
	  HANDOFF_DESIGN=$(1) HANDOFF_SDC=$$< $(HANDOFF_STA) flow/handoff/check_sdc.tcl)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

HANDOFF_READ_BACK = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_CHECKS)/$(level)/,gds.log netlist.log spef.log \
  $(foreach corner,$(HANDOFF_CORNERS),abstract_$(corner).log) $(foreach mode,$(HANDOFF_MODES),sdc_$(mode).log)))

handoff: $(HANDOFF_READ_BACK)
	@echo "hand-off views in $(HANDOFF_OUT), each read back:"
	@grep -h '^PASS' $(HANDOFF_READ_BACK)

# the tile's abstract cut after 40,000 bytes must fail its read-back in the LEF reader
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-bad: $(HANDOFF_OUT)/tcu_tile/tcu_tile.lef $(HANDOFF_OUT)/tcu_tile/tcu_tile_slow.lib
	mkdir -p $(HANDOFF_BAD)
	head -c 40000 $< > $(HANDOFF_BAD)/tcu_tile.lef
	@if env HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF_BAD)/tcu_tile.lef \
	  HANDOFF_LIB=$(HANDOFF_OUT)/tcu_tile/tcu_tile_slow.lib HANDOFF_DESIGN=tcu_tile HANDOFF_WORK=$(HANDOFF_BAD) \
	  $(HANDOFF_OPENROAD) flow/handoff/check_abstract.tcl > $(HANDOFF_BAD)/abstract.log 2>&1; then \
	  cat $(HANDOFF_BAD)/abstract.log; echo "handoff-bad: the truncated abstract passed"; exit 1; fi
	grep -E 'ODB-0292' $(HANDOFF_BAD)/abstract.log
	@echo "handoff-bad: the truncated abstract was caught"
