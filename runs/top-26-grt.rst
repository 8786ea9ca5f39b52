top-26-grt: every gate split at its SRAMs, clones within reach, to global route
==============================================================================

top-26 is top-25's placement (``3_place.odb``, that is top-24's, a3c86a4) with the tree built again
at 4c1f987, in build/top26 at three threads beside top-25's detailed route:

- every side of an SRAM between a gate's registers gets its own clone, however few registers it
  holds (at 16, weight buffer 2's nine registers east of its macro had stayed with the 119 west of
  it and came 617.3 to 622.3 ps at top-25's global route);
- each clone's group is split again until every load lies within 50 um (x plus y) of its centre
  (one register of result slot 0 lay 229 um from the other 42 of its clone, 650.1 ps);
- no clone clocks more than 160 loads.

The rules give 53 clones (35 on top-25), and 158 spine gates are held.
Tree 7 min and global route with its repairs 52 min, with no overflow; the flow's view reads
-10.0 ps setup and +8.0 ps hold after its repair.

Flat at global route with signoff-tile-09's tile (``make flat-clock flat-timing FLAT_MODES=func
FLAT_TOP_DB=.../5_1_grt.odb``, estimates from the global routes)::

                            top-25 (global route)     top-26 (global route)
  tiles                     509.5 to 559.2 ps         515.7 to 568.3 ps
  the top's own flops       525.9 to 648.6 ps         541.6 to 598.2 ps
  every flop (SS)           509.5 to 648.6, 139.1     515.7 to 598.2, 82.5
  every flop (FF)           363.2 to 465.3, 102.1     368.7 to 427.6, 58.9
  func SS setup / hold      -27.0 / -0.8 ps           -7.8 / +7.5 ps
  func FF setup / hold      +123.1 / -4.6 ps          +165.6 / -1.4 ps

At global route every flop of the unit lies within the 600 ps and 100 ps window at SS and FF, for
the first time; these are estimates, and the latest flops of top-21 and top-23 came 9.3 and 25.5 ps
later once routed and extracted than at their global routes.
The latest flops are bank 0's data registers (598.2 ps).
The setup misses at SS are the register port's config gate enables from ``collector_reset_n``
(-7.8 ps), ``scan_in[24]`` into tile 6 (-6.3 ps) and output ports of the result and weight streams
(-6.1 ps and less).
top-26 is the next top to route in detail; it was not routed in this session.
