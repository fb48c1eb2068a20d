Interface
=========

This is what is seen at the ports and registers of ``nuc``, in enough detail
to verify the block from its pins. The arithmetic and the frame schedule are in
:doc:`specification`. The derivative ``nuc_compact`` has the same ports and
register map, and differs only where its six offset banks show and in the
``PART`` register (`The two parts`_).

Ports
-----

=====================  ===  =====  ==========  ============================================
Port                   Dir  Width  Clock       Function
=====================  ===  =====  ==========  ============================================
``clk``                in   1                  core clock, 103 MHz (25 MHz in scan shift)
``rst_n``              in   1      async       core reset, active low
``s_axis_tdata``       in   192    ``clk``     four pixels {coupling, gain, raw}, or header
``s_axis_tvalid``      in   1      ``clk``     beat valid
``s_axis_tuser``       in   1      ``clk``     header beat
``s_axis_tlast``       in   1      ``clk``     last beat of a line
``s_axis_tready``      out  1      ``clk``     beat accepted when high with ``tvalid``
``m_axis_tdata``       out  64     ``clk``     four corrected pixels
``m_axis_tvalid``      out  1      ``clk``     beat valid
``m_axis_tuser``       out  1      ``clk``     first beat of a frame
``m_axis_tlast``       out  1      ``clk``     last beat of a line
``m_axis_tready``      in   1      ``clk``     sink ready
``ring_clk``           in   1                  ring clock, 25 MHz, asynchronous to ``clk``
``ring_rst_n``         in   1      async       ring reset, active low
``ring_in_data``       in   8      ring_clk    byte from the previous node
``ring_in_valid``      in   1      ring_clk    byte valid
``ring_out_data``      out  8      ring_clk    byte to the next node
``ring_out_valid``     out  1      ring_clk    byte valid
``test_mode``          in   1      static      scan test mode
``test_scan_en``       in   1      ``clk``     scan shift enable
``test_scan_in``       in   8      ``clk``     scan chain inputs
``test_scan_out``      out  8      ``clk``     scan chain outputs
``test_bist_en``       in   1      static      run the memory BIST
``test_bist_done``     out  1      ``clk``     BIST finished
``test_bist_fail``     out  1      ``clk``     a macro failed its BIST
=====================  ===  =====  ==========  ============================================

The pixel streams follow AXI4-Stream: a transfer happens at a rising edge of
``clk`` where ``tvalid`` and ``tready`` are both high. ``m_axis_tvalid`` and the
output payload stay stable until taken. ``s_axis_tready`` may rise and fall at
any cycle, and is high at most every other cycle.

``test_mode`` and ``test_bist_en`` change only while the engine is idle and
the ring is quiet, and ``test_bist_en`` stays high until ``test_bist_done``.
The chain outputs are tied low in the RTL and connected by scan stitching.

Ring packets
------------

The ring carries packets of four bytes, one byte a ``ring_clk`` cycle with
``ring_in_valid`` high. The byte count restarts at 0 whenever ``ring_in_valid``
is low, so a packet is four consecutive valid bytes and packets may follow
each other with no gap.

====  ===========  ================================================================
Byte  Name         Content
====  ===========  ================================================================
0     command      bit 7: 1 write, 0 read; bits 6:0 node id
1     address      register address
2     data         write data; for a read, the addressed node puts the register here
3     status       0x00 from the originator; the addressed node puts its code here
====  ===========  ================================================================

The node forwards every byte and its valid one ``ring_clk`` cycle later.
Packets with another node id pass unchanged. For its own id (parameter
``NODE_ID``, default 0x21), the node replaces byte 2 of a read and byte 3 of
every packet. A read takes its data at the edge that samples byte 2. A write
acts, and its code is decided, at the edge that samples byte 3, so a packet
cut short changes nothing.

======  ============  ===============================================================
Code    Name          Meaning
======  ============  ===============================================================
0x00    NONE          no node served the packet (left by the originator)
0x01    OK            done
0x02    BUSY          the core is in reset or the memory BIST is running; commits are
                      staged and transferred later, and a table request is not applied
                      and changes no register (``TABLE_ADDR_H`` and the staged
                      ``TABLE_DATA_H`` keep their values)
0x03    NOT_READY     ``TABLE_DATA`` read before its prefetch landed; data is 0x00
0x04    REFUSED       a table request met one still pending; nothing was changed
0x05    BAD_ADDRESS   unmapped register, or a table address beyond line 191; nothing
                      was changed and read data is 0x00
======  ============  ===============================================================

Registers
---------

Registers are eight bits wide. A write to the last byte of a configuration
register commits the whole staged set (see :doc:`specification`, Configuration).
Writes to read-only registers return BAD_ADDRESS.

=======  ======================  ====  ======  ===================================================
Address  Name                    Type  Reset   Content
=======  ======================  ====  ======  ===================================================
0x00     ``ID``                  RO    0x4E    block identifier
0x01     ``VERSION``             RO    0x02    register map version (0x01 in release 1.1);
                                               ``PART`` qualifies it
