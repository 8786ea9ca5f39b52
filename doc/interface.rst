Dabke-TCU interface
===================

This document gives what is seen at the ports and registers of ``dabke_tcu`` and ``tcu_tile``.
Number formats, the lane arithmetic and the order of results are in :doc:`spec`.

Top ports
---------

All ports are on the west edge.

=========================  ===  =====  ======================================================
port                       dir  width  function
=========================  ===  =====  ======================================================
``clk``                    in   1      core clock, 1.0 GHz
``rst_n``                  in   1      core reset, active low
``reg_clk``                in   1      register port clock, 200 MHz, asynchronous to ``clk``
``reg_rst_n``              in   1      register port reset, active low
``reg_req``                in   1      access request, four-phase
``reg_write``              in   1      1 for a write
``reg_addr``               in   8      register address
``reg_wdata``              in   32     write data
``reg_ack``                out  1      access acknowledge
``reg_rdata``              out  32     read data, valid while ``reg_ack`` is high
``s_act_axis_tdata``       in   256    32 E4M3 activations, value i in ``[8i+7:8i]``
``s_act_axis_tuser``       in   8      E8M0 block scale
``s_act_axis_tlast``       in   1      last block of a group
``s_act_axis_tvalid``      in   1
``s_act_axis_tready``      out  1
``s_wgt_axis_tdata``       in   256    one third of a weight buffer row
``s_wgt_axis_tlast``       in   1      last beat of a weight image
``s_wgt_axis_tvalid``      in   1
``s_wgt_axis_tready``      out  1
``m_res_axis_tdata``       out  256    eight FP32 results
``m_res_axis_tlast``       out  1      last beat of a group
``m_res_axis_tvalid``      out  1
``m_res_axis_tready``      in   1
``scan_en``                in   1      scan shift enable
``test_mode``              in   1      bypasses reset synchronizers
``scan_in``                in   40     scan chain inputs
``scan_out``               out  40     scan chain outputs
=========================  ===  =====  ======================================================

The three streams are AXI4-Stream in the ``clk`` domain.
A beat is transferred on a rising edge of ``clk`` at which TVALID and TREADY are both high.
In ``func`` mode ``scan_en`` and ``test_mode`` must be 0.
The stream handshake outputs and ``reg_ack`` are undefined at power-up until the resets reach them
(:doc:`integration`, Resets).

Register port
-------------

The register port is a four-phase handshake in the ``reg_clk`` domain.
The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds them
until it sees ``reg_ack``.
The unit performs the access in the core domain and raises ``reg_ack`` with ``reg_rdata``.
The host lowers ``reg_req``, and the unit then lowers ``reg_ack``.
The host may raise ``reg_req`` again once ``reg_ack`` is low.
A write returns zero on ``reg_rdata``.

Outside a reset, ``reg_ack`` rises on the third ``reg_clk`` edge after the one that starts the access
(with ``clk`` at 1.0 GHz).
An access starts on the first edge that samples ``reg_req`` high, but not before the fourth edge after
the one on which the previous ``reg_ack`` rose, so ``reg_ack`` rises 3 to 5 edges after the edge that
first samples ``reg_req`` high.

Registers
~~~~~~~~~

Addresses not listed read as zero, and writes to them are ignored.
Bits not listed in a register's table read as zero.

=======  =============  ======  ============  ==================================================
addr     name           access  reset         content
=======  =============  ======  ============  ==================================================
0x00     ``ID``         RO      0xDAB4_7C01   identifier
0x01     ``CONFIG``     RW      0x00FF_001F   run shape and tile mask
0x02     ``COMMAND``    WO      0             ``START`` and ``BIST_START``, reads zero
0x03     ``STATUS``     RO      0             state of the unit
0x04     ``ERROR``      RW1C    0             sticky error flags
0x05     ``BIST_FAIL``  RO      0             failing macros of the last BIST
=======  =============  ======  ============  ==================================================

``CONFIG``

=========  ===================  ==========================================
bits       field                meaning
=========  ===================  ==========================================
``4:0``    ``K_BLOCKS_M1``      K_BLOCKS - 1 (K = 32 x K_BLOCKS)
``15:8``   ``ROW_GROUPS_M1``    ROW_GROUPS - 1 (M = 8 x ROW_GROUPS)
``23:16``  ``TILE_ENABLE``      bit t enables tile t
=========  ===================  ==========================================

