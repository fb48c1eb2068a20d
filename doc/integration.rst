Integration notes
=================

``nuc`` is delivered as one hard block with its GDS, LEF, Liberty views at
the slow, typical and fast corners, the routed netlist, SPEF and the SDC of
each mode. The block runs its core clock at 103 MHz or, as the faster speed
grade, at 120 MHz, and the SDC and functional Liberty views come at each
grade. These notes say what the chip must provide around it and what it can
rely on at the block's boundary.

The figures in these notes come from run rel17, the build of commit
7012d32, taken on the final database after the ECO stage. The block is laid
out once for both grades (:doc:`specification`, Speed grades), and a figure
that the grade changes is given at both.

The derivative ``nuc_compact``, with six 2048 x 64 offset banks on a smaller
L and at 103 MHz only, has notes of its own, :doc:`integration_compact`,
which give its figures and what differs from ``nuc``.

Release 1.6
-----------

Release 1.6 changes the RTL at the SRAMs and is a new layout inside the same
outline, built to the 120 MHz grade as before. Its function at the ports and
registers, pins, pin order, outline, modes and corners are release 1.5's. A
chip that has integrated release 1.5 replaces the block's views as follows:

==============================================  ===================================================
View                                            Release 1.6 against release 1.5
==============================================  ===================================================
``nuc_pins.csv``                                unchanged: every pin's name, place, layer and size
``nuc.lef``                                     outline, pins and obstructions unchanged; the pins'
                                                antenna figures follow the new routing
``nuc.gds``, ``nuc.def``                        a new layout inside the same outline
``nuc.v``, ``nuc_physical.v``                   a new netlist of the new RTL: 32,141 instances,
                                                macros included, in place of 34,941
``nuc_{slow,typ,fast}.spef``                    new
``nuc_func_*.lib``, ``nuc_120_func_*.lib``      new timing models
``nuc_shift_*.lib``                             new timing models, which serve both grades
``nuc_{func,bist,shift}.sdc``                   clocks and budgets as before; the port budgets'
                                                reference registers are the new layout's,
                                                ``u_mbist.state[0]`` on ``clk`` and
                                                ``u_ring_node.table_request_data[20]`` on
                                                ``ring_clk``, and in scan shift
                                                ``u_sequencer.table_count[1]`` for every port
``nuc_120_{func,bist,shift}.sdc``               the same at 120 MHz
==============================================  ===================================================

The block's mean ``clk`` arrival is 0.14 to 0.24 ns later than in release
1.5 (Clocks), so the chip's tree must be balanced again against it. Scan
patterns must be generated again from the new netlist, because the chains
follow the new placement. Chains 0 to 6 now hold 787 flops and chain 7 holds
786 (Test).

A core reset now changes an SRAM's pins only at an edge of that SRAM's clock.
The registers in front of the macros have no reset, and the SRAM clock gates
take ``rst_n`` through a second two-stage synchronizer, so these registers
load an idle access while ``clk`` runs in the reset (:doc:`specification`,
Resets).

At 120 MHz only the core clock's period and the setup side of the port
budgets change (Port budgets). The clock tree, the hold side of every budget,
the ring and the scan shift are those of the 103 MHz grade. For the chip this
means:

==============================================  ========================  ===================
Item                                            103 MHz                   120 MHz
==============================================  ========================  ===================
``clk`` period at the slow corner               9.708 ns                  8.333 ns
mean ``clk`` arrival, slow / typ / fast         3.569 / 2.293 / 1.557 ns  the same
pixel stream setup margin, slow                 1.940 ns                  1.115 ns
corrected stream setup margin, slow             3.361 ns                  2.676 ns
ring port margins, every hold margin            as in Port budgets        the same
supply current a rail at 1.25x full load        43.8 mA                   51.0 mA
full-load power                                 42.050 mW                 48.944 mW
==============================================  ========================  ===================

The clock latency is the same at both grades, since both time the one layout
with the same derates. Each setup margin at a stream or test port is 0.685 to
0.825 ns smaller at 120 MHz, as the period loses 1.375 ns and the budget gives
back its own share. The current at every supply pin, and so the chip grid's
own drop, grows by about 1.16 times.

The pin order is generated into :doc:`pins`, and the power figures into
:doc:`power` (103 MHz) and :doc:`power_120` (120 MHz), each from the build
that it names. All three are made again from the final database.

