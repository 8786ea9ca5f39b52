top-19-eco2: a second route repair on top-19-route's own extraction
====================================================================

top-19-route's route repair aligned the clock in a view that kept the old parasitics on the nets it
changed, and once routed the unit read 508.9 to 678.6 ps at SS (spread 169.8 ps).
A second pass (``make top-route-eco``, 84135ec) extracts the first pass's route, aligns the gate
branches again on that extraction, repairs timing and routes the changed nets.
It ran on a copy of top-19-route's databases in build/top8, so that signoff-top-04 could read the
finished top meanwhile.
No attempt reached a routed database.

Attempts
--------

===========  ========  ==============================================================================
attempt      commit    outcome
===========  ========  ==============================================================================
1            84135ec   repair +4.1 ps setup and +8.0 ps hold in its view, 328 hold buffers, 4,454 nets
                       to route; the detailed route was killed by the kernel for memory in iteration 0
                       (about 20 GB, beside a sign-off run, two synthesis and bench builds and the
                       next top's placement on the 47 GB machine)
2            e02d7f8   the hoist climbs through slow-pin and max-length buffers: 11 gates hoisted
                       against 1; 736 hold buffers, 5,845 nets to route; the guides ended with
                       15,262 overflow after 30 extra iterations (GRT-0116) and the stage stopped
3            57efcda   attempt 2 again with ECO_ALLOW_CONGESTION = 1, to read the congestion map:
                       the same 736 hold buffers and 15,222 overflow in 5,952 gcells; not routed
===========  ========  ==============================================================================

The first attempt's alignment left four branches 32 to 96 ps late, because the hoist only climbed
from a gate that its spine tap drove directly::

  eco_clock: u_collector.g_tile\[5\].g_hop.u_hop_gate.u_icg at 642.4 ps left 96.0 ps late
  eco_clock: u_wgt_buffer.g_macro\[2\].u_read_gate.u_icg at 621.1 ps left 64.0 ps late
  eco_clock: u_broadcast.g_weight\[0\].u_near_gate.u_icg at 611.5 ps left 64.0 ps late

A max-length buffer of the tree stage (``max_length29738_split``) stood in front of the first, the
first pass's slow-pin buffer ``eco_clock_0`` in front of the third, and the pass's own slow-pin
buffers (which now come ahead of the alignment, so that it sees their delay) in front of others.
With e02d7f8 the hoist moves the topmost such buffer, and all 11 late branches moved::

  eco_clock: u_collector.g_tile\[5\].g_hop.u_hop_gate.u_icg at 642.4 ps up to clk_spine_node_4_5_net, 142.8 ps gained for 96.0 ps late, 3 pads
  eco_clock: u_wgt_buffer.g_macro\[2\].u_read_gate.u_icg at 621.1 ps up to clk_spine_node_5_3_net, 67.3 ps gained for 64.0 ps late, 0 pads

The view's error on a hoisted net
---------------------------------

A scratch session on the first pass's route moved ``max_length29738_split`` from tap 12's net to
its input net by hand and read the arrival at its input three ways: 517.0 ps before the move, 368.3
ps after it with both nets keeping their extracted parasitics, and 366.1 ps with those two nets'
sections left out of the SPEF so that they were estimated from placement.
The stale parasitics of a changed net account for about 2 ps here, so they do not explain the 50 to
100 ps by which top-19-route's branches missed their targets once routed.
That error is still unexplained.
One candidate, not yet tested: a hoisted gate joins a spine net, whose wires are then removed and
routed again in full, so every branch below that spine buffer moves, not only the hoisted one.

Where the guides overflow
-------------------------

The third attempt's congestion report puts 12,585 of the 15,222 overflow (83%) in the 25 um squares
between x = 175 and 200 um and y = 125 and 200 um, the channel above the weight buffer's west SRAMs
where top-19-route's detailed route had left 50 of its 65 violations:

===================  ========
square (um)          overflow
===================  ========
x 175, y 150         4,898
x 175, y 175         4,093
x 175, y 125         3,594
x 150, y 150         661
every other          1,976
===================  ========

The nets named there are the weight buffer's data registers and buffers' nets that repairs created.
The second alignment hoisted four of the weight path's gates (the write gates of macros 0 and 1, the
read gate of macro 2, and weight 0's near gate in the broadcast), which moved the skew between the
weight buffer's read registers and the broadcast's near registers (signoff-top-04's worst TT hold,
``u_wgt_buffer.g_macro[0].read_data_q[92]`` to ``u_broadcast.g_weight[0].near_data_q[92]``, runs
through that channel), and hold repair answered with 408 more buffers than in the first attempt.
A pass that moves those gates must bring both ends of such paths together, or it fills a channel
that has no room left.
