Hand-off views
==============

``make views`` writes the views that the chip team receives into
``build/views/`` and reads each of them back once. The rules are in
``tools/views.mk`` and the layout and timer scripts in ``flow/views/``. The
figures here are from the release run of commit 142e80d
(``runs/release.rst``), which built the views from the final database,
after the ECO stage, in 11 minutes on four threads and read each one back
with exit 0. A run on the same design in the work tree gave the same
figures, and an earlier run on the routed database of a863a43, before the
ECO stage, found the same warnings. The views of release 1.1, whose notch
pins touch the outline and need no channel, are summed up in
``runs/release_1_1.rst``. Release 1.4's views, at both speed grades, are in
the last section.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``nuc.gds``
     - the flow's GDS, whose SRAM cells already hold the kit's layouts
   * - ``nuc.lef``
     - the abstract of the L, with ``nuc_pins.csv`` giving every pin shape and its channel
   * - ``nuc.def``
     - the routed DEF
   * - ``nuc.v``, ``nuc_physical.v``
     - the netlist without and with the physical-only cells
   * - ``nuc_slow.spef``, ``nuc_typ.spef``, ``nuc_fast.spef``
     - parasitics at each corner
   * - ``nuc_func.sdc``, ``nuc_bist.sdc``, ``nuc_shift.sdc``
     - the constraints of each mode as one file of plain commands
   * - ``nuc_func_*.lib``, ``nuc_shift_*.lib``
     - timing models at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``

GDS
~~~

The flow's GDS step had merged the three SRAM layouts. The merge script
compares each SRAM cell, flattened, with the kit's GDS of that macro, layer by
layer, and found no difference, so the file is copied. An empty SRAM cell
would be filled from the kit's GDS instead, and other content fails. We tried
that path once on a copy with the SRAM cells emptied, and the filled cells
again equalled the kit's. The cells that the three macros share hold their
shapes three times over in the flow's GDS, exactly on top of each other.

Abstract
~~~~~~~~

The abstract states the L as a polygon on the technology's ``OVERLAP`` layer
and keeps ``SIZE`` as the bounding box, 3770.88 x 2513.70 um. The notch is
free on every layer. Every layer from Metal1 to TopMetal2 is closed over the
whole L, except for a channel from each pin to its edge, since the block owns
TopMetal1 and TopMetal2 over its outline and the chip meets its grid only at
the supply taps (the integration notes). The first run closed only the
block's own straps on the two top layers, which let a chip router pass
between them against that rule. The pins keep the stock abstract's antenna figures,
and ``clk`` and ``ring_clk`` are ``USE CLOCK``.

=========  ===============  ==============
Layer      Obstructions     Pin channels
=========  ===============  ==============
OVERLAP    L polygon        none
Metal1     2                none
Metal2     50               46
Metal3     508              261
Metal4     2                none
Metal5     2                none
TopMetal1  2                none
TopMetal2  17               10 supply taps
=========  ===============  ==============

The pin shapes in the abstract are the real metal of the layout. A channel
runs from the pin straight to its outline edge and is wider than the pin by
the layer's spacing (0.21 um) on either side. A wider channel would not hold,
since ``s_axis_tdata[54]`` has another net's Metal3 0.215 um below it. The
pixel inputs therefore stand where the layout has them:

- ``s_axis_tdata[0]`` to ``[191]`` and ``rst_n`` are Metal3 shapes of
  1.0 x 0.2 um from x = 1884.19 to 1885.19 um, 0.25 um inside the notch's
  upright edge at x = 1885.44. Their y runs from 9.98 (bit 0) to 982.70 um
  (bit 191) at a pitch of 5.04 to 5.46 um, and ``rst_n`` is at 1001.18 um.
  Each channel spans x = 1884.19 to 1885.44 and the pin's y range widened by
  0.21 um.