Outline and pins
----------------

The outline is an L of 3770.88 x 2513.70 um less a notch of
1885.44 x 1005.48 um at the lower right, so its inner corner lies at
(1885.44, 1005.48). The sensor readout block sits in the notch, and the
contrast and AGC stage lies beyond the left edge.

==============  ======================================  =========  =============================
Edge            Pins                                    Layer      Span along the edge (um)
==============  ======================================  =========  =============================
notch upright   ``s_axis_tdata[191:0]``, ``rst_n``      Metal3     y = 10.08 to 1001.28
notch top       ``clk``, ``s_axis`` handshake           Metal2     x = 1890.24 to 1930.56
left            ``m_axis`` stream and ``tready``        Metal3     y = 34.44 to 978.60
left            two taps of each rail                   TopMetal2  y = 502.56 to 1777.56
top             ring pins                               Metal2     x = 34.08 to 205.92
top             test pins                               Metal2     x = 234.72 to 406.56
top             three taps of each rail                 TopMetal2  x = 619.60 to 3144.60
==============  ======================================  =========  =============================

Signal pins are 0.2 um wide and 1 um deep, and every one of them touches the
outline. On the notch's upright edge (x = 1885.44 um) the Metal3 pins span
x = 1884.44 to 1885.44 um, and on its top edge (y = 1005.48 um) the Metal2
pins span y = 1005.48 to 1006.48 um. No metal of the block lies outside the
L. The LEF cuts each pin out of its layer's obstruction with the layer's
spacing on either side and needs no channel from the pin to the edge.

The pixel inputs stand about 5 um apart, closer than the global router's
routing cells (6.3 um on this kit). Where a cell boundary of the chip's global
router falls exactly on the notch's upright edge, the router finds no free
track from the pins' cells into the notch and reports overflow, although
detailed routing connects every pin (run record Hand-off views, Derivative
nuc_compact). The block should then be moved by a fraction of a routing cell.

Supply
------

Each rail has five TopMetal2 pins, where the chip grid feeds it. The left
pins are the ends of the block's TopMetal2 straps. The top pins are stubs on
TopMetal1 straps, joined to them by four TopVia2 cuts each.

====  ======  ===================  ===================  ===================  ===================
Rail  Edge    Centre (um)          Width x depth (um)   1.25x, 103 MHz (mA)  1.25x, 120 MHz (mA)
====  ======  ===================  ===================  ===================  ===================
VDD   left    (5.00, 502.56)       8 x 10               17.0                 19.8
VDD   left    (5.00, 1752.56)      8 x 10               13.5                 15.7
VDD   top     (644.60, 2511.20)    6 x 5                4.3                  5.0
VDD   top     (1894.60, 2511.20)   6 x 5                4.5                  5.2
VDD   top     (3144.60, 2511.20)   6 x 5                4.5                  5.2
VSS   left    (5.00, 527.56)       8 x 10               18.6                 21.6
VSS   left    (5.00, 1777.56)      8 x 10               14.6                 16.9
VSS   top     (619.60, 2511.20)    6 x 5                3.4                  3.9
VSS   top     (1869.60, 2511.20)   6 x 5                3.6                  4.2
VSS   top     (3119.60, 2511.20)   6 x 5                3.6                  4.2
====  ======  ===================  ===================  ===================  ===================

The currents are those of the static-drop analysis at 1.25 times full-load
power at each grade (52.563 mW and 43.8 mA a rail at 103 MHz, 61.179 mW and
51.0 mA a rail at 120 MHz), summed where the grid leaves each pin. We
measured them with openroad's grid analysis (``make tap-current``) on the
routed layout with the build's own cell powers and the same pins as the
project's drop check. At both grades the left pins carry 70% (VDD) and 76%
(VSS) of the current. They are the ends of whole TopMetal2 straps, where each
top pin reaches the grid through four via cuts.

The chip grid must provide:

- a TopMetal2 connection onto each of the ten pins that covers the pin's
  width, and nothing else on TopMetal1 or TopMetal2 that touches the block;
- each pin's current above at the grade that the chip runs, with the five
  pins of a rail at one potential, because the block's analysis holds all
  five at the supply;
- at most 0.4% of the supply (4.8 mV) from the chip's supply to any pin of a
  rail at those currents, differences between the pins included.

