Release 1.2: a metal-only change on release 1.1
================================================

Release 1.2 is commit 19ae5df. It resets ``UPDATE_RATE`` to 0x08 (8/256) in
place of 0x10 and reads ``VERSION`` as 0x02 in place of 0x01, and changes
nothing else. Release 1.1's base layers are taken as gone to the mask shop, so
the change is made on release 1.1's final database with its spare cells, in
Metal1 to Metal5 and their vias alone.

We cloned 19ae5df into a new folder, with
``build/`` a link to an empty folder, and ran ``make signoff
SIGNOFF_ARGS=--record``. The target built release 1.1 as before and ran its
checks and views, then built release 1.2 from release 1.1's final database
(``make eco-gds``), synthesized the patched RTL, derived the logic difference,
ran the same checks and views on the changed database with the patched
sources, compared the views, ran release 1.1's bench on the changed netlist,
and signed off both configurations. It took 137 minutes on four threads and
ended with every project script passing on both databases (both
``own_checks.status`` files 0) and::

  SIGNOFF PASS nuc: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS nuc_eco1: 31 passed; not applicable: rebuilt, levels, record

The recorded run added ``nuc_eco1``'s rows to ``runs/signoff.csv`` and left
``nuc``'s as they were. A second run of ``nuc_eco1`` with the release bars
(``--release``) on the same build also passed, in 39 minutes, record
included::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS nuc_eco1: 32 passed; not applicable: rebuilt, levels

The kit's extra DRC rules ran once on release 1.2's GDS of the same checkout,
with no marker (``runs/extra_rules.rst``). CI on a fresh clone of 19ae5df with an empty
``HOME`` passed 22 steps in 799 s, the patched bench and the logic difference
among them.

Every figure below is from the clean checkout's build unless it names
another. Release 1.1's are from its own release run (``runs/release_1_1.rst``),
which the clean checkout repeated: its DEF is identical and its sign-off
figures in ``runs/signoff.csv`` did not move.

The change
----------

``eco/`` holds the change as patches: ``rtl.patch`` (the ring node's reset
value and map version, and the core's reset configuration in the clock-domain
bridge), ``model.patch`` (the model's reset configuration) and ``tb.patch``
(the bench's expected reset values, reads of ``UPDATE_RATE`` and ``VERSION``
in the first packet after ``rst_n`` alone, ``ring_rst_n`` alone and both, and
the partial run, which now sets ``UPDATE_EN`` without writing the rate and
checks the frames that follow against the model at 8/256). ``make
eco-sources`` applies them to a copy of ``rtl/``, ``model/``, ``tb/`` and
``tests/`` with its own design description. ``rtl/`` stays release 1.1's, so
``make`` still rebuilds release 1.1's database exactly.

Logic difference
----------------

``make eco-diff`` synthesizes the patched RTL as release 1.1's was synthesized
and compares the two netlists register by register (``eco/logic_diff.py``).
Points that differ on random patterns are changes. The others are proved
equal, by structure or by ABC's combinational equivalence check, and the run
fails unless the difference is exactly ``eco/difference.txt``::

  compared points: 23578 (2 differ on random patterns, 20940 of equal structure,
    2636 proved equal by the combinational check)
  registers: 6347 old, 6347 new
  CHANGED register u_cdc.core_config[51] reset: 0 -> 1
  CHANGED register u_cdc.core_config[52] reset: 1 -> 0
  CHANGED register u_ring_node.update_rate[3] reset: 0 -> 1
  CHANGED register u_ring_node.update_rate[4] reset: 1 -> 0
  CHANGED register u_ring_node.ring_out_data[0] next: differs on random patterns
  CHANGED register u_ring_node.ring_out_data[1] next: differs on random patterns

``core_config[51]`` and ``[52]`` are bits 3 and 4 of the rate in the core's
configuration. ``ring_out_data`` is the byte that the node puts on the ring,
which takes 0x02 in place of 0x01 on a read of address 0x01. The held copy of
the configuration in the bridge has no reset and does not change. ``eco/find_nets.py``
simulates release 1.1's final netlist over every combination of the 13 inputs
of the node's read slot and lists the nets that carry a wanted function. It
found the two decodes that the version read needs: ``_01566_`` is address 0x01
and ``_01528_`` is ``ring_in_valid`` in the third byte of a read addressed to
this node. No net carries the whole version read, so a nand2 joins them::

  python3 eco/find_nets.py build/flow/results/ihp-sg13g2/nuc/eco/6_final.v \
      $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  address 0x01: _01566_
  read slot: _01528_
  version read: none

Spare cells used
----------------

``flow/eco_change.tcl`` reconnects eleven spare cells on release 1.1's final
database. A register whose reset value changes gets an inverter at D and one
at Q towards the logic, and keeps its cell and its clear, so it holds the
complement of its value. Its scan load stays on the flop's own output, so the
chains shift as before.

=============================  ==========  =======================================================
Spare cell                     Cluster     Function
=============================  ==========  =======================================================
``spare_ring_inv_1``           ring        D of ``u_ring_node.update_rate[3]``
``spare_ring_inv_2``           ring        Q of ``u_ring_node.update_rate[3]`` to its loads
``spare_ring_inv_3``           ring        D of ``u_ring_node.update_rate[4]``
``spare_ring_inv_strong_1``    ring        Q of ``u_ring_node.update_rate[4]`` to its loads
``spare_motion_inv_1``         motion      D of ``u_cdc.core_config[51]``
``spare_motion_inv_2``         motion      Q of ``u_cdc.core_config[51]`` to its loads
``spare_motion_inv_3``         motion      D of ``u_cdc.core_config[52]``
``spare_motion_inv_strong_1``  motion      Q of ``u_cdc.core_config[52]`` to its loads
``spare_ring_nand_1``          ring        not (address 0x01 and read slot): ``eco_version_read_n``
``spare_ring_mux_1``           ring        ``ring_out_data[0]`` D, tie-low while the version is read
``spare_ring_mux_2``           ring        ``ring_out_data[1]`` D, tie-high while the version is read
=============================  ==========  =======================================================

The ring cluster lies 13 to 180 um from the ring node's registers. The core's
configuration registers have no spare cluster of their own; the motion
cluster is the nearest, about 300 um away, and those paths in the ``clk``
domain keep their slack (the table below).

Routing
-------

The script removes the wires of every net that gained or lost a pin (27, 11 of
them new) and routes them again with an incremental global route and the
detailed router, which cures antennas with metal alone. The global route found
one antenna violation and mended it with one jumper, a metal bridge. It then fails if any
cell was added, removed, moved or resized. Router violations: 0. The router
also moved two neighbouring nets to make way (``spare_ring_tied_low_5`` and
``u_ring_node.edge_threshold[14]``), so 29 nets differ from release 1.1.
``eco/rerouted_nets.py`` lists them from the two DEF files, with the layers
that their old or new routing uses::

  nets: 29 of 39252 changed
  layers: Metal1 29, Metal2 29, Metal3 29, Metal4 17, Metal5 10, Via1 29,
    Via2 29, Via3 17, Via4 10

No clock net is among them. Sign-off's ``frozen`` check compares the final DEF
with release 1.1's and keeps ports, placement, base layers (cells and fill in
their places), pins, pin order, outline, clock tree, and TopVia1 to TopMetal2:

