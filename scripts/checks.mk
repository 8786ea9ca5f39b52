CHECKS_BUILD := build/checks
CHECKS_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --build-jobs 4
CHECKS_ICARUS = iverilog -g2012 -Wno-timescale
CHECKS_RTL := $(shell cat rtl/files.f)

.PHONY: checks scan-shift-tile scan-shift-top four-state sram-enable reset-registers
.PHONY: scan-shift-tile-bad scan-shift-top-bad four-state-bad sram-enable-bad

checks: scan-shift-tile scan-shift-top four-state sram-enable reset-registers

# cell models
# Yosys derives each cell from its Liberty function. The clock gates have none there and are left out,
# and their model comes from tb/models.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS = $(foreach group,AO OA SIMPLE INVBUF SEQ,$(foreach vt,LVT RVT SLVT, \
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
CELL_MODELS := $(CHECKS_BUILD)/cells/asap7_cells.v

$(CELL_MODELS):
	@test "$(words $(CELL_LIBS))" = 15 || { echo "expected 15 SS Liberty files in $(ASAP7_LIB_DIR)"; exit 1; }
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)yosys.log -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# unit reset registers in the top's synthesized netlist
RESET_CHECK_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
RESET_CHECK_LIBS = $(CELL_LIBS) $(foreach m,fakeram_256x128 fakeram7_256x32,$(ASAP7_LIB_DIR)/$(m).lib) \
  build/tile/abstract/tcu_tile_slow.lib

reset-registers:
	@mkdir -p $(CHECKS_BUILD)
	RESET_CHECK_NETLIST=$(RESET_CHECK_NETLIST) RESET_CHECK_LIBS='$(RESET_CHECK_LIBS)' \
	  sta -no_init -no_splash -exit scripts/reset_registers.tcl > $(CHECKS_BUILD)/reset_registers.log 2>&1; \
	  status=$$?; grep '^reset registers\|^  ' $(CHECKS_BUILD)/reset_registers.log; \
	  grep -q '^reset registers: PASS' $(CHECKS_BUILD)/reset_registers.log && test $$status = 0

# scan shift
# The newest database of a level is used unless SCAN_TILE_DB or SCAN_TOP_DB names one, with the chain
# list that the flow wrote beside it.
newest_db = $(firstword $(shell ls -t $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb \
  3_3_place_gp.odb) 2>/dev/null))
SCAN_TILE_DB ?= $(call newest_db,$(TILE_RESULTS))
SCAN_TOP_DB ?= $(call newest_db,$(TOP_RESULTS))
SCAN_MODELS = $(CELL_MODELS) tb/models/clock_gate_cells.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv

# The C++ is compiled without optimization, which about halved the tile's build for a run of a second.
SCAN_VERILATOR = $(CHECKS_VERILATOR) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# $(1) run folder, $(2) database, $(3) chain to cut or empty
define scan_netlist
	@test -n "$(2)" && test -f "$(2)" || { echo "scan shift: no placed database for $(1)"; exit 1; }
	@echo "scan shift: $(2)"
	mkdir -p $(1)
	cp $(dir $(2))scan_chains.txt $(1)/chains.txt
	SCAN_DB=$(2) SCAN_CHAINS=$(1)/chains.txt SCAN_NETLIST=$(1)/netlist.v SCAN_STUBS=$(1)/stubs.v \
	  SCAN_BREAK=$(3) SCAN_IN_PORT=scan_in openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl \
	  > $(1)/netlist.log 2>&1 || { tail -n 20 $(1)/netlist.log; exit 1; }
endef

# $(1) run folder, $(2) further sources and defines
define scan_simulate
	$(SCAN_VERILATOR) --top-module scan_shift_tb -Mdir $(1)/obj $(SCAN_MODELS) $(1)/stubs.v $(2) \
	  $(1)/netlist.v tests/scan/scan_shift_tb.sv > $(1)/verilator.log 2>&1 || { tail -n 30 $(1)/verilator.log; exit 1; }
	timeout 600 $(1)/obj/Vscan_shift_tb > $(1)/shift.log 2>&1 || { tail -n 20 $(1)/shift.log; exit 1; }
endef

SCAN_TILE_RUN = $(CHECKS_BUILD)/scan/tile
SCAN_TOP_RUN = $(CHECKS_BUILD)/scan/top
SCAN_CHECK = $(PYTHON) tests/scan/check_chains.py --config flow/tile/config.mk
SCAN_TILE_CHECK = $(SCAN_CHECK) --level tcu_tile
scan_top_check = $(SCAN_CHECK) --level dabke_tcu --tile-netlist $(1)/tile/netlist.v --tile-chains $(1)/tile/chains.txt

# $(1) run folder, $(2) check command
define scan_judge
	@$(2) --log $(1)/shift.log --netlist $(1)/netlist.v --chains $(1)/chains.txt > $(1)/check.log; \
	  status=$$?; cat $(1)/check.log; exit $$status