The static drops of the levels add, and the specification's limit is 2% a
rail at 1.25 times full-load power. We take 1.6% of it for the block, the
limit that its sign-off configuration holds it to, and leave 0.4% for the
chip's grid up to the pins.

==================================  =====  ================  ================  ================  ================
Level                               Share  VDD, 103 MHz      VSS, 103 MHz      VDD, 120 MHz      VSS, 120 MHz
==================================  =====  ================  ================  ================  ================
block, from its pins to the cells   1.6%   0.610% (7.31 mV)  0.666% (7.99 mV)  0.710% (8.52 mV)  0.775% (9.30 mV)
chip grid, up to the block's pins   0.4%   the chip's own    the chip's own    the chip's own    the chip's own
==================================  =====  ================  ================  ================  ================

The block's figures come from the project's drop check (``make ir-drop``) at
1.25 times the full-load window's power at each grade, cell by cell.

Decoupling
~~~~~~~~~~

The free rows hold 101,595 decoupling cells (97,572 ``sg13g2_decap_8`` and
4,023 ``sg13g2_decap_4``), 3.53 nF between the rails, placed before detailed
routing. At full load the standard cells of release 1.0 draw 29.106 mW, which
is 235.5 pC in one cycle of 9.708 ns at 1.2 V. We size the decoupling so that
this charge, taken from the block's own capacitance while the chip's grid has
not yet answered, moves the rail by no more than 5% (60 mV). That asks for
3.93 nF, of which the placed cells already hold about 0.39 nF between their
rails, so the decap cells add 3.54 nF. A cell holds 35.45 fF (decap_8) or
17.91 fF (decap_4), from an AC simulation of the kit's transistor netlist at
the typical corner and 1.2 V. The SRAMs' charge is left out, since their
internal capacitance is not given. Release 1.6's standard cells draw
25.233 mW at full load at 103 MHz, 204.1 pC a cycle, and 29.355 mW at
120 MHz, 203.8 pC in a cycle of 8.333 ns. The same capacitance holds the rail
to about 51.9 mV (4.3%) at either grade, since the charge that a cycle draws
hardly depends on the clock.

The cells go where the static drop is largest with only the clock network
switching, which is the charge drawn at the clock edge. On release 1.1's
database 98.8% of the clock tree buffers, all 32 SRAM clock buffers, 48 of
the 53 clock gates and every cell of the lane had decap cells within about
25 um. Release 1.6's placement of them was not measured. On release 1.4's
layout, which held 60 more of them, they took 1.27 mm2, 46% of the free row
area, and added 0.079 mW of leakage at the typical corner (0.020 mW slow,
0.293 mW fast), 0.19% of that layout's full-load power at 103 MHz and 0.16%
at 120 MHz.

Clocks
------

=============  ==================  ================================================
Clock          Frequency           Notes
=============  ==================  ================================================
``clk``        103 MHz or 120 MHz  core clock, by grade; 25 MHz during scan shift
``ring_clk``   25 MHz              register ring; asynchronous to ``clk``
=============  ==================  ================================================

``clk`` enters on Metal2 at the notch's top edge, 4.8 um right of the inner
corner, where the root of the block's tree and the frame sequencer sit.
``ring_clk`` enters at the left end of the top edge, above the ring node. The
tree is built of buffers alone. The register tree starts behind a chain of ten
``sg13g2_buf_2`` at the ``clk`` pin, and each SRAM is clocked through a copy
of the clock gate above its registers, on a trunk of its own off the pin, so
it takes the edge ahead of the registers around it, which gives its inputs
hold margin and its read data setup margin. The root chain sets that lead,
which the specification bounds for each macro (SRAM clock lead). The SRAM
clock pins are therefore left out of the insertion delays below.

The gated trees of the lanes and the update path carry four
``sg13g2_buf_8`` repeaters (``clkbuf_slew_0_*`` and ``clkbuf_slew_1_*``).
Each stands near the middle of a wire that would otherwise bring more than
0.36 ns of slew to its end pin at the slow corner. Every pin of the clock
network is within the clock-path limit of 0.38 ns (:doc:`specification`,
Clock slew) in each mode and at each corner. The worst is 0.359 ns at the
slow corner, at ``clkbuf_slew_1_014777/A`` (``make clock-slew``).

