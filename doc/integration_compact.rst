Integration notes for nuc_compact
=================================

``nuc_compact`` is the lower-cost part of the non-uniformity correction
engine. It holds its offset table in six 2048 x 64 SRAMs in place of
``nuc``'s twelve 1024 x 64, on a smaller L of its own, and runs its core clock
at 103 MHz only (:doc:`specification`, Derivative nuc_compact). Its ports,
function, registers, resets, ring node, modes, port budgets and pin order are
``nuc``'s, so :doc:`integration` holds for it wherever these notes do not
say otherwise. The part is delivered as one hard block under the cell name
``nuc_compact``.

The derivative was first released in release 1.5. The figures here come
from run rel17, the build of commit 7012d32, taken on the final database
after the ECO stage. The views are built from that database by
``make PART=compact views`` into ``build/compact/views/`` and read back there
(run record Hand-off views, Derivative nuc_compact).

.. image:: layout_compact.png
   :width: 480
   :alt: routed layout of nuc_compact

Views
-----

=============================================  =================================================
View                                           Content
=============================================  =================================================
``nuc_compact.gds``                            the layout with the SRAM layouts merged
``nuc_compact.lef``                            the abstract of the L, with pins and obstructions
``nuc_compact_pins.csv``                       every pin shape and its channel to the edge
``nuc_compact.v``, ``nuc_compact_physical.v``  the netlist without and with physical-only cells
``nuc_compact_{slow,typ,fast}.spef``           parasitics at each corner
``nuc_compact_{func,bist,shift}.sdc``          the constraints of each mode at 103 MHz
``nuc_compact_func_{slow,typ,fast}.lib``       timing models, functional mode
``nuc_compact_shift_{slow,typ,fast}.lib``      timing models, scan shift
=============================================  =================================================

There is no 120 MHz grade, so no view carries a grade in its name. The models
hold one cell ``nuc_compact`` in libraries named by mode and corner, such as
``nuc_compact_func_slow_1p08V_125C``. Every instance inside the block is named
under ``u_nuc.``, the instance of ``nuc`` in the derivative's top, so the
constraints' reference registers and any scan pattern use these names.

Release 1.6
-----------

Release 1.6 changes the derivative's RTL as ``nuc``'s (:doc:`integration`,
Release 1.6) and is a new layout inside the same outline. Its function at
the ports and registers, pins, pin order, modes and corners are release
1.5's. A chip that has integrated release 1.5 replaces the views as follows:

=============================================  =================================================
View                                           Release 1.6 against release 1.5
=============================================  =================================================
``nuc_compact_pins.csv``                       unchanged: every pin's name, place, layer and size
``nuc_compact.lef``                            outline, pins and obstructions unchanged; the
                                               pins' antenna figures follow the new routing
``nuc_compact.gds``                            a new layout inside the same outline
``nuc_compact.v``, ``nuc_compact_physical.v``  a new netlist of the new RTL: 27,535 instances,
                                               macros included, in place of 28,894
``nuc_compact_{slow,typ,fast}.spef``           new
``nuc_compact_{func,shift}_*.lib``             new timing models (Timing models)
``nuc_compact_{func,bist,shift}.sdc``          clocks and budgets as before; the port budgets'
                                               reference registers are the new layout's,
                                               ``u_nuc.u_input.drift[9]`` on ``clk`` and
                                               ``u_nuc.u_cdc.ring_status[16]`` on ``ring_clk``
=============================================  =================================================

The mean ``clk`` arrival is 0.02 to 0.03 ns later than in release 1.5
(Clocks), so the chip's tree must be balanced again against it. Scan patterns
must be generated again from the new netlist, because the chains follow the
new placement. Chain 0 now holds 656 flops and chains 1 to 7 hold 655 (Test).
A core reset changes an SRAM's pins only at an edge of that SRAM's clock, as
in ``nuc`` (:doc:`specification`, Resets).

Against nuc
-----------

A chip that has integrated ``nuc`` at 103 MHz must take the following into
account. The ports, the port budgets and the order of the signal pins are
unchanged, and the pins' places follow the smaller outline.

