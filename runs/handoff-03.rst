handoff-03: the tile's hand-off views of tile-15-slew
=====================================================

The tile's eight read-backs of ``make handoff`` were run at af523ee with two jobs from an empty
build/handoff, on the signed-off tile of tile-15-slew (signoff-tile-09, SIGNOFF PASS).
The top's views were not written in this run, because the top has no final database yet: its
route repair was running on top-21 (runs/top-21-eco.rst).
All eight read-backs passed::

  PASS abstract build/handoff/tcu_tile/tcu_tile.lef build/handoff/tcu_tile/tcu_tile_fast.lib
  PASS abstract build/handoff/tcu_tile/tcu_tile.lef build/handoff/tcu_tile/tcu_tile_slow.lib
  PASS abstract build/handoff/tcu_tile/tcu_tile.lef build/handoff/tcu_tile/tcu_tile_typical.lib
  PASS gds build/handoff/tcu_tile/tcu_tile.gds
  PASS netlist build/handoff/tcu_tile/tcu_tile.v
  PASS sdc build/handoff/tcu_tile/tcu_tile.func.sdc
  PASS sdc build/handoff/tcu_tile/tcu_tile.shift.sdc
  PASS spef build/handoff/tcu_tile/tcu_tile.spef

=========  =============================  ==============================================
view       handoff-02 (tile-13-rebuild)   handoff-03 (tile-15-slew)
=========  =============================  ==============================================
GDS        one top cell, 34 layers,       one top cell, 34 layers, 173 cells
           173 cells
abstract   511 pins, 888 arc sets         511 pins in the LEF and in each Liberty view,
                                          888 arc sets
netlist    57,985 cells                   57,854 cells
SPEF       58,364 nets                    58,233 nets, every driver with parasitics
SDC        func and shift pass            func and shift pass (1 clock, 375 inputs,
                                          134 outputs)
=========  =============================  ==============================================