The insertion delay from each clock pin to the registers was measured in
openroad (``make integration-figures``) on the routed layout with the flow's
parasitics, in functional mode, with the constraints' 5% early and late
derates, at each grade. The two grades gave the same figures, since they time
one layout with the same derates. The minimum is the earliest early arrival,
the maximum the latest late arrival, and the mean is taken midway between
early and late over all registers, as the port budgets count it.

======  ======================  ======================  =================
Corner  ``clk`` min / max (ns)  ``ring_clk`` min / max  Mean, ``clk`` /
                                (ns)                    ``ring_clk`` (ns)
======  ======================  ======================  =================
slow    3.192 / 3.998           1.119 / 1.419           3.569 / 1.287
typ     2.059 / 2.566           0.707 / 0.898           2.293 / 0.814
fast    1.400 / 1.750           0.464 / 0.590           1.557 / 0.534
======  ======================  ======================  =================

The figures cover the 5,961 flop clock pins on ``clk`` and the 365 register
clock pins on ``ring_clk`` (360 flops, the lockup latch and four spare
flops). The 19 SRAM clock pins are left out, as in the port budgets. They are
clocked at 1.56 to 2.19 ns at the slow corner, 1.03 to 1.46 ns at the typical
and 0.72 to 1.04 ns at the fast. In scan shift the ring registers take
``clk`` and arrive with the core's.

The chip's tree must balance the neighbours' clocks against the block's mean
arrival, not against the ``clk`` pin. The readout block launches the pixel
stream and the AGC stage captures the corrected stream, so each of them
should see its clock edge when the block's registers see theirs. By the
flow's extraction that is 3.57 ns at the slow corner, 2.29 ns at the typical
and 1.56 ns at the fast after the edge at the ``clk`` pin, at either grade. An
early launch at the notch or a late capture on the left edge eats hold
margin, and a late launch or an early capture eats the stream budgets.

``ring_clk`` must run for the engine to start, because after ``rst_n`` the
input stays closed until the first configuration transfer from the ring
domain has landed. In test mode the ring domain runs from ``clk`` through the
block's own clock mux, so a scan tester drives ``clk`` alone.

Port budgets
------------

The port budgets are set in the constraints by interface and grade. Every
delay counts from the mean arrival of its clock at the block's registers. An
input delay is the latest time after that edge at which the chip may bring
the data to the pin. An output delay is the time that the chip may spend
from the pin to its own capturing register, setup included, counted back
from the next such edge. Every input is driven by a ``sg13g2_buf_4`` and
every output carries 10 fF. Only the maximum delays change with the grade.
The resets have no budget of their own. Each is bounded to one core period
from its pin to the synchronizers (9.708 ns at 103 MHz, 8.333 ns at
120 MHz), without clock latency, and has no hold check.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Delay
     - Max, 103 MHz (ns)
     - Max, 120 MHz (ns)
     - Min (ns)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - notch
     - ``clk``
     - input
     - 3.9
     - 3.35
     - 0.0
   * - ``s_axis_tready``
     - notch top
     - ``clk``
     - output
     - 3.9
     - 3.35
     - 0.0
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``
     - left
     - ``clk``
     - output
     - 4.9
     - 4.21
     - 0.0
   * - ``m_axis_tready``
     - left
     - ``clk``
     - input
     - 4.9
     - 4.21
     - 0.0
   * - ``ring_in_data``, ``ring_in_valid``
     - top
     - ``ring_clk``
     - input
     - 18.0
     - 18.0
     - 0.0
   * - ``ring_out_data``, ``ring_out_valid``
     - top
     - ``ring_clk``
     - output
     - 18.0
     - 18.0
     - 0.0
   * - ``test_mode``, ``test_scan_en``, ``test_scan_in``, ``test_bist_en``
     - top
     - ``clk``
     - input
     - 40% of the period (3.883)
     - 40% of the period (3.333)
     - 0.0
   * - ``test_scan_out``, ``test_bist_done``, ``test_bist_fail``
     - top
     - ``clk``
     - output
     - 50% of the period (4.854)
     - 50% of the period (4.167)
     - 0.0
   * - ``rst_n``, ``ring_rst_n``
     - notch upright, top
     - none
     - to the synchronizers
     - 9.708
     - 8.333
     - no hold check

In scan shift the ring ports count from ``clk``, and the stream ports take
40% in and 50% out of its 40 ns period, like the test ports, at either grade.

At the notch the chip must meet these:

