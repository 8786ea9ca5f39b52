tile-11-eco: the rebuilt tile's last setup miss and its slow clock leaf
=======================================================================

signoff-tile-04 left two misses on the rebuilt tile: one setup endpoint 1.4 ps short at SS, and five
clock pins of one leaf net at 68.8 ps of slew at TT against 60 ps.

``make tile-eco`` now swaps every cell of a path under 5 ps of setup slack to its SLVT twin on the
routed database (``flow/tile/eco_timing.tcl``).
A twin keeps the footprint and the pins, so no wire changes, and only the final report and the GDS
are written again.
One round swapped ten cells::

  worst slack max -1.45
  eco_timing: round 0, 1 endpoints under 5 ps, 10 cells swapped
  worst slack max 24.39
  worst slack min -1.82

Hold in the flow's view was -1.82 ps before and after the swap, on an input port at the fast
corner, where sign-off reads +4.1 ps.

The slow leaf is ``clknet_4_15_0_g_lane[0].u_lane.l3_clk``, one BUFx12 driving nine flops spread
over 51 um.
A second script took the four farthest sinks onto a new BUFx12 at their centroid, legalized it with
every other cell held and routed the two nets incrementally (the ECO round of the flow's own
``detailed_route``).
The router reworked the whole tile rather than the two nets::

  [INFO FLW-0751] clknet_4_15_0_g_lane\[0\].u_lane.l3_clk: 4 of 9 sinks moved to eco_clock_buffer_06029
  [INFO DRT-0199]   Number of violations = 761.
  Completing 80% with 753 violations.   (second iteration, 24 minutes in, 19 GB)

It was stopped after 40 minutes, because it was not converging and a top route needed the memory,
and the script was left out of the flow.
The slew miss stays in signoff/pending; the tile's next build should cluster its leaves more tightly.
