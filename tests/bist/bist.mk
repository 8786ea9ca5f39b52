BIST_GATE_BUILD ?= build/bist-gate
BIST_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
BIST_GATE_FAULT ?= 7
BIST_GATE_TIMEOUT ?= 120

.PHONY: bist-gate

# macro instances by their bit in BIST_FAIL
BIST_GATE_MACROS = $(foreach buffer,0 1 2 3 4 5,$(buffer):u_wgt_buffer.g_macro[$(buffer)].u_sram.u_macro) \
  6:g_bank[0].u_bank.u_data_low.u_macro 7:g_bank[0].u_bank.u_data_high.u_macro 8:g_bank[0].u_bank.u_scale.u_macro \
  9:g_bank[1].u_bank.u_data_low.u_macro 10:g_bank[1].u_bank.u_data_high.u_macro 11:g_bank[1].u_bank.u_scale.u_macro
BIST_GATE_FAULT_MACRO = $(patsubst $(BIST_GATE_FAULT):%,%,$(filter $(BIST_GATE_FAULT):%,$(BIST_GATE_MACROS)))

# the netlist's path is kept in the build, so that another netlist rebuilds the model
.PHONY: bist-gate-netlist
$(BIST_GATE_BUILD)/netlist.txt: bist-gate-netlist
	@mkdir -p $(@D)
	@echo "$(abspath $(BIST_TOP_NETLIST))" | cmp -s - $@ || echo "$(abspath $(BIST_TOP_NETLIST))" > $@

BIST_GATE_SOURCES = $(POWER_MODELS) tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv \
  tests/bist/tcu_tile_idle.sv $(BIST_TOP_NETLIST) tests/bist/bist_gate_tb.sv
BIST_GATE_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --threads 1 -j 4 --build-jobs 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(BIST_GATE_BUILD)/obj/Vbist_gate_tb: $(BIST_GATE_SOURCES) $(BIST_GATE_BUILD)/netlist.txt
	@test -f $(BIST_TOP_NETLIST) || { echo "bist-gate: no netlist $(BIST_TOP_NETLIST)"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	$(BIST_GATE_VERILATOR) --top-module bist_gate_tb -Mdir $(@D) $(BIST_GATE_SOURCES) > $(BIST_GATE_BUILD)/build.log 2>&1 || \
	  { tail -n 30 $(BIST_GATE_BUILD)/build.log; exit 1; }

# $(1) run, $(2) plusargs, $(3) the final line that the run must print
define bist_gate_run
	@status=0; timeout $(BIST_GATE_TIMEOUT) $(BIST_GATE_BUILD)/obj/Vbist_gate_tb +verilator+quiet +verilator+seed+1 \
	  +verilator+rand+reset+2 $(2) > $(BIST_GATE_BUILD)/$(1).log 2>&1 || status=$$?; \
	  grep -E '^(tiles|SRAM FAULT|BIST|STATUS|ERROR)' $(BIST_GATE_BUILD)/$(1).log | sed 's/^/$(1): /'; \
	  test $$status = 0 || { echo "$(1): exit status $$status, see $(BIST_GATE_BUILD)/$(1).log"; exit 1; }; \
	  last=$$(grep -v '^- ' $(BIST_GATE_BUILD)/$(1).log | tail -n 1); \
	  test "$$last" = "$(3)" || { echo "$(1): the last line is '$$last', not '$(3)'"; exit 1; }
endef

# a clean run, then the same model with one read bit of macro BIST_GATE_FAULT stuck, which must fail that
# macro alone
bist-gate: $(BIST_GATE_BUILD)/obj/Vbist_gate_tb
	@test -n "$(BIST_GATE_FAULT_MACRO)" || { echo "bist-gate: BIST_FAIL has no macro $(BIST_GATE_FAULT)"; exit 1; }
	$(call bist_gate_run,good,,BIST GATE PASS)
	$(call bist_gate_run,fault,'+sram_stuck=bist_gate_tb.dut.$(BIST_GATE_FAULT_MACRO)',BIST GATE FAIL macro $(BIST_GATE_FAULT))
	@test "$$(grep -c '^SRAM FAULT' $(BIST_GATE_BUILD)/fault.log)" = 1 || { echo "fault: not exactly one macro planted"; exit 1; }
	@echo "bist-gate: passed on $(BIST_TOP_NETLIST), and a stuck bit in macro $(BIST_GATE_FAULT) failed that macro alone"