- the pixel stream arrives at the pins at most 3.9 ns (3.35 ns at 120 MHz)
  after the block's mean ``clk`` arrival, at the slow corner;
- it changes no earlier than that mean arrival, at the fast corner, where
  the block keeps only 0.131 ns of hold margin;
- ``s_axis_tready`` reaches the readout block's register within 3.9 ns
  (3.35 ns at 120 MHz), including its setup and any clock difference, into
  at most 10 fF;
- every input has a slew no slower than a ``sg13g2_buf_4`` gives at the
  pin.

On the left edge the chip must meet these:

- the corrected stream reaches the AGC stage's register within 4.9 ns
  (4.21 ns at 120 MHz), including its setup and any clock difference, into
  at most 10 fF;
- the AGC stage's hold is met with data that may change at the block's mean
  ``clk`` arrival, so its clock must not arrive later than that;
- ``m_axis_tready`` arrives within 4.9 ns (4.21 ns at 120 MHz) and changes no
  earlier than the mean arrival, where the block keeps 0.160 ns of hold
  margin.

The block's own margins on these paths, measured in the same openroad
sessions as the insertion delay, are below. Hold is the same at both grades.

===============================  ==================  ==================  ===============
Paths                            Setup, slow,        Setup, slow,        Hold, fast (ns)
                                 103 MHz (ns)        120 MHz (ns)
===============================  ==================  ==================  ===============
pixel stream in                  1.940               1.115               0.131
``s_axis_tready`` out            3.615               2.790               0.583
corrected stream out             3.361               2.676               0.204
``m_axis_tready`` in             1.988               1.303               0.160
ring in                          16.944              16.944              0.216
ring out                         20.126              20.126              0.208
scan in                          1.206               0.381               0.177
test out                         2.660               1.973               0.227
===============================  ==================  ==================  ===============

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is
released inside the block through its own synchronizer, so the chip need not
time the release. Each must stay low for at least 160 ns, four ``ring_clk``
cycles, with both clocks running. The two may overlap in any way, and both
must be held high during scan shift.

Either reset may be pulsed alone (:doc:`specification`, Resets):

- ``rst_n`` alone clears the core's pipeline and output at once, so nothing
  in flight is delivered. It keeps the offset table and the ring registers,
  and the input stays closed until the configuration has been transferred
  again from the ring domain. Table requests get BUSY meanwhile.
- ``ring_rst_n`` alone returns the ring registers to their reset values and
  leaves frames running on the active configuration. The reset values are
  transferred after the release and take effect at the next frame header.

Register ring
-------------

The block is one node of the chip's 8-bit daisy-chained ring, with node id
``NODE_ID`` (0x21 unless the chip sets the parameter). It adds one
``ring_clk`` cycle of delay to the ring. The register map and packet format
are in :doc:`interface`.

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

==================  =====================================================
Port                Use
==================  =====================================================
``test_mode``       1 for scan; static
``test_scan_en``    scan shift enable; also the test enable of every clock
                    gate
``test_scan_in``    eight chain inputs
``test_scan_out``   eight chain outputs
``test_bist_en``    1 runs the memory BIST; static, held until
                    ``test_bist_done``
``test_bist_done``  BIST finished
``test_bist_fail``  a macro failed its BIST
==================  =====================================================

Scan shift runs on ``clk`` at up to 25 MHz with ``test_mode`` high and both
resets held high. In test mode the ring domain takes ``clk`` through its
clock mux and every reset synchronizer passes its pin straight through, so
the chains never reset themselves. Every flop of the block but the 30 spare
flops is a scan flop on one of eight chains. We counted the chains by
tracing the routed netlist from each ``test_scan_in[i]`` to
``test_scan_out[i]``, through buffers and the lockup latch
(``make integration-figures``), and the counts agree with the stitch's log.

=====  ======  ================================================
Chain  Flops   Notes
=====  ======  ================================================
0      787
1      787
2      787
3      787
4      787
5      787
6      787
7      786     360 ring-domain flops, lockup latch, 426 core flops
=====  ======  ================================================

The 6,295 flops are balanced within one flop. Chain 7 starts with the ring
node's registers, whose clock in shift comes through the ring clock mux. The
lockup latch ``scan_lockup_7`` (``sg13g2_dllrq_1``) follows them. It is
transparent while the last ring flop's clock is low, so it holds that flop's
bit for half a cycle and a later clock at the core's flops cannot take the
next bit. Every chain ends on a plain core flop, never on a synchronizer or a
ring register.