==================================  ===============================  ===============================
Item                                ``nuc`` (release 1.6)            ``nuc_compact``
==================================  ===============================  ===============================
cell name                           ``nuc``                          ``nuc_compact``
core clock grades                   103 and 120 MHz                  103 MHz
outline, bounding box               3770.88 x 2513.70 um             3628.80 x 2419.20 um
notch at the lower right            1885.44 x 1005.48 um             1814.40 x 967.68 um
area of the L                       7.583 mm2                        7.023 mm2
macros                              16 (12 x 1024 x 64 banks)        10 (6 x 2048 x 64 banks)
macro area                          3.536 mm2                        3.318 mm2
instances in the netlist            32,141, macros included          27,535, macros included
spare cells                         420 in 15 clusters               336 in 12 clusters
scan flops, chain length            6,295, 786 to 787                5,241, 655 to 656
``PART`` (0x14)                     BAD_ADDRESS, data 0x00           OK, data 0x01
BIST groups                         7                                4
``test_bist_done`` after            143,472 ``clk`` edges            143,424 ``clk`` edges
``BIST_FAIL_L``, ``BIST_FAIL_H``    banks 0 to 11                    banks 0 to 5, bits of banks
                                                                     6 to 11 read 0
mean ``clk`` arrival, slow          3.569 ns                         3.571 ns
supply taps, left edge              VSS 25 um above VDD              VSS 25 um below VDD
supply taps, top edge               VDD 25 um right of VSS           VDD 25 um left of VSS
full-load power                     42.050 mW                        41.874 mW
==================================  ===============================  ===============================

The readout block must fit the smaller notch. A read of ``PART`` tells the
firmware which part it runs on, and the BIST takes 1.392 ms at 103 MHz, 48
cycles less than ``nuc``'s. The chip's tree must balance the neighbours'
clocks to the derivative's own mean arrival (Clocks), which lies up to
0.03 ns later than ``nuc``'s, and the chip grid must meet the taps where the
derivative has them (Supply). Scan patterns come from the derivative's own
netlist.

Outline and pins
----------------

The outline is an L of 3628.80 x 2419.20 um less a notch of
1814.40 x 967.68 um at the lower right, so its inner corner lies at
(1814.40, 967.68). The die's bounding box is 8.779 mm2. The sensor readout
block sits in the notch and the contrast and AGC stage lies beyond the left
edge, as for ``nuc``.

The pin order, with every pin's place, is generated from the final DEF into
:doc:`pins_compact`. The signal pins stand in ``nuc``'s order, on the same
edges and layers, and only the places of the supply taps among them differ.

==============  ======================================  =========  =============================
Edge            Pins                                    Layer      Span along the edge (um)
==============  ======================================  =========  =============================
notch upright   ``s_axis_tdata[191:0]``, ``rst_n``      Metal3     y = 10.08 to 963.48
notch top       ``clk``, ``s_axis`` handshake           Metal2     x = 1819.20 to 1859.52
left            ``m_axis`` stream and ``tready``        Metal3     y = 34.44 to 940.80
left            two taps of each rail                   TopMetal2  y = 477.56 to 1702.56
top             ring pins                               Metal2     x = 34.08 to 198.24
top             test pins                               Metal2     x = 226.56 to 391.20
top             three taps of each rail                 TopMetal2  x = 594.60 to 3044.60
==============  ======================================  =========  =============================

Signal pins are 0.2 um wide and 1 um deep and touch the outline. ``clk``
enters 4.8 um right of the inner corner, as in ``nuc``.

The pixel inputs stand 4.9 um apart on average, closer than the global
router's routing cells (6.3 um on this kit). Where a cell boundary of the
chip's global router falls exactly on the notch's upright edge, the router
finds no free track from the pins' cells into the notch. The block's routing
trial with the edge placed so reported 193 tracks of overflow, one for each pixel
input and for ``rst_n``, and detailed routing then connected every pin without a
violation. ``nuc``'s abstract behaves the same when placed so. If the chip's
global router reports overflow along that edge, the block should be moved by
a fraction of a routing cell, or the chip should let detailed routing finish.

Supply
------