A write to ``CONFIG`` empties the weight image and both activation banks and restarts both loaders,
so a partly received image or group is discarded.

``COMMAND``

====  ==============  ==========================================================
bit   field           meaning
====  ==============  ==========================================================
0     ``START``       arm a run with the current ``CONFIG``
1     ``BIST_START``  start BIST
====  ==============  ==========================================================

``STATUS``

====  ===============  ==============================================================
bit   field            meaning
====  ===============  ==============================================================
0     ``ARMED``        a run is armed and waits for its image or first bank
1     ``BUSY``         a run has started its first slot (clears on the ``clk`` edge
                       after the one that transfers the run's last result beat)
2     ``IMAGE_READY``  a complete weight image is loaded (clears on the second edge
                       after the one that transfers the last result beat of the run
                       that uses it, and on the edge after one that writes ``CONFIG``
                       or performs ``BIST_START``)
3     ``BANK0_FULL``   activation bank 0 holds a complete group
4     ``BANK1_FULL``   activation bank 1 holds a complete group
5     ``BIST_BUSY``    BIST is running
6     ``BIST_DONE``    BIST has finished since the last reset
7     ``BIST_PASS``    the last BIST found no fault
====  ===============  ==============================================================

``BIST_DONE`` and ``BIST_PASS`` clear when BIST starts.

``ERROR`` (write 1 to clear a bit)

====  ====================  ================================================================
bit   field                 set by
====  ====================  ================================================================
0     ``IMAGE_LENGTH``      a weight image whose TLAST is not on beat ``21 x K_BLOCKS``
1     ``GROUP_LENGTH``      an activation group whose TLAST is not on beat ``8 x K_BLOCKS``
2     ``COMMAND_REFUSED``   a ``START`` or ``BIST_START`` that was refused
3     ``CONFIG_REFUSED``    a ``CONFIG`` write that was refused
4     ``RESULT_OVERWRITE``  a tile output holding register written before it was sent
====  ====================  ================================================================

``BIST_FAIL``

=========  ======================================================================
bits       macro
=========  ======================================================================
``5:0``    weight buffers 0 to 5
``8:6``    activation bank 0: data bits 127:0, data bits 255:128, scale
``11:9``   activation bank 1: data bits 127:0, data bits 255:128, scale
=========  ======================================================================

Streams
-------

Weight image
~~~~~~~~~~~~

An image is the beats on ``s_wgt_axis`` up to and including the one with TLAST.
An image of ``21 x K_BLOCKS`` beats (the ``CONFIG`` value at its TLAST) sets ``IMAGE_READY``.
Any other length sets ``IMAGE_LENGTH`` and leaves the image empty.
Beats after the 672nd of an image are taken and dropped.
``s_wgt_axis_tready`` is low while ``IMAGE_READY`` or ``BIST_BUSY`` is set and on the edge after it
clears, on the two ``clk`` edges after one that takes a TLAST, on the second edge after one that
writes ``CONFIG`` or performs ``BIST_START``, and during a reset, and is high otherwise.

Activation groups
~~~~~~~~~~~~~~~~~

A group is the beats on ``s_act_axis`` up to and including the one with TLAST, and is written into
the next bank in turn.
A group of ``8 x K_BLOCKS`` beats makes its bank full.
Any other length sets ``GROUP_LENGTH`` and leaves the bank empty, and the next group goes to the same
bank.
Beats after the 256th of a group are taken and dropped.
``s_act_axis_tready`` is low while the next bank is full, except on the edge that ends the sequencer's
last read of it, while ``BIST_BUSY`` is set and on the edge after it clears, on the two ``clk`` edges
after one that takes a TLAST, on the second edge after one that writes ``CONFIG`` or performs
``BIST_START``, and during a reset, and is high otherwise.

Results
~~~~~~~

``m_res_axis`` carries four beats per row and 32 per group, with TLAST on the 32nd, in the order of
:doc:`spec`.
Backpressure on ``m_res_axis_tready`` stalls the broadcast through the capture buffers and the drain
credit and never drops or repeats a beat.

When a run is armed with its first bank already full and ``m_res_axis_tready`` is held high, the
first result beat is transferred 34 + 8 x (K_BLOCKS - 1) to 39 + 8 x (K_BLOCKS - 1) ``clk`` edges
after the edge that takes the last beat of the weight image, depending on the tile mask and on the
phase of the capture buffers' grants.
Every enabled tile writes its row-0 holding register 29 + 8 x (K_BLOCKS - 1) edges after that edge.
Each then waits up to two cycles (tiles 0 to 3) or four (tiles 4 to 7) for its registered
``res_ready`` before it sends row 0, and the beats of tiles 4 to 7 pass one more register.
The first beat waits for every enabled tile, so with tiles 0 to 3 alone the range is 34 to 36 edges
plus 8 x (K_BLOCKS - 1).
With no tile enabled the first beat comes 14 + 8 x (K_BLOCKS - 1) edges after the last weight beat.

Colliding requests
------------------

==================================================  ===========================================================
case                                                outcome
==================================================  ===========================================================
``START`` while idle                                the run is armed, ``ARMED`` is set
``START`` while armed, busy or in BIST              refused, ``COMMAND_REFUSED`` is set
``START`` with no image or bank yet                 the run waits armed until both are present
``BIST_START`` while idle                           BIST runs, image and banks are emptied, loaders restart
``BIST_START`` while armed, busy or in BIST         refused, ``COMMAND_REFUSED`` is set
``START`` and ``BIST_START`` in one write           the ``START`` rule applies, ``BIST_START`` is refused
``CONFIG`` write while armed, busy or in BIST       refused, ``CONFIG_REFUSED`` is set, ``CONFIG`` unchanged
``CONFIG`` write while idle                         taken, image and banks emptied, loaders restart
weight beat while ``IMAGE_READY`` or BIST           not taken (``s_wgt_axis_tready`` low)
weight beat after the image is consumed             starts the next image
activation beat while both banks are full           not taken (``s_act_axis_tready`` low)
``ERROR`` write and a new error in one cycle        the new error is set, the written bits are cleared
group cut by ``BIST_START`` or ``CONFIG``           the rest is a new group and sets ``GROUP_LENGTH``
image cut by ``BIST_START`` or ``CONFIG``           the rest is a new image and sets ``IMAGE_LENGTH``
register access during ``rst_n``                    held, performed once after the core reset ends
register access acknowledged before ``rst_n``       ``reg_ack`` stays high until ``reg_req`` falls, no repeat
register access during ``reg_rst_n``                ``reg_ack`` low, a held ``reg_req`` is a new access after it
stream beat on the edge on which a reset is seen    see the port masks in :doc:`spec`
==================================================  ===========================================================

A write to ``ERROR`` clears only the bits written as 1, and an error raised in the same cycle stays set.

The core reset reaches the register port front end through a two-stage synchronizer in ``reg_clk``,
from the reset register of ``tcu_regs``, which falls on the third ``clk`` edge after ``rst_n`` falls
at the latest.
An access that the core performed before that register fell can therefore still be acknowledged up
to the third ``reg_clk`` edge (at most 13 ns) after ``rst_n`` falls, and it is not performed again.
A read of ``ERROR`` in the cycle of a new error returns the value before that error.

Tile ports
----------

Every tile port is registered inside the tile next to its pin, and every pin is on the long edge that
faces the spine.

=================  ===  =====  ====================================================================
port               dir  width  function
=================  ===  =====  ====================================================================
``clk``            in   1      core clock, gated at the top
``rst_n``          in   1      synchronous reset from the top's pipeline
``act_valid``      in   1      an activation row is on the bus
``act_data``       in   256    32 E4M3 activations
``act_scale``      in   8      activation block scale
``act_row``        in   3      row m within the group
``act_first``      in   1      first K-block of the group
``act_last``       in   1      last K-block of the group
``wgt_valid``      in   1      a weight beat is on ``wgt_data``
``wgt_data``       in   96     weight beat
``res_valid``      out  1      a result beat is on ``res_data``
``res_data``       out  128    FP32 results of lanes 0 to 3
``res_ready``      in   1      the collector has room for every beat in flight
``res_overwrite``  out  1      an unsent holding register was written (one cycle)
``scan_en``        in   1      scan shift enable
``scan_in``        in   4      scan chain inputs
``scan_out``       out  4      scan chain outputs
=================  ===  =====  ====================================================================

A tile sends the beats of a group in row order, one per cycle at most, in cycles in which its input
register of ``res_ready`` is high.