For the memory test, ``test_bist_en`` is raised while the engine is idle and
the ring is quiet. The BIST then runs March C- through the macros' BIST ports
in seven groups (banks 0 and 1 to banks 10 and 11, then the three line buffers
with the motion macro). ``test_bist_done`` rises at the 143,472nd rising edge
of ``clk`` after the first edge at which ``test_bist_en`` is high, the engine
is idle and ``s_axis_tready`` is low (1.39 ms at 103 MHz, 1.20 ms at 120 MHz).
``test_bist_fail`` is the OR of the macros' fail bits. Both stay until
``test_bist_en`` falls. The fail bit of each macro can be read on the ring in
``BIST_FAIL_L`` and ``BIST_FAIL_H`` until the next BIST. A passing BIST leaves
the offset table at zero, so the table must be loaded again afterwards.

Spare cells
-----------

The block holds 420 spare cells in fifteen clusters, so that a later function
change can be made in the metal layers alone. Their mix and places are in the
specification's floorplan section. Every spare's name starts with ``spare_``.
Their inputs are tied by the cluster's own tie cells and their outputs are
open, so they have no load. The gates and tie cells are dont_touch and stand
in the routed and the logical netlist alike, and the chip's flow must keep
them. The two scan flops of a cluster are clocked from the branch of the
registers nearest to them and are on no scan chain.

In release 1.6 every spare is unused, since its RTL change was laid out
anew. The chip's flow must keep them unconnected.

Layers and keep-outs
--------------------

===========  ==================================================================
Layer        Use in the block
===========  ==================================================================
Metal1       cell wiring and the rows' supply rails
Metal2       signals, and the signal pins on the top edge and the notch's top
             edge
Metal3       signals, and the signal pins on the left edge and the notch's
             upright edge
Metal4       signals
Metal5       signals, and supply straps (1.6 um pairs every 75.6 um, and every
             24 um over the SRAMs)
TopMetal1    supply straps only, 6 um wide, vertical, one a rail every 50 um
TopMetal2    supply straps only, 8 um wide, horizontal, one a rail every 50 um,
             and the supply pins
===========  ==================================================================

The block owns TopMetal1 and TopMetal2 over its whole outline. Its straps
run out to the left, top and right edges and to the bottom edge of the short
leg, so the chip routes nothing over the block on these layers and meets the
block's grid only at the ten supply pins. The topmost TopMetal2 strap (VDD)
lies 7.14 um inside the top edge, so a chip TopMetal2 line wider than 5 um
that runs along the top edge keeps the 5 um that the kit's rule TM2.bR asks
for anywhere outside the outline.

The notch holds no cell, wire or supply shape of the block on any layer. The
block's TopMetal2 straps in the short leg stop 12.8 um (VSS) and 37.8 um
(VDD) short of the notch's upright edge, and its TopMetal1 straps over the
top bar start 6.9 um (VSS) and 10.7 um (VDD) above the notch's top edge.
Inside the outline the SRAMs block Metal1 to Metal4, and the placement keeps
halos around the macros, three lanes between the offset-bank columns and a
fence for the ring and test logic under their pins. These matter only inside
the block.

The block holds decap and filler cells in every free site of its rows but no
metal fill. The chip's fill step must bring Metal1 to TopMetal2 over the block to
the kit's density rules, which the block's own runs do not check. The kit's
main and extra DRC rules pass on the block without fill.

Power
-----

:doc:`power` (103 MHz) and :doc:`power_120` (120 MHz) give power at the
typical corner from testbench activity on the routed netlist with extracted
parasitics, for full load, idle, partial load, the table fill and the memory
BIST, with the same bench windows clocked at each grade's period. Standard
cells and macros are apart, each split into internal, switching and leakage
power, with the bench run and window of each figure, the ratios against the
targets and the static-drop figures.

The chip should plan its supply with the full-load window, which is the
block's highest steady draw. Full load is 42.050 mW at 103 MHz and 48.944 mW
at 120 MHz, 35.0 mA and 40.8 mA a rail at 1.2 V, and the static-drop figures
above are taken at 1.25 times that. Of it, the standard cells draw 25.233 mW
and 29.355 mW and the SRAMs 16.817 mW and 19.588 mW.