endef

# $(1) run folder, $(2) check command, $(3) chain that was cut
define scan_judge_bad
	@if $(2) --log $(1)/shift.log --netlist $(1)/netlist.v --chains $(1)/chains.txt > $(1)/check.log; then \
	  cat $(1)/check.log; echo "scan shift: a cut chain passed"; exit 1; fi
	@cat $(1)/check.log
	@test "$$(grep -c '^FAIL' $(1)/check.log)" = 2 && grep -q '^FAIL chain $(3): pattern lost' $(1)/check.log || \
	  { echo "scan shift: the cut chain failed for another reason"; exit 1; }
	@echo "scan shift: the cut chain $(3) was caught"
endef

scan-shift-tile: $(CELL_MODELS)
	$(call scan_netlist,$(SCAN_TILE_RUN),$(SCAN_TILE_DB),)
	$(call scan_simulate,$(SCAN_TILE_RUN),)
	$(call scan_judge,$(SCAN_TILE_RUN),$(SCAN_TILE_CHECK))

# chain 1 cut at its middle flop must fail as a lost pattern on that chain alone
scan-shift-tile-bad: $(CELL_MODELS)
	$(call scan_netlist,$(SCAN_TILE_RUN)-bad,$(SCAN_TILE_DB),1)
	$(call scan_simulate,$(SCAN_TILE_RUN)-bad,)
	$(call scan_judge_bad,$(SCAN_TILE_RUN)-bad,$(SCAN_TILE_CHECK),1)

# The eight tiles are simulated from the tile's netlist, so the tiles' chains are traced from the
# top's ports through the tile macros' pins. Flattened, the eight copies had not verilated after 30
# minutes. The tile is verilated once as a hierarchical block instead.
SCAN_TOP_OPTIONS = -DLEVEL_TOP --hierarchical tests/scan/top.vlt
scan-shift-top: $(CELL_MODELS)
	$(call scan_netlist,$(SCAN_TOP_RUN)/tile,$(SCAN_TILE_DB),)
	$(call scan_netlist,$(SCAN_TOP_RUN),$(SCAN_TOP_DB),)
	sort -u $(SCAN_TOP_RUN)/stubs.v $(SCAN_TOP_RUN)/tile/stubs.v -o $(SCAN_TOP_RUN)/stubs.v
	$(call scan_simulate,$(SCAN_TOP_RUN),$(SCAN_TOP_OPTIONS) $(SCAN_TOP_RUN)/tile/netlist.v)
	$(call scan_judge,$(SCAN_TOP_RUN),$(call scan_top_check,$(SCAN_TOP_RUN)))

# the top's own chain 35 cut at its middle flop
scan-shift-top-bad: $(CELL_MODELS)
	$(call scan_netlist,$(SCAN_TOP_RUN)-bad/tile,$(SCAN_TILE_DB),)
	$(call scan_netlist,$(SCAN_TOP_RUN)-bad,$(SCAN_TOP_DB),35)
	sort -u $(SCAN_TOP_RUN)-bad/stubs.v $(SCAN_TOP_RUN)-bad/tile/stubs.v -o $(SCAN_TOP_RUN)-bad/stubs.v
	$(call scan_simulate,$(SCAN_TOP_RUN)-bad,$(SCAN_TOP_OPTIONS) $(SCAN_TOP_RUN)-bad/tile/netlist.v)
	$(call scan_judge_bad,$(SCAN_TOP_RUN)-bad,$(call scan_top_check,$(SCAN_TOP_RUN)-bad),35)

# four-state reset
# Icarus keeps every register unknown until it is written. Three runs: the top's RTL, the tile's
# routed netlist with its scan chains, and the top's RTL with that netlist in all eight tiles.
FOUR_STATE_RUN = $(CHECKS_BUILD)/four_state
FOUR_STATE_NETLIST ?= $(TILE_RESULTS)/6_final.v
FOUR_STATE_EXTRA ?=
FOUR_STATE_MODELS = tb/models/icg_cell.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
FOUR_STATE_TILE_RTL = rtl/tcu_tile.sv rtl/tcu_lane.sv rtl/tcu_fp32_add.sv rtl/tcu_leading_zeros.sv rtl/tcu_compress_4to2.sv

# $(1) run name, $(2) bench, $(3) sources and defines
define four_state_run
	@mkdir -p $(FOUR_STATE_RUN)
	$(CHECKS_ICARUS) -o $(FOUR_STATE_RUN)/$(1).vvp -s $(2) $(3) tests/four_state/$(2).sv \
	  > $(FOUR_STATE_RUN)/$(1).build.log 2>&1 || { grep -v sorry $(FOUR_STATE_RUN)/$(1).build.log | tail -n 20; exit 1; }
	timeout 600 vvp -n $(FOUR_STATE_RUN)/$(1).vvp > $(FOUR_STATE_RUN)/$(1).log 2>&1 || { tail -n 20 $(FOUR_STATE_RUN)/$(1).log; exit 1; }
	@grep -E '^(reset|outputs|UNKNOWN|FOUR)' $(FOUR_STATE_RUN)/$(1).log | sed 's/^/$(1): /'