0x02     ``CONTROL``             RW    0x00    bit 0 ``UPDATE_EN``, bit 1 ``MOTION_BYPASS``;
                                               bits 7:2 read 0; commits
0x03     ``UPDATE_RATE``         RW    0x08    bits 5:0, rate = value / 256; bits 7:6 read 0;
                                               commits (0x10 in release 1.1)
0x04     ``T_REF_L``             RW    0x00    ``T_REF[7:0]``
0x05     ``T_REF_H``             RW    0x00    ``T_REF[15:8]``; commits
0x06     ``EDGE_THRESHOLD_L``    RW    0x00    ``EDGE_THRESHOLD[7:0]``
0x07     ``EDGE_THRESHOLD_H``    RW    0x01    ``EDGE_THRESHOLD[15:8]``; commits
0x08     ``MOTION_THRESHOLD_L``  RW    0x40    ``MOTION_THRESHOLD[7:0]``
0x09     ``MOTION_THRESHOLD_H``  RW    0x00    ``MOTION_THRESHOLD[15:8]``; commits
0x0A     ``TABLE_ADDR_L``        RW    0x00    table address, column
0x0B     ``TABLE_ADDR_H``        RW    0x00    table address, line; starts a prefetch read
0x0C     ``TABLE_DATA_L``        RW    0x00    read: prefetched offset [7:0]; write: staged
0x0D     ``TABLE_DATA_H``        RW    0x00    read: prefetched offset [15:8]; write: writes
                                               {H, L} to the table at ``TABLE_ADDR``
0x0E     ``TABLE_CMD``           RW    0x00    write bit 0: fill the table with the staged
                                               ``TABLE_DATA``, and a write with bit 0 clear
                                               does nothing and is answered OK; read: bit 0
                                               pending, bit 1 ready
0x0F     ``STATUS``              RO    --      see below
0x10     ``BIST_FAIL_L``         RO    0x00    fail bits of banks 0 to 7 (``nuc_compact``:
                                               banks 0 to 5, bits 7:6 read 0)
0x11     ``BIST_FAIL_H``         RO    0x00    bits 3:0 banks 8 to 11 (``nuc_compact``: read
                                               0), bits 7:4 ``lb_even``, ``lb_odd``,
                                               ``lb_offset``, motion macro
0x12     ``BIST_STATUS``         RO    0x00    bit 0 done, bit 1 fail
0x13     ``FRAME_COUNT``         RO    0x00    frames completed since ``rst_n``, modulo 256
0x14     ``PART``                RO    0x01    ``nuc_compact`` only; unmapped in ``nuc``
=======  ======================  ====  ======  ===================================================

The reset values are those of releases 1.2 and 1.3. After a reset that
includes ``ring_rst_n``, ``UPDATE_RATE`` reads 0x08 and the core updates at
8/256 until another rate is written and transferred, since the core's own reset
configuration and the ring node's staged register both hold 0x08. ``rst_n``
alone keeps the ring registers, so a rate written earlier reads back, and the
transfer after the release gives it to the core.

The two parts
~~~~~~~~~~~~~

A read of 0x14 tells the parts apart, in every state of the block, since
``PART`` is a constant of the ring node. ``VERSION`` numbers the register
map of ``nuc``, and the map of a part is the pair of ``VERSION`` and
``PART``. Every other register reads the same in both after reset, and the table address is {line, column} in both, whatever
bank holds the line.

================================  ===============================  ===============================
Access                            ``nuc``                          ``nuc_compact``
================================  ===============================  ===============================
read 0x14                         BAD_ADDRESS, data 0x00           OK, data 0x01
write 0x14                        BAD_ADDRESS, nothing changed     BAD_ADDRESS, nothing changed
``BIST_FAIL_L`` bit *b*           bank *b* (0 to 7)                bank *b* (0 to 5); bits 7:6 read 0
``BIST_FAIL_H`` bits 3:0          banks 8 to 11                    read 0
``BIST_FAIL_H`` bits 7:4          ``lb_even``, ``lb_odd``,         the same
                                  ``lb_offset``, motion macro
``test_bist_done`` rises after    143,472 ``clk`` edges            143,424 ``clk`` edges
================================  ===============================  ===============================

Both counts start at the first edge at which ``test_bist_en`` is high, the
engine is idle and ``s_axis_tready`` is low (:doc:`specification`, Memory
BIST).

A failing macro sets its own bit only. In ``nuc_compact`` a fault in bank *b*
sets bit *b* of ``BIST_FAIL_L``, and bank 5 is the last bank.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changes two reset values and nothing else. Ports, pins, the other
registers, the arithmetic, the latency and the frame time are those of release
1.1.