===================  =======  ===========
Figure               Value    Goal
===================  =======  ===========
``cells_added``      0        at most 0
``cells_removed``    0        at most 0
``cells_resized``    0        at most 0
``cells_moved``      0        at most 0
``nets_rerouted``    29       recorded
===================  =======  ===========

Sign-off
--------

The sign-off of ``nuc_eco1`` in the clean checkout's ``make signoff``::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  structure    7 of 7 items passed, 18 s
  PASS  placement    3 of 3 items passed, 108 s
  PASS  antenna      1 of 1 items passed, 127 s
  PASS  crossings    10 of 10 items passed, 134 s
  PASS  grid         7 of 7 items passed, 263 s
  PASS  frozen       11 of 11 items passed, 296 s
  PASS  bench        16 of 16 items passed, 653 s
  PASS  coverage     3 of 3 items passed, 739 s
  PASS  parasitics   3 of 3 items passed, 1131 s
  PASS  electrical   28 of 28 items passed, 1132 s
  PASS  slack        57 of 57 items passed, 1135 s
  PASS  corners      15 of 15 items passed, 1135 s
  PASS  lvs          12 of 12 items passed, 1142 s
  PASS  drc          3 of 3 items passed, 1282 s
  PASS  routing      6 of 6 items passed, 1436 s
  PASS  equiv        6 of 6 items passed, 1439 s
  PASS  power        4 of 4 items passed, 1464 s
  PASS  macros       15 of 15 items passed, 1509 s
  PASS  rtl          7 of 7 items passed, 1587 s
  PASS  constrained  26 of 26 items passed, 1697 s
  PASS  clocks       21 of 21 items passed, 1697 s
  PASS  exceptions   3 of 3 items passed, 1697 s
  PASS  sdc          30 of 30 items passed, 1697 s
  PASS  ir           2 of 2 items passed, 1705 s
  PASS  gatesim      24 of 24 items passed, 1976 s
  PASS  mutants      2 of 2 items passed, 2324 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       1 of 1 items passed, 48 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS nuc_eco1: 31 passed; not applicable: rebuilt, levels, record