endef

four-state: $(CELL_MODELS)
	@test -f $(FOUR_STATE_NETLIST) || { echo "four-state: no tile netlist $(FOUR_STATE_NETLIST)"; exit 1; }
	$(call four_state_run,top_rtl,top_four_state_tb,$(CHECKS_RTL) $(FOUR_STATE_MODELS))
	$(call four_state_run,tile_netlist,tile_four_state_tb,$(CELL_MODELS) $(FOUR_STATE_MODELS) $(FOUR_STATE_EXTRA) \
	  $(FOUR_STATE_NETLIST))
	$(call four_state_run,top_tile_netlist,top_four_state_tb,$(filter-out $(FOUR_STATE_TILE_RTL),$(CHECKS_RTL)) \
	  $(CELL_MODELS) $(FOUR_STATE_MODELS) $(FOUR_STATE_EXTRA) $(FOUR_STATE_NETLIST))
	@for run in top_rtl tile_netlist top_tile_netlist; do \
	  test "$$(grep '^FOUR STATE' $(FOUR_STATE_RUN)/$$run.log)" = "FOUR STATE PASS" || { echo "four-state: $$run failed"; exit 1; }; \
	done
	@echo "four-state: all runs passed"

# a core reset of 4 clk cycles and a register port reset of 1 reg_clk cycle must leave a ready unknown
four-state-bad:
	$(call four_state_run,top_rtl_short,top_four_state_tb,-DCORE_RESET_CYCLES=4 -DREG_RESET_CYCLES=1 \
	  $(CHECKS_RTL) $(FOUR_STATE_MODELS))
	@grep -q '^FOUR STATE FAIL (first unknown output' $(FOUR_STATE_RUN)/top_rtl_short.log || \
	  { echo "four-state: the short reset was not caught"; exit 1; }
	@echo "four-state: the short reset was caught"

# SRAM enable
SRAM_RUN = $(CHECKS_BUILD)/sram_enable
SRAM_SOURCES = $(FOUR_STATE_MODELS) tests/sram_enable/sram_enable_tb.sv

# $(1) run folder, $(2) RTL files
define sram_run
	@mkdir -p $(1)
	$(CHECKS_VERILATOR) --top-module sram_enable_tb -Mdir $(1)/obj $(2) $(SRAM_SOURCES) > $(1)/verilator.log 2>&1 || \
	  { tail -n 30 $(1)/verilator.log; exit 1; }
	timeout 600 $(1)/obj/Vsram_enable_tb > $(1)/sram_enable.log 2>&1 || { tail -n 20 $(1)/sram_enable.log; exit 1; }
	@sed -n '/^macro/,$$p' $(1)/sram_enable.log | grep -v '^-'
endef

sram-enable:
	$(call sram_run,$(SRAM_RUN),$(CHECKS_RTL))
	@grep -q "^SRAM ENABLE PASS" $(SRAM_RUN)/sram_enable.log || { echo "sram-enable: failed"; exit 1; }

# a copy of the activation bank whose scale macro has its chip enable tied high must fail on the two
# scale macros alone
sram-enable-bad:
	@mkdir -p $(SRAM_RUN)-bad
	sed "/u_scale (/,/);/ s/(chip_enable_q)/(1'b1)/" rtl/tcu_act_bank.sv > $(SRAM_RUN)-bad/tcu_act_bank.sv
	@test "$$(diff rtl/tcu_act_bank.sv $(SRAM_RUN)-bad/tcu_act_bank.sv | grep -c '^>')" = 1 || \
	  { echo "sram-enable: the planted copy was not made"; exit 1; }
	$(call sram_run,$(SRAM_RUN)-bad,$(subst rtl/tcu_act_bank.sv,$(SRAM_RUN)-bad/tcu_act_bank.sv,$(CHECKS_RTL)))
	@grep -q '^SRAM ENABLE FAIL' $(SRAM_RUN)-bad/sram_enable.log || { echo "sram-enable: the planted copy passed"; exit 1; }
	@test "$$(grep '^FAIL' $(SRAM_RUN)-bad/sram_enable.log | tr '\n' ' ')" = \
	  "FAIL g_bank[0].u_bank.u_scale FAIL g_bank[1].u_bank.u_scale " || \
	  { echo "sram-enable: the planted copy failed for another reason"; exit 1; }
	@echo "sram-enable: the tied chip enable was caught"