Each rail has five TopMetal2 pins, two on the left edge, which are the ends of
the block's TopMetal2 straps, and three on the top edge, which are stubs on
TopMetal1 straps. The currents are those of the grid analysis at 1.25 times
full-load power (52.342 mW, 43.6 mA a rail), with each cell's power from the
derivative's full-load window (Power), summed where the grid leaves each pin
(``make PART=compact tap-current``):

====  ======  ===================  ===================  ===============
Rail  Edge    Centre (um)          Width x depth (um)   1.25x (mA)
====  ======  ===================  ===================  ===============
VDD   left    (5.00, 502.56)       8 x 10               17.2
VDD   left    (5.00, 1702.56)      8 x 10               13.2
VDD   top     (594.60, 2416.70)    6 x 5                4.1
VDD   top     (1794.60, 2416.70)   6 x 5                4.6
VDD   top     (3044.60, 2416.70)   6 x 5                4.6
VSS   left    (5.00, 477.56)       8 x 10               18.6
VSS   left    (5.00, 1677.56)      8 x 10               14.4
VSS   top     (619.60, 2416.70)    6 x 5                3.2
VSS   top     (1819.60, 2416.70)   6 x 5                3.7
VSS   top     (3019.60, 2416.70)   6 x 5                3.7
====  ======  ===================  ===================  ===============

The left pins carry 70% (VDD) and 76% (VSS) of the current, as in ``nuc``.
The chip grid's duties are ``nuc``'s: a TopMetal2 connection onto each of the
ten pins, the five pins of a rail at one potential, and at most 0.4% of the
supply (4.8 mV) from the chip's supply to any pin at these currents. The
block's own static drop at 1.25 times full load is 0.496% (5.95 mV) on VDD and
0.465% (5.58 mV) on VSS, against its share of 1.6% (``make PART=compact
ir-drop``).

The free rows hold 101,479 decoupling cells (97,586 ``sg13g2_decap_8`` and
3,893 ``sg13g2_decap_4``), 3.53 nF between the rails. A cycle of full load
draws 187.3 pC in the standard cells at 103 MHz, which the decap cells alone
hold within 53 mV (4.4%).

Clocks
------

The clocks, their frequencies and the clock structure are ``nuc``'s. The
register tree starts behind fourteen buffers at the ``clk`` pin in place of
ten, since the derivative's register tree is shorter while its SRAM trunk
reaches the macros as late (:doc:`specification`, Floorplan of the
derivative). The SRAM trunk starts at an ``sg13g2_buf_8`` at the pin
(``clkbuf_sram_root``), and the tree built below it has an
``sg13g2_buf_8`` at its root too (``clkbuf_0_clknet_sram_root``), which
keeps its slew within the clock-path limit. An ``sg13g2_buf_8`` repeater
(``clkbuf_slew_0_011190``) stands near the middle of the wire from the last
buffer of the register root chain to the register tree's root
(``clkbuf_0_clk``). Every pin of the clock network is within the clock-path
limit of 0.38 ns (:doc:`specification`, Clock slew) in each mode and at each
corner. The worst is 0.214 ns at the slow corner, at ``clockgate$_3/CLK``
(``make PART=compact clock-slew``).

The insertion delay was measured in openroad on the routed layout with the
flow's parasitics, in functional mode and with the constraints' derates
(``make PART=compact clock-latency``), as for ``nuc``:

======  ======================  ======================  =================
Corner  ``clk`` min / max (ns)  ``ring_clk`` min / max  Mean, ``clk`` /
                                (ns)                    ``ring_clk`` (ns)
======  ======================  ======================  =================
slow    3.267 / 3.879           1.108 / 1.361           3.571 / 1.250
typ     2.088 / 2.503           0.699 / 0.864           2.301 / 0.790
fast    1.428 / 1.730           0.465 / 0.578           1.589 / 0.523
======  ======================  ======================  =================

The figures cover the 4,901 flop clock pins on ``clk`` and the 365 register
clock pins on ``ring_clk``. The 13 SRAM clock pins are left out, as in the
port budgets. They are clocked at 1.25 to 1.68 ns at the slow corner, 0.82 to
1.10 ns at the typical and 0.54 to 0.76 ns at the fast. The readout block's
launch and the AGC stage's capture should see their clock edge 3.57 ns
(slow), 2.30 ns (typical) and 1.59 ns (fast) after the edge at the ``clk``
pin.