- ``clk``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast`` and
  ``s_axis_tready`` are Metal2 shapes of 0.2 x 1.0 um from y = 1005.73 to
  1006.73 um, 0.25 um above the notch's top edge at y = 1005.48, with their
  left edges at x = 1890.14, 1900.22, 1910.30, 1920.38 and 1930.46 um. Each
  channel spans y = 1005.48 to 1006.73 and the pin's x range widened by
  0.21 um.

The output, ring and test pins and the supply taps touch the die edge.

Netlists
~~~~~~~~

``nuc.v`` holds the 37,806 instances that have logic, macros included.
``nuc_physical.v`` holds all 248,368, with 8 antenna diodes and 210,554 fill
cells, and matches the parasitics. Neither has supply connections, because the timer refuses
them (503,132 warnings on a trial with them). The kit has no tap cells.

Parasitics
~~~~~~~~~~

The platform has one set of extraction rules for IHP
(``rcx_patterns.rules``, a link to ``IHP_rcx_patterns.rules``), with a single
nominal model, and the flow extracts once with it. We extract once the same
way, but with the via resistances of the technology LEF (20 ohm a cut on
Via1 to Via4, 4.0 on TopVia1, 2.2 on TopVia2) in place of the tenth of that
which the flow's RC settings leave in the database, as sign-off does. The slow
file states ``*C_UNIT 1.12 PF`` and the fast one ``0.88 PF``, so resistance
stays nominal and capacitance moves by the spread that sign-off assumes. The
kit's three magic rule sets give the same spread on this layout. Their total
capacitance was 0.893 (min) and 1.113 (max) times their nominal. A slash
inside a flat name (897 names, such as
``u_cdc\.u_config_ack_sync\/first_stage``) is escaped, so that no reader takes
it for a level of hierarchy.

Constraints
~~~~~~~~~~~

Each mode's committed files are read on the routed database with all three
corners loaded and written out as one file. The port budgets keep their
``-reference_pin``, which is now the register whose clock arrives nearest the
mean at all three corners. Each file holds only plain commands and needs
neither the sign-off command's SDC procedures nor the other constraint files.
With three corners loaded the writer named the slow library in every
``set_driving_cell``, which a session at another corner cannot find (Error
115 on the first read-back). The script now writes the cell name alone, as
the committed constraints have it.

Timing models
~~~~~~~~~~~~~

Each model comes from a session of its own with one corner loaded, from the
mode's file without ``set_driving_cell``. ``shift`` has its own models,
because the chip times scan there. Scan shift uses the ring node on ``clk``
through the clock mux, a 40 ns period, and the resets held high, and the
``func`` models time none of that. ``bist`` needs none. Its only own port,
``test_bist_en``, is static, and a ``bist`` model at the slow corner differs
from the ``func`` one only in the setup of ``s_axis_tuser`` and
``s_axis_tvalid``, which is shorter in ``bist``. At zero slew it is 0.45
against 0.79 ns for ``s_axis_tuser`` and 1.12 against 1.36 ns for a rising
``s_axis_tvalid``. The ``func`` models therefore cover it.

Read-back
---------

.. list-table::
   :header-rows: 1

   * - Read
     - Tool
     - Result
   * - tech LEF and ``nuc.lef``
     - layout tool
     - block of 309 pins, obstructions on every layer above, 317 pin shapes as in the table, no channel closed
   * - cell and SRAM LEF and ``nuc.def``
     - layout tool
     - 248,368 instances, the same 309 ports, a die of 6 corners and 7,583,088.8 um2, equal to the abstract's outline
   * - ``nuc.gds`` against ``nuc_pins.csv``
     - KLayout
     - every channel holds only its pin's own metal
   * - ``nuc.lef`` in a test top
     - layout tool
     - 307 nets from die-edge pins to every signal pin, the pixel inputs through the notch, routed with no violation
   * - ``nuc.v``, ``nuc_physical.v``
     - sta
     - both link, 307 ports
   * - SPEF at each corner
     - sta
     - 104 drivers unannotated, all on nets with no load (8 spare tie cells, 96 unused SRAM outputs)
   * - the three SDC at each corner
     - sta
     - read into one mode each, ``check_setup`` clean but for the count below
   * - each of the six models
     - sta
     - one cell ``nuc``, pins equal to the ports, timed as one instance against the same budgets