``equiv`` compares the changed netlist with the patched RTL's synthesized one
and ``rtl`` with the patched RTL, register by register. The bench and the
gate-level runs are the patched bench's. The fault of release 1.1 (a stuck
read bit in bank 5) is planted in the sources before the patched copy is made,
and the memory test run catches it.

The project's own checks ran on the changed database with the patched sources
(``make eco-checks``): the equivalence check of the final netlist against the
patched RTL, the four-state reset check, scan shift, clock gating, the model's
runs, power, the static drop, TopMetal2 spacing and every hand-off view with
its read-back. ``make eco-views-compare`` found the LEF and the pin table equal
to release 1.1's byte for byte, and failed on a copy with one pin rectangle
5 nm wider.

Release 1.1's bench on release 1.2
----------------------------------

``make eco-old-bench`` runs release 1.1's bench and model on the changed
netlist. Ten runs pass. ``resets`` and ``ring`` fail, and only where they
expect release 1.1's values::

  ring: register 00000001 after reset reads 02 code 01, expected 01 code 01
  ring: register 00000003 after reset reads 08 code 01, expected 10 code 01
  ring: ring read of 01: expected 01 code 01, got 02 code 01
  resets: ring read of 03: expected 10 code 01, got 08 code 01   (10 times)

Release 1.1's bench never lets the core update at the reset rate, so no frame
of it differs. The patched bench does (its ``partial`` and ``resets`` runs),
and on release 1.1's RTL it fails there: frame 2 of the partial run differs
in 12,270 beats, since the RTL updates at 16/256 where the model uses 8/256.

Against release 1.1
-------------------

Slack in ns, sign-off's worst setup and hold figures of each mode and corner
(ports included), from the reports of release 1.1's release run and of release
1.2's run with the release bars:

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  Setup, 1.1       Setup, 1.2       Hold, 1.1        Hold, 1.2
=====  ======  ===============  ===============  ===============  ===============
func   slow    +1.2579          +1.2579          +0.2265          +0.2265
func   typ     +2.6436          +2.6436          +0.1358          +0.1358
func   fast    +3.3055          +3.3056          +0.0300          +0.0300
bist   slow    +1.2579          +1.2579          +0.2265          +0.2265
bist   typ     +2.6436          +2.6436          +0.1358          +0.1358
bist   fast    +3.3055          +3.3056          +0.0300          +0.0300
shift  slow    +16.5580         +16.5582         +0.1779          +0.1777
shift  typ     +17.8440         +17.8438         +0.1142          +0.1141
shift  fast    +18.4899         +18.4898         +0.0260          +0.0260
=====  ======  ===============  ===============  ===============  ===============

No new net misses hold, so no hold fix was needed. The worst paths through
the eleven new nets, timed in ``func`` with sign-off's own database, parasitics
and constraints of a trial sign-off of the same change on the development
build, whose DEF is identical to the clean checkout's (an OpenROAD session
with ``find_timing_paths -through`` each net):

==============================  ===================  =================
New nets                        Setup, slow (ns)     Hold, fast (ns)
==============================  ===================  =================
``eco_update_rate_3_*``         +18.098              +0.202
``eco_update_rate_4_*``         +18.017              +0.196
``eco_core_update_rate_3_*``    +6.520               +0.273
``eco_core_update_rate_4_*``    +6.821               +0.235
``eco_version_read_n``          +17.732              +0.597
``eco_ring_out_data_*_d``       +17.317              +0.407
==============================  ===================  =================

The smallest hold margins are the scan paths from the changed registers' own
outputs to the next flop of their chain, which the change leaves as they were.

===================================  ================  ================
Figure                               Release 1.1       Release 1.2
===================================  ================  ================
placed cells (sign-off)              38,348            38,348
cell area (um2)                      707,043           707,043
wire length (um)                     4,021,810         4,026,434
vias                                 298,771           298,861
full load (mW, ``make power``)       46.297            46.298
idle standard cells / full load      11.0%             11.0%
partial load / full load             30.5%             30.5%
static drop at 1.25x, VDD / VSS      0.658% / 0.559%   0.658% / 0.559%
sign-off ``power_mw``                32.646            32.648
router violations                    0                 0
===================================  ================  ================

The wire length grows by 4.6 mm, most of it the four nets between the core's
configuration registers and the motion cluster.

Not checked
-----------

- The kit's density rules and metal fill, as for release 1.1.
- The changed netlist is not timed against the chip: the timing models were
  written again and read back at the block (``make eco-checks``).
- Two mutants survive the patched bench, the same two as release 1.1's
  (pipeline flags whose reset cannot be seen at the ports).
