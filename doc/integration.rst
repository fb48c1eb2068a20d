Integration notes
=================

``nuc`` is delivered as one hard block with its GDS, LEF, Liberty views at
the slow, typical and fast corners, the routed netlist, SPEF and the SDC of
each mode. This note lists what the chip must provide around it.

Clocks
------

=============  ==========  ================================================
Clock          Frequency   Notes
=============  ==========  ================================================
``clk``        103 MHz     core clock; 25 MHz during scan shift
``ring_clk``   25 MHz      register ring; asynchronous to ``clk``
=============  ==========  ================================================

``ring_clk`` must run for the engine to start: after ``rst_n`` the input stays
closed until the first configuration transfer from the ring domain has landed.
In test mode the ring domain runs from ``clk`` through the block's own clock
mux, so a scan tester drives ``clk`` alone.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, each released
inside the block through its own synchronizer. Each must stay low for at least
160 ns with both clocks running. Either may be pulsed alone: a ring reset
leaves frames running, and a core reset keeps the offset table and the ring
registers. During scan shift both must be held high.

Register ring
-------------

The block is one node of the chip's 8-bit daisy-chained ring, with node id
``NODE_ID`` (0x21 unless the chip sets the parameter). It adds one
``ring_clk`` cycle of delay to the ring. The register map and packet format are
in :doc:`interface`.

Start-up
--------

1. Release ``ring_rst_n`` and ``rst_n`` with both clocks running.
2. Fill the offset table (``TABLE_DATA``, then ``TABLE_CMD`` bit 0), or write
   a calibrated table offset by offset. A fill takes 12,288 cycles of ``clk``.
3. Write ``T_REF``, the thresholds and ``UPDATE_RATE``, then ``CONTROL``.
4. Start the sensor stream. Each frame uses the configuration that had reached
   the core when its header was accepted.

Test
----

=================  =====================================================
Input              Use
=================  =====================================================
``test_mode``      1 for scan; static
``test_scan_en``   scan shift enable; also the test enable of every clock
                   gate
``test_scan_in``   eight chain inputs, shifted at up to 25 MHz
``test_bist_en``   1 runs the memory BIST; hold until ``test_bist_done``
=================  =====================================================

The memory BIST takes 143,472 cycles of ``clk`` (1.4 ms at 103 MHz) and
leaves the offset table at zero, so the table must be loaded again
afterwards.

Physical hook-up
----------------

The outline is an L that wraps the sensor readout block, which sits in the
lower-right notch. The pixel input pins lie on the notch's two inner edges,
the corrected stream on the left edge, and the ring and test pins on the top
edge. ``clk`` and ``rst_n`` enter at the notch's inner corner. Each supply
(``VDD`` and ``VSS``) has five TopMetal2 pins, three on the top edge and two
on the left, to be joined to the chip grid. Signals use Metal1 to Metal5 only,
and the chip may route TopMetal1 and TopMetal2 over the block away from the
block's own straps.