Every warning that the build and the read-back printed:

- Once for each ``func`` model, the model writer warned that it leaves out
  exceptions given with ``-to`` or ``-through``, here the clock-to-clock
  bounds of the crossings, so that the model may be too tight. No port path
  showed a difference from it beyond the ones in the table below.
- Once in the routing trial, the global router warned that no timing was
  loaded.
- None in sta at any corner. ``check_setup -multiple_clock`` counts 361
  ring-node register pins with both clocks in every mode, with the committed
  constraints as well, although the clock mux's select is held. Their paths
  are timed on ``ring_clk`` alone, so the read-back reports the count and
  does not judge it.

Worst setup and hold slack as the timer read the views (ns):

=======  ================  ================  ================
Mode     Slow              Typical           Fast
=======  ================  ================  ================
func     +1.104 / +0.216   +2.528 / +0.153   +3.223 / +0.087
bist     +1.104 / +0.216   +2.528 / +0.153   +3.223 / +0.087
shift    +15.538 / +0.216  +17.247 / +0.153  +18.219 / +0.087
=======  ================  ================  ================

Hold at the fast corner agrees with sign-off's +0.086 on the same layout to
1 ps. Setup at the slow corner reads 93 ps worse than sign-off's +1.197,
since the views' extraction takes the LEF's via resistances and the slow
corner's larger capacitance on every net.

Model against the block
-----------------------

Each model was timed as the one instance of a top with the block's ports,
and the block's own netlist with its parasitics at the same corner, against
the same budgets (the mode's file without drivers and without reference
pins). The derates apply in both. The model's delays hold none, and its checks
hold the derated paths inside the block. Differences are the model's slack
less the block's, worst port by port, so a positive one is a model that is
too optimistic.

=======  =======  ===========  ==========  ===========  ===============  ==============
Model    Corner   Input setup  Input hold  Bounds       Output setup     Output hold
=======  =======  ===========  ==========  ===========  ===============  ==============
func     slow     -7.5         -9.6        +1297        -64.2            +54.1
func     typical  -7.4         -5.1        +813         -39.7            +34.0
func     fast     -7.2         -2.3        +529         -27.0            +23.0
shift    slow     -7.5         -9.6        none         -64.2            +54.1
shift    typical  -7.4         -5.1        none         -39.7            +34.0
shift    fast     -7.1         -2.3        none         -27.0            +23.0
=======  =======  ===========  ==========  ===========  ===============  ==============

All figures are in ps. Input setup and hold are the port-to-register checks
against a clock, and the bounds are the latency-free ones below, each the
worst port of its kind.

For the ``func`` model's port-to-register checks against a clock, the largest
difference at the slow and fast corners is 9.6 ps, on the hold of
``s_axis_tdata[35]`` at the slow corner, and the model is the more pessimistic
there. Setup differs by 7.5 ps (slow) and 7.2 ps (fast) at most.

The bounds are the paths that the constraints bound with
``set_max_delay -ignore_clock_latency`` (``rst_n``, ``ring_rst_n`` and the
first register of chain 7, which is a ring-domain flop behind a ``clk``
port). A model has no inner pins, so its checks hold the capture clock's
latency inside the block, and such a bound on the model counts that latency
as margin. The worst of them, ``ring_rst_n``, reads 1.30 ns too much slack at
the slow corner and 0.53 ns at the fast corner. At the chip these three ports must be judged against the
block's own figures or flat, and not by the model.

Faults
------