Both trees start at the ``clk`` pin. The SRAM trunk's root buffer
(``clkbuf_sram_root``) and the first buffer of the register root chain
(``clkbuf_register_root_0``) take the edge at the same time, and the
chain's fourteen ``sg13g2_buf_2`` pass it on through the repeater to the
register tree. The late arrival of the edge, counted from the ``clk`` pin
(``clk root insertion`` in ``build/compact/figures/figures.txt``):

======  ========================  ========================  ====================
Corner  SRAM trunk root, input    Root chain, input (ns)    Root chain, output
        (ns)                                                (ns)
======  ========================  ========================  ====================
slow    0.022                     0.022                     1.484
typ     0.015                     0.015                     0.929
fast    0.011                     0.011                     0.636
======  ========================  ========================  ====================

The chain thus adds 1.462 ns at the slow corner, 0.914 ns at the typical and
0.625 ns at the fast. The repeater and the register tree below it take the
edge from there to the registers' mean arrival in the first table.

Port budgets
------------

The budgets are ``nuc``'s at 103 MHz (:doc:`integration`, Port budgets), each
counted from the block's mean clock arrival above, and the chip must meet the
same conditions at the notch and on the left edge. The block's own margins,
from the same sessions as the insertion delay:

===============================  ==================  ===============
Paths                            Setup, slow (ns)    Hold, fast (ns)
===============================  ==================  ===============
pixel stream in                  1.631               0.081
``s_axis_tready`` out            2.538               0.985
corrected stream out             3.223               0.247
``m_axis_tready`` in             1.630               0.088
ring in                          17.459              0.163
ring out                         19.750              0.328
scan in                          1.413               0.125
test out                         3.038               0.268
===============================  ==================  ===============

The pixel stream keeps 1.63 ns of setup margin at the slow corner, against
1.94 ns in ``nuc``, whose layout is built to 120 MHz.

Timing models
-------------

The figures below are read from the models in ``build/compact/views/`` at
0.1 ns of transition on the clock and data pins and 10 fF beyond each output
pin (``make PART=compact views``, ``readback/figures_func.txt`` and
``figures_shift.txt``). Setup and hold are counted at the block's pins from
the edge at its clock pin, so a port's data must be stable from the setup
time before that edge to the hold time after it. Each figure is the worst
port of its group. Clock-to-output runs from the edge at the clock pin to
the output pin, earliest and latest.

Functional models (``nuc_compact_func_*.lib``), setup and hold in ns at the
slow, typical and fast corners:

=======================================================================  ============  ========================  =====================
Inputs                                                                   Clock         Setup                     Hold
=======================================================================  ============  ========================  =====================
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``  ``clk``       -0.215 / -0.174 / -0.186  3.473 / 2.218 / 1.518
``m_axis_tready``                                                        ``clk``       -0.951 / -0.631 / -0.486  3.308 / 2.116 / 1.454
``ring_in_data``, ``ring_in_valid``                                      ``ring_clk``  2.294 / 1.381 / 0.845     0.740 / 0.461 / 0.316
=======================================================================  ============  ========================  =====================

Clock-to-output in ns, earliest to latest:

=======================================================================  ============  ==============  ==============  ==============
Outputs                                                                  Clock         Slow            Typical         Fast
=======================================================================  ============  ==============  ==============  ==============
``s_axis_tready``                                                        ``clk``       6.612 to 6.756  4.105 to 4.205  2.704 to 2.753
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``  ``clk``       4.629 to 5.029  2.945 to 3.150  1.989 to 2.092
``ring_out_data``, ``ring_out_valid``                                    ``ring_clk``  2.338 to 2.563  1.448 to 1.589  0.950 to 1.049
``test_scan_out``, ``test_bist_done``, ``test_bist_fail``                ``clk``       4.665 to 5.356  2.937 to 3.419  1.975 to 2.305
=======================================================================  ============  ==============  ==============  ==============

