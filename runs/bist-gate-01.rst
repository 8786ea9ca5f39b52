bist-gate-01: BIST on the routed netlist of top-18-route
========================================================

``make bist-gate`` was run at 92e6595 on the routed netlist of top-18-route, given through
``BIST_TOP_NETLIST``.
That netlist is not the final one, because top-18-route still has 47 router violations and has not
been repaired.
The top's cells are simulated from the models that ``scripts/power.mk`` writes from the TT Liberty,
the clock gates from tb/models/clock_gate_cells.sv and the twelve SRAMs from their models in
tb/models.
BIST does not reach the tiles, so each ``tcu_tile`` is an idle stand-in with every output low, and
the tiles' netlist was not simulated.
The testbench resets both domains, writes ``BIST_START`` to ``COMMAND``, polls ``STATUS`` until
``BIST_DONE`` is set and then reads ``ERROR`` and ``BIST_FAIL``, all through the register port.
The state starts random (Verilator seed 1).

Results
-------

Both runs use the same build.
The second plants a read bit 0 stuck at 0 in the model of macro 7 (activation bank 0, data bits
255:128) with ``+sram_stuck``.

=====  ============================  ==========  =============  ==========================
run    fault                         STATUS      ``BIST_FAIL``  last line
=====  ============================  ==========  =============  ==========================
good   none                          0x000000c0  0x00000000     ``BIST GATE PASS``
fault  macro 7, read bit 0 stuck     0x00000040  0x00000080     ``BIST GATE FAIL macro 7``
=====  ============================  ==========  =============  ==========================

::

  good: tiles: idle stand-in with every output low, because BIST does not reach the tiles
  good: STATUS 0x000000c0, BIST_DONE seen 5145 cycles after BIST_START was acknowledged
  good: ERROR 0x00000000, BIST_FAIL 0x00000000
  good: BIST GATE PASS
  fault: SRAM FAULT bist_gate_tb.dut.g_bank[0].u_bank.u_data_high.u_macro: read bit 0 stuck at 0
  fault: STATUS 0x00000040, BIST_DONE seen 5145 cycles after BIST_START was acknowledged
  fault: ERROR 0x00000000, BIST_FAIL 0x00000080

``BIST_DONE`` was read 5,145 ``clk`` cycles after the acknowledge of the ``BIST_START`` write, against
the 5,125 cycles of the specification, and the difference lies in the register port's crossings and
polling.
The testbench holds this count within 5,085 to 5,205 cycles.
The clean run also passed from the random states of seeds 2 to 5 and from an all-zero state.
With ``BIST_GATE_FAULT`` set to each of 0 to 11 in turn, the planted macro was the only bit of
``BIST_FAIL`` every time.

From an empty build folder the target took 57 s on four threads, 55 s of it in Verilator, and each
simulation 0.1 s.

Failing inputs
--------------

With ``BIST_GATE_MACROS`` set so that macro 7's path matches no instance, the second run was clean
and the target failed::

  fault: BIST GATE PASS
  fault: the last line is 'BIST GATE PASS', not 'BIST GATE FAIL macro 7'

With ``BIST_GATE_TIMEOUT=0.02`` the first run was stopped and the target failed with
``good: exit status 124``.
``BIST_GATE_FAULT=12`` was refused before either run, because ``BIST_FAIL`` has no bit 12.
The RTL smoke bench and the four-state run of the top's RTL passed with the changed SRAM models.

Not run
-------

- The final netlist, which does not exist until the top is repaired and routed again.
- The tiles' netlist, and any path from BIST into a tile.
- Delays. The simulation has no SDF, so it checks function and not timing.
- Other ``reg_clk`` phases, resets during BIST, and address faults at gate level.
- The sign-off bench with the changed SRAM models, because it needs the synthesized and final
  netlists in build/top.