``make views-fault`` passed. The layout read-back of the abstract cut off
halfway ends with exit 1 (the LEF reader stops at the early end of the file),
the pin channel check fails on channels widened by 3 um (19 channels then take
in the neighbouring pixel inputs' metal), the routing trial fails on the stock
abstract, whose obstructions fill the notch (global routing ends congested),
and the model read-back fails on a missing model. By hand, a model and a SPEF
cut off halfway each stopped the timer with a syntax error and exit 1.

Open points
-----------

- The model is too optimistic on the three latency-free bounds above, and by
  up to 54 ps (slow) and 23 ps (fast) on hold at the outputs, whose
  clock-to-output arcs take the derates as one lumped delay.
- The pixel input pins keep their 0.25 um gap to the notch edge in the real
  metal, so the chip's wires must reach into the channel, as the routing
  trial's did.

Release 1.4
-----------

Release 1.4's ``make signoff`` on a clean checkout built the views from the
final database and read each one back, at 103 MHz and at 120 MHz, under
``views/`` of the release build. The layout is byte for byte the one that
the integration notes describe (the same ``6_final.def``). Every read-back
passed: the layout read-back, the pin channel check and the routing trial
once, and at each grade the timing read-back at three corners and six model
read-backs.

Views at both grades
~~~~~~~~~~~~~~~~~~~~

The grades share the layout, the netlists and the parasitics, so only the
constraints and the ``func`` models come twice. The base grade keeps the
plain names and the faster grade's files carry ``120``:

======================================  ===========================================
File                                    Grade
======================================  ===========================================
``nuc.gds``, ``nuc.lef``, ``nuc.def``   both
``nuc.v``, ``nuc_physical.v``           both
``nuc_{slow,typ,fast}.spef``            both
``nuc_shift_{slow,typ,fast}.lib``       both
``nuc_{func,bist,shift}.sdc``           103 MHz
``nuc_func_{slow,typ,fast}.lib``        103 MHz
``nuc_120_{func,bist,shift}.sdc``       120 MHz
``nuc_120_func_{slow,typ,fast}.lib``    120 MHz
======================================  ===========================================

What the build logs and the views themselves show:

- GDS. The flow's GDS already held the SRAM layouts and was copied, with 421
  cells under ``nuc`` and every placed cell drawn.
- Abstract. 309 ports and the same 583 obstruction rectangles and pin
  channels as in the table above. Against release 1.3's ``nuc.lef`` only the
  pins' antenna figures differ, and ``nuc_pins.csv`` is release 1.3's byte for
  byte.
- Netlists. ``nuc.v`` holds 34,941 instances and ``nuc_physical.v`` 259,495,
  with 10 antenna diodes, 122,894 fill cells and 101,650 decap cells (97,245
  ``sg13g2_decap_8`` and 4,405 ``sg13g2_decap_4``).
- Parasitics. One extraction of 35,702 nets, with the LEF's via
  resistances as before.
- Constraints. ``nuc_120_func.sdc`` and ``nuc_120_bist.sdc`` give ``clk``
  8.333 ns and the budgets 3.35 ns (pixel stream and ``s_axis_tready``),
  4.21 ns (corrected stream and ``m_axis_tready``), 3.3332 ns and 4.1665 ns
  (test ports) and 18 ns (ring). The base grade's give 9.708, 3.9, 4.9,
  3.8832, 4.854 and 18 ns. The reference registers are the same at both
  grades: ``u_input.beat_data[158]`` for ``clk`` and
  ``u_ring_node.read_status[1]`` for ``ring_clk`` in ``func`` and ``bist``,
  and ``u_input.beat_data[74]`` in ``shift``.
- Shift models. The two grades' ``shift`` constraints differ in one line,
  the bound of ``rst_n`` (9.708 against 8.333 ns), which never applies while
  shift holds both resets by case analysis. The build's comparison passed,
  so ``nuc_shift_*.lib`` were written once and serve both grades.

Read-back
~~~~~~~~~

==========================================  ==========================================================
Read                                        Result
==========================================  ==========================================================
tech LEF and ``nuc.lef``                    block of 309 pins, 317 pin shapes checked against the
                                            obstructions of their layers, LAYOUT READ-BACK PASS
cell and SRAM LEF and ``nuc.def``           259,495 instances, 309 ports, a die of 6 corners and
                                            7,583,088.8 um2, equal to the abstract's outline
``nuc.gds`` against ``nuc_pins.csv``        each of the 317 channels holds only its pin's own metal
``nuc.lef`` in a test top                   307 nets to the signal pins, 0 unrouted, 0 violations
``nuc.v``, ``nuc_physical.v``               both link, 307 ports, at each corner and grade
SPEF at each corner                         419 drivers unannotated, all on nets without a load
the three SDC of each grade at each corner  TIMING READ-BACK PASS, six times
each model of each grade                    MODEL READ-BACK PASS, twelve times
==========================================  ==========================================================

Worst setup and hold slack as the timer read the views (ns):

=====  =======  ================  ================  ================
Grade  Mode     Slow              Typical           Fast
=====  =======  ================  ================  ================
103    func     +1.528 / +0.291   +2.766 / +0.189   +3.392 / +0.100
103    bist     +1.528 / +0.291   +2.766 / +0.189   +3.392 / +0.100
103    shift    +15.535 / +0.210  +18.376 / +0.101  +18.820 / +0.038
120    func     +0.286 / +0.291   +2.081 / +0.189   +2.707 / +0.100
120    bist     +0.286 / +0.291   +2.081 / +0.189   +2.707 / +0.100
120    shift    +15.535 / +0.210  +18.376 / +0.101  +18.820 / +0.038
=====  =======  ================  ================  ================

Hold and ``shift`` are the same at both grades, as the grades differ only in
the core period and the setup side of the budgets.

Model against the block, in ps, worst port of each kind (model's slack less
the block's). The ``func`` models of the two grades gave the same figures, and
the one set of ``shift`` models gave the same against either grade's
constraints:

=======  =======  ===========  ==========  ===========  ===============  ==============
Model    Corner   Input setup  Input hold  Bounds       Output setup     Output hold
=======  =======  ===========  ==========  ===========  ===============  ==============
func     slow     -2.7         -9.1        +1366.6      -60.7            +42.4
func     typical  -4.8         -5.4        +837.6       -35.8            +27.6
func     fast     -2.2         -2.2        +544.3       -23.0            +18.1
shift    slow     -2.7         -9.1        none         -60.7            +42.3
shift    typical  -4.8         -5.4        none         -35.8            +27.6
shift    fast     -2.2         -2.2        none         -23.0            +18.1
=======  =======  ===========  ==========  ===========  ===============  ==============

The worst bound is again ``ring_rst_n``, now 1.37 ns too optimistic at the
slow corner, so the three latency-free bounds must still be judged against
the block's own figures at the chip. Output hold is up to 42 ps optimistic.

Warnings, failures and what was not run:

- Once for each of the six ``func`` models, the model writer warned that it
  leaves out exceptions given with ``-to`` or ``-through``. The ``shift``
  models and the constraint writer gave none, and the routing trial gave its
  one warning that no timing was loaded.
- Each timing read-back printed 630 warnings, pairs of "object 'NULL' not
  found" and "net 'NULL' not found". The count is twice the 315 spare gates
  and flops (420 spares less 105 tie cells), whose outputs have no net in the
  netlist, so we take them to come from the script's query of those outputs'
  nets in the parasitics check. Release 1.3's read-back printed the same 630.
  The model read-backs printed none.
- ``check_setup -multiple_clock`` counts 365 ring-node register pins with
  both clocks in every mode at both grades, against 361 above.
- ``make views-fault`` is not part of ``make signoff`` and was not run on
  the release build. The views were not compared with sign-off's timing,
  whose reports were not yet written.

Derivative nuc_compact
----------------------

``make PART=compact views`` writes the derivative's views under its own cell
name into ``build/compact/views/``, beside ``nuc``'s in ``build/views/``.
On the final database of the layout that commit 7d29948 builds, it first
stopped at the routing trial (below) and then passed with the changed trial,
in 13 minutes. The figures here are from a later run on the final database,
after the ECO stage, of the layout that commit ab6464f builds. That is the
layout of the closure run (run c2 in ``runs/release_1_5.rst``), with the
``sg13g2_buf_8`` at the SRAM trunk's root, since the layout flow's files
have not changed since c8d6440. It ran in 11.5 minutes on four threads with
exit 0, and ``make -n`` showed no layout step beforehand. The release build
of commit 2cd3c70 (``make signoff`` from a clean checkout, run rel15 in
``runs/release_1_5.rst``) rebuilt the same final DEF and wrote the same
views, byte for byte but for the dates in the GDS's library and structure
records (compared record by record), and read each back with every read-back passing, the model-corner check
included (174 clock-to-output arcs in each model).

The rules are ``nuc``'s, with these changes, which hold for both parts and
stand in commit ab6464f:

- Each part's views go to its own build folder (``VIEWS_BUILD``).
- The derivative has one grade, 103 MHz, so it has no grade comparison and
  no shared models. Its ``shift`` models are written in the base grade's
  rule, as ``nuc``'s are.
- The model figures (``flow/views/model_figures.py``) read each mode's
  three models at 0.1 ns of transition on the clock and data pins and 10 fF
  beyond each output pin. They give the setup, hold and clock-to-output
  figures of each port group for the integration notes, and fail unless
  every clock-to-output arc grows from the fast to the typical to the slow
  corner, which a model written with another corner's libraries in its
  session would break.
- The routing trial places the block 204.96 um from the test top's edges
  in place of 201.6 um (below).

Views
~~~~~

=============================================  =================================================================================================
File                                           Content
=============================================  =================================================================================================
``nuc_compact.gds``                            the flow's GDS, whose SRAM cells already hold the kit's layouts (371 cells under ``nuc_compact``)
``nuc_compact.lef``, ``nuc_compact_pins.csv``  the abstract of the L and every pin shape with its channel
``nuc_compact.def``                            the routed DEF
``nuc_compact.v``, ``nuc_compact_physical.v``  28,894 and 246,551 instances
``nuc_compact_{slow,typ,fast}.spef``           one extraction of 29,340 nets, capacitance scaled per corner
``nuc_compact_{func,bist,shift}.sdc``          each mode at 103 MHz, 608 port delays each
``nuc_compact_func_{slow,typ,fast}.lib``       functional models
``nuc_compact_shift_{slow,typ,fast}.lib``      scan shift models
=============================================  =================================================================================================

The physical netlist holds 2 antenna diodes, 115,968 fill cells and 101,687
decap cells (97,212 ``sg13g2_decap_8`` and 4,475 ``sg13g2_decap_4``). The
abstract has 585 obstruction rectangles (Metal2 50, Metal3 510, every other
layer 2, TopMetal2 17) with 46 Metal2, 261 Metal3 and 10 TopMetal2 pin
channels, as in the first run and as ``nuc``'s but for two Metal3
rectangles. The pin table (``make PART=compact pin-table``) differs from the
first run's only in the commit that it names.

The constraint files count the port budgets from
``u_nuc.g_bank_2048.g_bank[0].u_bank.access_data[8]`` (``clk``) and
``u_nuc.u_cdc.u_core_reset_sync/first_stage`` (``ring_clk``) in ``func``
and ``bist``, and from ``u_nuc.g_bank_2048.g_bank[0].u_bank.access_data[4]``
in ``shift``, each the register whose clock arrives nearest its clock's
mean. The first run took ``u_nuc.u_offset_net.return_beat[5]``,
``u_nuc.u_cdc.table_hold[9]`` and ``u_nuc.u_offset_net.address_macro[4]``.
The ring reference is a synchronizer flop whose flat name holds a ``/``.
The timer finds it by that name (one pin), but a chip tool that splits
names at the divider would have to escape it.

Read-back
~~~~~~~~~

==========================================  ==========================================================
Read                                        Result
==========================================  ==========================================================
tech LEF and ``nuc_compact.lef``            block of 3628.8 x 2419.2 um, 309 pins, 317 pin shapes
                                            checked against the obstructions, LAYOUT READ-BACK PASS
cell and SRAM LEF and ``nuc_compact.def``   246,551 instances, 309 ports, a die of 6 corners and
                                            7,023,034.4 um2, equal to the abstract's outline
``nuc_compact.gds`` against the pin table   each of the 317 channels holds only its pin's own metal
``nuc_compact.lef`` in a test top           307 nets, 0 unrouted, 0 violations, 0 wiring faults,
                                            ROUTING TRIAL PASS
netlists, SPEF and SDC at each corner       both netlists link with 307 ports, 356 drivers
                                            unannotated, all on nets without a load,
                                            TIMING READ-BACK PASS three times
each of the six models                      MODEL READ-BACK PASS six times
model figures, ``func`` and ``shift``       MODEL CORNERS PASS: 174 clock-to-output arcs grow from
                                            fast to typ to slow, in each mode
==========================================  ==========================================================

Worst setup and hold slack as the timer read the views (ns):

=======  ================  ================  ================
Mode     Slow              Typical           Fast
=======  ================  ================  ================
func     +0.665 / +0.284   +2.345 / +0.180   +3.125 / +0.108
bist     +0.665 / +0.284   +2.345 / +0.180   +3.125 / +0.108
shift    +15.851 / +0.280  +17.366 / +0.160  +18.249 / +0.089
=======  ================  ================  ================

These agree with the ECO stage's last reading of the same layout (setup
+0.666 ns at slow, hold +0.108 ns at fast in ``func`` and +0.088 ns in
``shift``).

The models were written one corner a session. As a spot check, the latest
clock-to-output of the corrected stream reads 4.613 ns in the slow model,
2.899 ns in the typical and 1.948 ns in the fast, and that of
``s_axis_tready`` 7.422, 4.612 and 3.017 ns.

Model against the block, in ps, worst port of each kind (model's slack less
the block's):

=======  =======  ===========  ==========  ===========  ===============  ==============
Model    Corner   Input setup  Input hold  Bounds       Output setup     Output hold
=======  =======  ===========  ==========  ===========  ===============  ==============
func     slow     -2.6         -10.1       +1429.2      -56.8            +41.8
func     typical  -2.8         -4.3        +875.0       -34.1            +25.2
func     fast     -2.0         -15.6       +570.0       -22.4            +17.0
shift    slow     -2.6         -10.1       none         -56.8            +41.8
shift    typical  -2.8         -4.3        none         -34.2            +25.2
shift    fast     -2.0         -15.6       none         -22.4            +17.0
=======  =======  ===========  ==========  ===========  ===============  ==============

As for ``nuc``, the worst bound is ``ring_rst_n`` (1.43 ns too optimistic at
the slow corner), so the three latency-free bounds must be judged against the
block's own figures at the chip, and output hold is up to 42 ps optimistic.
Input hold is now up to 15.6 ps pessimistic at the fast corner
(``s_axis_tdata[9]``).

The two layouts against each other:

=========================================  ====================  ====================
Figure                                     7d29948's layout      ab6464f's layout
=========================================  ====================  ====================
instances, logical / physical netlist      29,045 / 246,605      28,894 / 246,551
GDS cells under ``nuc_compact``            372                   371
extracted nets                             29,491                29,340
``func`` setup, slow / hold, fast (ns)     +0.622 / +0.109       +0.665 / +0.108
``shift`` setup, slow / hold, fast (ns)    +16.053 / +0.104      +15.851 / +0.089
corrected stream, latest out, slow (ns)    4.665                 4.613
``s_axis_tready``, latest out, slow (ns)   7.263                 7.422
input hold, model less block, worst (ps)   -8.1                  -15.6
``ring_rst_n`` bound, slow (ps)            +1407.8               +1429.2
output setup / hold, slow (ps)             -56.6 / +41.6         -56.8 / +41.8
pin channel fault, faults found            24                    22
=========================================  ====================  ====================

Routing trial
~~~~~~~~~~~~~

The first run, on 7d29948's layout, stopped at the routing trial:

::

   [INFO GRT-9038] Overflow: 193 tracks on 151 gcell edges, 151 edges short of tracks.
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow sat in the last column of global routing cells inside the
block along the notch's upright edge, one track for each of the 192 pixel
inputs and ``rst_n``. The cells are 6.3 um wide and the test top placed the
block 201.6 um (32 cells) from its edge, so the derivative's notch edge at
x = 1814.4 um (288 cells) fell exactly on a cell boundary. The router then
finds no free track from the pin's cell into the notch, although each pin's
channel reaches the edge. ``nuc``'s edge at 1885.44 um lies 1.74 um past a
cell boundary and passed. We checked the cause in a scratch copy of the trial, with
``nuc``'s abstract from its last views build:

=============================================================  =============================================
Trial                                                          Result
=============================================================  =============================================
``nuc_compact``, block at 201.6 um (notch edge on a boundary)  193 tracks of overflow on 151 edges, GRT-0116
``nuc_compact``, the same with congestion allowed              detailed routing: 0 violations, 0 unrouted
``nuc``, block moved 4.56 um right (notch edge on a boundary)  193 tracks of overflow on 157 edges, GRT-0116
``nuc``, the same with congestion allowed                      detailed routing: 0 violations, 0 unrouted
``nuc_compact``, block at 204.96 um                            0 unrouted, 0 violations
``nuc``, block at 204.96 um                                    0 unrouted, 0 violations
=============================================================  =============================================

The overflow is therefore the global router's count at a cell boundary and
not a fault of either abstract. The trial now places the block 204.96 um
from the test top's edges, a whole number of Metal2 and Metal3 pitches that
keeps every edge of both parts off the cell boundaries. The integration
notes tell the chip team about the placement that provokes it. The stock
abstract still fails the trial, with the congestion at the notch's inner
corner. On ab6464f's layout, whose pins are those of 7d29948's, the trial
passed at the first attempt.

Faults
~~~~~~

``make PART=compact views-fault`` on ab6464f's views passed in 8 s. Each
fault failed as it must:

- the layout read-back of the abstract cut off halfway: exit 1
  (``LEFPARS-1: the file ends too early``);
- the pin channel check on channels widened by 3 um:
  ``FAIL pin access: 22 faults in the channels of 317 pin shapes``;
- the routing trial on the stock abstract: exit 1, GRT-0116 with up to 437%
  of the routing capacity asked for near the notch's inner corner;
- the model read-back without a model:
  ``FAIL missing view: build/compact/views/fault/nuc_compact_func_slow.lib``;
- the model figures with the slow model as the fast one:
  ``FAIL model corners: 174 of 174 clock-to-output arcs do not grow from fast to typ to slow``;
- the period check of ``nuc_compact_func.sdc`` against the shift period of
  40 ns: exit 1. With one grade there is no faster grade's file to refuse,
  and no shift comparison to test.

``make PART=compact pin-table-fault`` also failed its bad input as it must:
``FAIL pin table: clk on Metal2 at (1819.100, 977.680) lies on no edge of the
outline``.

Warnings, and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- LPN-0006 once for each ``func`` model (exceptions with ``-to`` or
  ``-through`` left out), and the routing trial's one warning that no timing
  was loaded.
- Each timing read-back printed 504 warnings, twice the 252 spare gates and
  flops (336 spares less 84 tie cells), as ``nuc``'s 630 are twice its 315.
  The model read-backs printed none. ``check_setup -multiple_clock`` counts
  365 ring-node register pins with both clocks, as in ``nuc``.
- ``nuc``'s views were not rebuilt with the changed rules in these runs. The
  model figures ran on ``nuc``'s models in ``build/views`` (174 arcs in order
  in each mode), and the new trial placement on its abstract there
  (0 unrouted, 0 violations, and the stock abstract still fails).
- The views were not compared with sign-off's timing of the derivative,
  whose record is ``runs/release_1_5.rst``.