In the scan shift models (``nuc_compact_shift_*.lib``) every port times
against ``clk``. The stream ports read as in the functional models. The chain
inputs need -1.681 / -1.208 / -0.923 ns of setup and 3.504 / 2.202 /
1.488 ns of hold, and ``test_scan_en`` needs 1.804 / 1.130 / 0.735 ns of
setup and 3.301 / 2.085 / 1.409 ns of hold. The ring outputs change 4.758 to
4.983 ns after the edge at the slow corner.

Timed as one instance against the block's own budgets, the models are within
9.9 ps of the block's netlist and parasitics on every port-to-register check,
up to 56 ps pessimistic on output setup and up to 45 ps optimistic on output
hold. As for ``nuc``, they cannot state the latency-free bounds of ``rst_n``,
``ring_rst_n`` and the first register of chain 7, and read ``ring_rst_n`` up
to 1.66 ns too optimistic, so these three must be judged against the block's
own figures or flat.

Test
----

Scan runs as in ``nuc``, on eight chains. Chain 7 starts with the ring
node's registers, followed by the lockup latch ``u_nuc.scan_lockup_7``.
Tracing the routed netlist from each ``test_scan_in[i]`` (``make PART=compact
scan-chains``) gives chain 0 of 656 flops and chains 1 to 7 of 655, the
latch after chain 7's 360 ring flops, for all 5,241 scan flops. The 24 spare flops
are on no chain.

The memory BIST runs March C- in four groups, banks 0 and 1, 2 and 3, 4 and 5,
then the three line buffers with the motion macro. ``test_bist_done`` rises at
the 143,424th rising edge of ``clk`` after the first edge at which
``test_bist_en`` is high, the engine is idle and ``s_axis_tready`` is low
(1.392 ms at 103 MHz). A failing bank *b* sets bit *b* of ``BIST_FAIL_L``, and
bits 6 and 7 of ``BIST_FAIL_L`` and 0 to 3 of ``BIST_FAIL_H`` read 0
(:doc:`interface`, The two parts). The table fill still takes 12,288 cycles.

Layers and keep-outs
--------------------

The layers are used as in ``nuc``, and the block owns TopMetal1 and TopMetal2
over its whole outline. The topmost TopMetal2 strap (VDD) lies 12.64 um
inside the top edge, so a chip TopMetal2 line that runs along the top edge
keeps the 5 um of the kit's rule TM2.bR. The notch holds no shape of the
block. The TopMetal2 straps of the short leg stop 16.8 um (VDD) and 41.8 um
(VSS) short of the notch's upright edge, and the TopMetal1 straps over the
top bar start 5.88 um (VSS) and 10.71 um (VDD) above the notch's top edge.
The block has no metal fill, so the chip's fill step must bring it to the
kit's density rules.

Power
-----

**Power figures are taken from the power checks of the derivative's own
layout** (``make PART=compact power``), at the typical corner from testbench
activity on the routed netlist with extracted parasitics, in the same bench
windows as ``nuc``'s (:doc:`power`). The rows below are copied from
``build/compact/power/route/103/full.power``, ``idle.power``,
``partial.power``, ``fill.power`` and ``bist.power`` of that layout.

==============  ====================  ===========  ===========  ===================================
Window          Standard cells (mW)   SRAMs (mW)   Total (mW)   Against the target
==============  ====================  ===========  ===========  ===================================
full load       23.156                18.717       41.874
idle            2.974                 0.010        2.984        standard cells 12.8% of full load,
                                                                at most 15%
partial load    10.194                3.167        13.361       total 31.9% of full load, at most
                                                                60%
table fill      7.067                 16.018       23.085       no target
memory BIST     4.752                 15.999       20.751       no target
==============  ====================  ===========  ===========  ===================================

Full load is 34.9 mA a rail at 1.2 V. The SRAMs draw 18.7 mW against
``nuc``'s 16.8 mW, as the specification's estimate for the larger banks
gives, and the standard cells 2.1 mW less. No other window draws more
than full load. At 1.25 times the power of the fill and BIST windows the
block's static drop is at most 0.330% (VSS, BIST).

Not measured
------------

- The views were not compared with sign-off's timing of the derivative.
- The power split by group is not given here.
- The decap cells' placement against the clock network was not measured.
