top-23-route: the tiles' branch above the SRAMs, routed in detail
=================================================================

top-23's global route (runs/top-23-grt.rst: top-21's placement, the tree at ffe3799 with the tiles'
branch 2 um above the SRAMs) was routed in detail in build/top23 at eight threads:
2 h 41 min, 29.3 GB at its peak (top-21: 2 h 12 min, 24.0 GB), and 0 violations::

  iteration  0       1      2      3    4    5    6
  top-23     24,216  2,278  1,541  69   55   55   0

Flat over the unit on this route's own extraction (OpenRCX, ``5_2_route_raw.spef``, before any
repair), with signoff-tile-09's tile netlist and extraction (``make flat-clock flat-timing
FLAT_MODES=func``, netlist written from ``5_2_route_raw.odb`` without physical cells)::

                              top-21-route            top-23-route
  tiles 0 and 1               568.1 to 617.6 ps       534.2 to 579.9 ps
  tiles 2 and 3               (in the line above)     546.8 to 592.0 ps
  tiles 4 and 5               517.0 to 570.2 ps       520.3 to 565.3 ps
  tiles 6 and 7               (in the line above)     513.1 to 558.1 ps
  the top's own flops         520.5 to 652.3 ps       534.5 to 704.6 ps
  every flop (SS)             517.0 to 652.3, 135.3   513.1 to 704.6, 191.5
  every flop (FF)             (123.3 spread)          370.5 to 550.6, 180.2
  func SS setup / hold        -37.9 / +10.4 ps        +1.2 / -12.0 ps
  func FF setup / hold        +127.6 / -24.0 ps       +150.0 / -33.3 ps (559.0 ps in all)

The western tiles come 21 to 34 ps after the eastern ones, against about 50 ps on top-21-route:
the router kept ``clk_tiles_left_net`` on the layers of its global route (M2 11.6, M3 34.0, M4 96.4,
M5 22.9, M6 55.9 and M7 10.0 um), while its eastern twin ``clk_tiles_right_net`` runs on M6 and M7
alone (163.8 and 22.8 um).
M6 over the western weight buffer group carries the loaders' horizontal buses from the west end,
and the branch's net finds no room there.
The latest flops are bank 1's read registers (704.6 ps), behind the one gate of 288 registers on
both sides of its high data macro that top-24 splits; the SS hold misses are the weight loader's
port registers (``s_wgt_axis_tdata[52]``) and the worst FF one a scan hop (SI) from the collector into bank 1's read
registers.
top-23 is not taken further: top-25 has the same tiles' branch with the weight channels and the
gate splits as well (runs/top-25-grt.rst).
