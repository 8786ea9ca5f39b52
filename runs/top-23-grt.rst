top-23-grt: the tiles' branch with its rows above the SRAMs, to global route
============================================================================

top-23 is top-21's placement (``3_place.odb``, c9053ad) with the tree built again at ffe3799, whose
tiles' branch runs its rows 2 um above the SRAMs' upper edge (190.78 um) instead of along the clock
port's row (186.16 um, over the macros' M6 straps).
Tree and global route ran in build/top23 at six threads, on the views of tile-15-slew, beside the
route repair of top-21 (runs/top-21-eco.rst); the global route with its repair took 71 min.
It was not routed in detail.

At the tree, with placement parasitics, the tiles' pins came 383.0 to 384.7 ps after the port
against 381.2 to 382.9 ps for top-21, so the higher rows cost about 2 ps.
The global route laid the branch's nets as follows (um of guide a layer)::

  net                      M2     M3     M4     M5     M6     M7
  clk_tiles_left_1_net    0.0    0.0    0.0    0.0   82.1    0.0    (top-21's route: 78.3 M6, 29.4 M7)
  clk_tiles_left_net     11.4   32.5   96.9   22.2   55.9   10.3    (top-21's route: 207.5 below M5)
  clk_tiles_right_net     0.0    0.0    0.0    0.0  164.2   22.8

Flat at global route with signoff-tile-09's tile (``make flat-clock flat-timing
FLAT_TOP_DB=.../5_1_grt.odb``, estimates from the global routes)::

                          top-21 (global route)      top-23 (global route)
  tiles 0 and 1           546.2 to 589.6 ps          518.0 to 562.9 ps
  tiles 2 and 3           542.2 to 585.5 ps          531.4 to 576.1 ps
  tiles 4 to 7            506.3 to 550.5 ps          511.9 to 557.5 ps
  the top's own flops     528.1 to 643.0 ps          557.9 to 679.1 ps
  every flop (SS)         506.3 to 643.0, 136.7      511.9 to 679.1, 167.2
  every flop (FF)         361.6 to 473.5, 112.0      365.4 to 524.9, 159.4
  func SS setup / hold    -19.6 / +11.7 ps           -56.2 / -3.7 ps
  func FF hold            +0.8 ps                    -11.9 ps

The western tiles now arrive within 19 ps of the eastern ones, against 36 to 40 ps, and every
tile flop within 576.1 ps at SS.
``clk_tiles_left_net`` still has 140.8 um below M5, so the western pair is not fully mended.
The top's own flops came later: the latest are bank 1's read registers at 679.1 ps, and the
top's earliest at 557.9 ps, about 30 ps after top-21's.
The worst setup path is ``scan_in[24]`` into tile 6's ``scan_in[0]`` (-56.2 ps, -19.6 ps on
top-21), and the FF hold misses are the weight loader's beat registers.
The route repair (eco_clock.tcl) aligns the top's gate branches to the tiles on the routed
extraction, so whether the whole unit then fits 600 ps and 100 ps needs top-23's detailed route,
which has not run.
