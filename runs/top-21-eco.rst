top-21-eco: the route repair on top-21-route
============================================

The flow's route repair (``eco_repair.tcl``, ``eco_clock.tcl``, ``eco_route.tcl``) was run on
top-21-route's own detailed route (``5_2_route_raw.odb`` and its extraction) with eight threads.
Each attempt below started from that raw route.

Why the western tiles are late
------------------------------

Before the repair the western tiles' clock pins saw the clock 41 to 47 ps after the eastern ones
(tile pins at 407.1 to 412.0 ps against 356.2 to 364.7 ps, SS, the routed extraction, the tiles'
slow views).
The tiles' branch is an H-tree, so both halves have the same buffers and nearly the same wire, and
the difference lies in how the router laid two western nets::

  net                      M2     M3     M4     M5     M6     M7    ohm     fF   its eastern twin
  clk_tiles_left_1_net    0.0    0.8    3.9    1.5   78.3   29.4   2051   21.3   1164 ohm, 13.5 fF
  clk_tiles_left_net     12.7   62.7  132.1   12.1   19.2    0.0   5956   44.9   2457 ohm, 26.2 fF

(um of wire a layer, from the routed database; ohm and fF summed from the SPEF).
``clk_tiles_left_net`` runs from the western pair's buffer at (177.0, 187.9) um to both column
buffers at y = 167.7 um, and the global route gave it M2 to M4 for 207.5 of its 238.8 um, whatever
the clock's layer range (M6 and M7): the branch's row ran along the SRAMs' upper edge (port row
185.8 um, macros' top 187.68 and 188.76 um), over the macros' own M6 straps, where the western
half's weight buffer and activation banks also carry their buses on M6.
Four other trunk nets had 15 to 143 um below M5 (``clk_spine_node_2_1_net`` 142.8 um); no
trunk net of the eastern half had.
Above the macros the rows' M6 was 26 to 44% used over x = 95 to 259 um (signal wires only).

Attempts
--------

=====  =======  ============================================================================
pass   commit   what happened
=====  =======  ============================================================================
1a     af523ee  The low trunk nets lost their wires to be routed again, and the tile padding
               waited for their extraction. The router stopped on DRT-0222: the hoists had
               moved every load off ``clk_spine_tap_4`` and ``clk_spine_tap_11``.
1b     ec58852  Such drivers are removed (eco_clock.tcl). Routed in 1 h 39 min, 24 violations
               left between the weight buffer's macros 1 and 2 (x = 181 to 194 um). The
               western branch came back with 162.0 um on M4 and 2.3 um on M6, and a slow-pin
               buffer beside bank 1's read gate added 168.3 ps. Flat, before a second pass:
               506.6 to 725.1 ps at SS, spread 218.5 ps; hold -49.3 ps at SS, -68.3 ps at FF.
1c     258b4c9  Low trunks only reported; a lone slow clock pin's buffer halfway along its
               wire; the tile padding back (274 pads on the gate branches, tiles' mean
               578.6 ps). The repair's global route ended with 73 overflows in the same
               channel between macros 1 and 2 and stopped (GRT-0116).
1d     258b4c9  As 1c, with ``ECO_ALLOW_CONGESTION=1`` given on make's command line (a diagnosis
               setting, so that the repaired database is written despite the overflows).
               Routed in about 1 h 50 min with 253 violations, all in the channel between the
               weight buffer's macros 1 and 2 (x = 180 to 200 um, y = 170 to 190 um). Flat on
               its own extraction: tiles 563.2 to 622.0 ps (aligned within 14 ps), the top's
               own flops 556.6 to 797.8 ps, spread 241.2 ps at SS (224.0 ps at FF); func
               setup -296.4 ps at SS, hold -141.4 ps at SS and -154.3 ps at FF. Not kept.
=====  =======  ============================================================================

The channel between macros 1 and 2
----------------------------------

Macro 1 (mirrored) and macro 2 face each other across a 12 um channel (x = 181.27 to 193.27 um),
both with their pins on that side, and their write gates and read registers gather there.
Every repair pass that added cells there failed to route it: pass 1b left 24 violations there,
pass 1c's global route overflowed there 73 times, and pass 1d left all its 253 violations there.
top-21's own detailed route had left only 2, above macro 1.

In pass 1d the lone slow clock pin of bank 1's read gate got its buffer halfway along its wire,
at (342.85, 125.96) um, which lies on bank 1's scale macro; legalised farther off, it made bank 1's
read registers the latest flops at 797.8 ps (725.1 ps in pass 1b with the buffer beside the gate).

Outcome
-------

None of the passes gave a better top than top-21's own route, which stays the best routed top
(signoff-top-06).
The route repair on this floorplan needs room in the channel between the weight buffer's macros 1
and 2 and a slow-pin buffer that avoids macros, and its tile padding (274 pads, about 26 ps on
every gate branch) moves the whole unit later, against the 600 ps limit.
