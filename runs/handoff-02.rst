handoff-02: the hand-off views of tile-13 and top-19-route
==========================================================

``make -j 2 handoff`` wrote the views of both levels from the signed-off tile (tile-13-rebuild,
signoff-tile-07) and the finished top of top-19-route (route repair, one router violation left, not
signed off), at 50bd39e, and read each one back.
It took about ten minutes on two jobs from an empty build/handoff.
All 16 read-backs passed:

=========  =============================  ==============================================================
level      view                           read back
=========  =============================  ==============================================================
tcu_tile   tcu_tile.gds                   one top cell, 34 layers, 173 cells
tcu_tile   tcu_tile.lef with each .lib    511 pins in the abstract and in each view, 888 arc sets
tcu_tile   tcu_tile.v                     57,985 cells
tcu_tile   tcu_tile.spef                  58,364 nets, every driver with parasitics
tcu_tile   tcu_tile.func.sdc, .shift.sdc  pass
dabke_tcu  dabke_tcu.gds                  one top cell, 49 layers, 223 cells, 8 tiles equal to tcu_tile.gds
dabke_tcu  dabke_tcu.lef with each .lib   948 pins in the abstract and in each view, 1,572 arc sets
dabke_tcu  dabke_tcu.v                    53,409 cells, 8 tiles, 10 fakeram_256x128, 2 fakeram7_256x32
dabke_tcu  dabke_tcu.spef                 55,236 nets, 1,201 drivers without parasitics, all unloaded
dabke_tcu  dabke_tcu.func.sdc, .shift.sdc pass
=========  =============================  ==============================================================

Against handoff-01 (tile-12, top-15-route), the tile's views gained four arc sets and the top's 40,
and every Liberty view of either level limits its data inputs' transition to 80 ps
(``HANDOFF_INPUT_SLEW``), since the scalar setup and hold hold only near that slew.
Each corner's Liberty view is written in a session of its own, so the fast view carries the fast
corner's clock-to-output.
Each level still has one SPEF, which serves SS, TT and FF (handoff-01).