===============  ============  ============  ====================================
Register         Release 1.1   Release 1.2   Effect
===============  ============  ============  ====================================
``VERSION``      0x01          0x02          firmware can tell the releases apart
``UPDATE_RATE``  0x10          0x08          firmware that sets ``UPDATE_EN``
                                             without writing the rate learns at
                                             8/256 a frame
===============  ============  ============  ====================================

Release 1.3 changes nothing at the ports or in the register map, and reads
``VERSION`` as 0x02 like release 1.2, whose function it keeps. Release 1.2
held the two changed rate bits of the ring node's register and of the core's
configuration inverted in their flops, so scan read them inverted. Release 1.3
holds them true, so test patterns for release 1.2 do not serve release 1.3.

``STATUS``: bit 0 core in reset, bit 1 table operation pending, bit 2 prefetch
ready, bit 3 configuration transfer pending, bit 4 frame in progress, bit 5
``ERR_HEADER``, bit 6 ``ERR_LINE``, bit 7 ``ERR_STRAY``.

Bit 3 is set by a commit, by a ring reset and while the core is in reset. It
stays set until that set's transfer has landed in the core and the transfer
handshake is idle again.

The core's status (bits 4 to 7, the BIST result and the frame count) is copied
to the ring domain by a free-running handshake, so it lags the core. A read
shows a change of these fields only if the node takes its data at the fourth
``ring_clk`` edge after the change or a later one, and always from the twelfth
edge on (:doc:`specification`, Configuration). While the core is in reset
these fields read 0 (``STATUS`` bits 4 to 7, ``BIST_FAIL_L``, ``BIST_FAIL_H``,
``BIST_STATUS`` and ``FRAME_COUNT``).

Bit 4 rises when a header is accepted. A frame is completed when its flush
ends, and there ``FRAME_COUNT`` counts it and bit 4 falls, which a read shows
with this lag. ``BIST_STATUS`` bits 0 and 1 follow ``test_bist_done`` and
``test_bist_fail`` with the same lag, so they read 0 once ``test_bist_en`` has
fallen. The fail bits in ``BIST_FAIL_L`` and ``BIST_FAIL_H`` stay.

Table access
~~~~~~~~~~~~

The table address is {line, column}: ``TABLE_ADDR_H`` is the line (0 to 191)
and ``TABLE_ADDR_L`` the column. A write to ``TABLE_ADDR_H`` requests a read
of that offset (the prefetch) and clears the ready bit. When the read lands,
the ready bit is set and ``TABLE_DATA_L`` and ``TABLE_DATA_H`` read the offset.
A write to ``TABLE_DATA_H`` requests a write of the staged {H, L} to the
current address, and when it lands the prefetched value becomes the written
one and the ready bit is set. A fill writes the staged value to every offset
and leaves the ready bit clear. Only one table request can be pending.

Races
-----

Where two requests meet on one register or resource, the outcome is:

=======================================  ==========================================================
Case                                     Outcome
=======================================  ==========================================================
table request while one is pending       REFUSED, nothing changed, the first completes
``TABLE_DATA`` read before prefetch      NOT_READY, data 0x00; retry
table request during a frame             waits for the end of the frame and its flush
header while a table operation runs      not accepted until the operation is done
table request while the core is in       BUSY, not applied
reset
table request while ``test_bist_en``     BUSY, not applied. The node sees the BIST with the
is high                                  status lag (Registers), so a request whose status byte
                                         is taken before the twelfth ``ring_clk`` edge after
                                         ``test_bist_en`` rises or falls may be answered either
                                         way. A request answered OK is carried out after the
                                         BIST.
commit during a transfer                 staged; a second transfer follows, and the core
                                         gets the last values written
two commits before the next header       the core uses the last whole set transferred
                                         before the header
commit during core reset                 staged, BUSY; transferred after the release. A low
                                         byte is staged and answered OK.
``rst_n`` during a table operation       ring side abandons it (pending clears); a write
                                         may or may not have reached the table
``ring_rst_n`` during a table operation  the core finishes it, after the frame if the request
                                         waits for one; the answer is dropped
``rst_n`` mid-frame                      output stops at once; the next frame restarts
                                         at a header after the first transfer lands
``ring_rst_n`` mid-frame                 frame continues; reset values apply from the
                                         header after their transfer
=======================================  ==========================================================

Register reads never wait. A read of a configuration register returns the
staged value, and a low byte reads back as written even before its high byte
commits the pair.

Where several codes apply, BAD_ADDRESS wins over BUSY, and BUSY over
REFUSED. Every accepted table request clears the ready bit. The pending bit
stays set until the answer has crossed back, so a request sent a few
``ring_clk`` cycles after the answer landed can still be REFUSED.

After ``ring_rst_n`` rises the node ignores the ring until its third
``ring_clk`` edge, and a packet whose bytes straddle that moment is lost. The
first packet after the release must start after a cycle with ``ring_in_valid``
low. After ``rst_n`` rises the node answers BUSY for two to three more
``ring_clk`` cycles.
