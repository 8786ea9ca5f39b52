signoff-tile-10: the tile rebuilt from a clean build and signed off again
========================================================================

The build folder was empty, so the tile was rebuilt from its synthesis as tile-16-rebuild
(``make NUM_CORES=8 tile-views`` at cd1b2b3, 65 minutes to its three timing views, detailed route
18 min 17 s with 0 violations).
The tile's RTL and flow are those of tile-15-slew, and the rebuild gave the same layout figures.
``signoff run -j 4 signoff/tcu_tile.toml`` on it, in 43 minutes::

  SIGNOFF PASS tcu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=============================  ================  ================
figure                         signoff-tile-09   signoff-tile-10
=============================  ================  ================
setup slack, func, SS          +43.3 ps          +43.3 ps
hold slack, FF                 +2.0 ps           +2.0 ps
worst clock-pin slew, TT       53.4 ps           53.4 ps
port register skew, SS         18.4 ps           18.4 ps
registers after the pin, SS    181.2 ps          181.2 ps
IR drop, VDD                   0.47%             0.47%
power, workload, TT            30.8 mW           30.8 mW
=============================  ================  ================

The bench that the tile's run reads is the top's, so this run also passed the top's RTL of 24cad4e
with the bench run ``reset_slot``.
The three mutant survivors are the ones analysed in runs/mutants-03.rst (13, 99 and 105).
