Release 1.1: hold at the first flop of scan chain 1
===================================================

Release 1.1 (66bae5f) passed sign-off with a worst hold slack of +0.026 ns in shift mode at the fast corner.
The path runs from input port ``test_scan_in[1]`` through ``rebuffer5089`` to pin SCD of
``u_update_path.group_pixel[12]``, the first flop of scan chain 1. The ECO stage of the same layout had read
every hold path at +0.087 ns or better, and left this one alone. We timed the path again in two sessions on the
release's routed design, once as sign-off timed it and once as the ECO stage timed it, and compared the reports
line by line.

The 57 ps in the headline compares the worst path of each timing, and those are different paths. The router's
worst was a register-to-macro path (``g_bank[2].u_bank.u_sram.u_macro/A_DIN[3]``), which sign-off reads at
+0.0897 ns, within 3 ps of the router's +0.0869 ns. On the scan-input path itself the router read +0.1158 ns,
so the gap there is 90 ps.

Runs
----

* For sign-off's timing we reran sign-off's own script for shift mode at the fast corner in the same timer,
  with its database, its fast-corner parasitics, its libraries and the release's ``constraints/shift.sdc``. It
  gives +0.0260 ns, exactly the figure of the sign-off run.
* For the router's own timing we used the ECO stage's setup from ``flow/eco.tcl`` and the release's tool
  settings (both corners, the functional and shift modes, the router's extraction) on the final routed
  database. Its worst hold is +0.0869 ns at ``A_DIN[3]``, and on ``5_route.odb`` it is -0.019 ns at
  ``ring_out_data[2]``. These are the ECO log's figures after and before repair.
* Further runs of the router's session each changed one input (cut resistance, capacitance scale, sign-off's
  parasitics file, or the order in which the stage reads constraints and parasitics).

The sessions ran on the clean-checkout build of the release (the build of runs/release_1_1.rst) on
2026-12-26. Their scripts and full reports stayed in that build and are not part of the repository; the report
lines that matter are quoted below.

The two reports
---------------

The path at shift mode, fast corner, from the two full reports (times in ns):

.. list-table::
   :header-rows: 1

   * - Report line
     - Sign-off's timing
     - Router's own timing
     - Difference (ps)
   * - Port budget reference pin
     - ``u_sequencer.queue_word[1][44]`` CLK
     - ``u_update_path.group_pixel[6]`` CLK
     -
   * - Reference clock arrival, early
     - 1.3318
     - 1.2913
     - +40.5
   * - ``test_scan_in[1]`` (in), driver model
     - 0.0288
     - 0.0226
     - +6.2
   * - ``rebuffer5089/A``, input wire
     - 0.0000
     - 0.0083
     - -8.3
   * - ``rebuffer5089/X`` (sg13g2_buf_2)
     - 0.1130 (103.9 fF)
     - 0.1194 (114.6 fF)
     - -6.4
   * - ``group_pixel[12]/SCD``, wire
     - 0.0337
     - 0.0327
     - +1.0
   * - Data arrival
     - 1.5073
     - 1.4743
     - +33.0
   * - Capture clock arrival, late, ``group_pixel[12]/CLK``
     - 1.5452
     - 1.4243
     - +120.9
   * - Wire ``clknet_3_0_0_clk`` into ``clkbuf_4_0_0_clk/A`` (late)
     - 0.0975 (slew 0.188)
     - 0.0399 (slew 0.090)
     - +57.6
   * - Clock uncertainty
     - 0.0500
     - 0.0500
     - 0
   * - Library hold time
     - -0.1139
     - -0.1159
     - +2.0
   * - Slack
     - +0.0260
     - +0.1158
     - -89.8

Both sessions read the same ``shift.sdc`` and the same fast standard-cell library. Their written constraints
agree on the clock (40 ns, hold uncertainty 0.05 ns), the case analysis, the derates (0.95 early, 1.05 late, on
cells and nets) and the driving cell (sg13g2_buf_4). The input delay is 0.0 ns (min) in both, but it counts
from a different register. Clock reconvergence pessimism is zero in both, as expected for a port path. With the
same parasitics, the port's driver plus its input wire come to 0.0288 ns in both timers, and the library hold
time is -0.1139 ns in both. The macro libraries differ, but no macro lies on the path. Derates, library corner,
driving cell and load therefore contribute nothing.

Two causes remain, the port budget's reference register and the parasitics.

Port budget reference
---------------------

Every port budget in the constraints counts from ``at_mean_arrival clk``, which names the register whose clock
arrives nearest the mean arrival of the tree. That choice is made once, when the SDC is read, and is then kept
as a fixed ``-reference_pin``.

* Sign-off reads its parasitics before the SDC. At the fast corner in shift mode the mean is 1.4019 ns, and
  ``queue_word[1][44]`` sits on it.
* The ECO stage reads ``nuc.sdc`` and ``shift.sdc`` right after the database, before its extraction, and before
  the shift scenes exist. ``at_mean_arrival`` therefore saw a clock tree without wires, in the functional scenes. There
  the mean at the fast corner was 0.7972 ns, and ``group_pixel[6]`` lay 1.2 ps from it.
* Once the wires were extracted, ``group_pixel[6]`` arrives 67.8 ps after the mean (shift, fast, in the
  router's own timing), and 72.5 ps after it in sign-off's timing. It hangs on the same gated branch of
  ``u_clock_gate_update`` as the capturing flop, behind the long clock nets described below. Counting the input
  delay from it hides most of that branch's latency from every port hold check.

.. list-table::
   :header-rows: 1

   * - Timing, fast corner
     - Mean arrival (ns)
     - ``group_pixel[6]``, mid (ns)
     - ``queue_word[1][44]``, mid (ns)
   * - Router, as the SDC was read (no wires)
     - 0.7972
     - 0.7984
     - 0.8305
   * - Router, after its extraction (shift)
     - 1.2915
     - 1.3593
     - 1.2875
   * - Sign-off (shift)
     - 1.4019
     - 1.4744
     - 1.4019

In sign-off's timing the two candidate references arrive early at 1.3318 and 1.4007 ns, so the router's choice
alone is worth 68.9 ps on this path. The functional mode's budgets were chosen at the same point, and sign-off's
worst functional hold is the same path at +0.030 ns.

Parasitics
----------

The two extractions agree on capacitance before scaling, but not on resistance.

* Cut resistance. The platform's RC script sets Via1 to Via4 to 2 ohm a cut, and that value is stored in the
  database by the earlier stages. The router's extraction takes it from there. Sign-off sets 20 ohm, the kit's
  LEF value. The clock net ``clknet_3_0_0_clk`` runs 804 um on Metal5 and steps down through Metal4 to Metal3 at
  each Metal5 strap of the grid, which makes 54 single cuts. Its resistance is 1513 ohm in sign-off's extraction
  and 535 ohm in the router's. With 20 ohm cuts the router's extraction gives 1507 ohm.
* Capacitance scale. Sign-off times the fast corner with minimum RC, the nominal extraction with capacitance
  times 0.88. The router uses the nominal capacitance (``test_scan_in[1]``: 51.6 fF of wire against 58.6 fF).

Both make the clock tree slower in sign-off's timing. Because the capturing flop sits deeper on the long
branch than the sign-off reference, hold loses 20.8 ps on this path.

Attribution
-----------

Each step changes one input of the router's own timing, except the last two, which are taken from sign-off's
timing:

.. list-table::
   :header-rows: 1

   * - Step
     - Slack (ns)
     - Change (ps)
   * - As the ECO stage timed it
     - +0.1158
     -
   * - Cuts at 20 ohm in place of 2
     - +0.0988
     - -17.0
   * - Capacitance times 0.88
     - +0.0867
     - -12.1
   * - Sign-off's parasitics file in place of the router's extraction
     - +0.0950
     - +8.3
   * - Sign-off's reference register in place of ``group_pixel[6]``
     - +0.0261
     - -68.9
   * - Sign-off's report
     - +0.0260
     - -0.1

This gives 68.9 ps for the port budget's reference register and 20.8 ps for the parasitics (cut resistance 17.0,
capacitance scale 12.1, less 8.3 by which the two extractors differ at equal settings). The two timers differ
by 0.1 ps. Taken in the other order, the reference counts 68.2 ps on the router's parasitics and the
parasitics 21.6 ps.

Both causes lie in the layout flow's ECO stage. Sign-off's figure is the right one, and the release still
passes hold, by +0.026 ns.

Next re-layout
--------------

Release 1.1's scripts stay as they are. For the next layout, ``flow/eco.tcl`` should change as follows:

* Make every scene first (``set_mode`` and ``define_scene`` for shift), bring the parasitics into the timer,
  and only then read ``nuc.sdc`` and ``shift.sdc``. Scenes defined after the parasitics are read are timed
  without wires, so the order matters. With this order alone the reference moves to
  ``g_bank[1].u_bank.u_sram.test_clear`` and the router reads this path at +0.058 ns, its worst hold.
* After the platform's RC script, set Via1 to Via4 back to 20 ohm (``set_layer_rc -via ... -resistance
  0.020``) before the extraction. With both changes the router reads the path at +0.019 ns, 7 ps below
  sign-off, so ``ECO_HOLD_MARGIN`` (0.04 ns) would pad it.
* The minimum-RC scale of the fast corner is not part of the router's extraction. Timed on its extraction
  rescaled by 0.88, the path reads +0.013 ns. The present margin covers those 12 ps, so we keep the margin at
  0.04 ns or above and do not add a rescaled copy.

The trial (``eco_proposed.tcl``) only timed release 1.1's final database in the changed order. It did not
repair or route anything.

Not done
--------

* No sign-off run and no ECO repair were run. The changed ECO order was timed but not repaired.
* Only this path was traced. The other port paths count from the same reference register, so we expect the
  same offset, but did not measure it. Sign-off's next worst hold in shift is ``s_axis_tdata[63]`` at
  +0.053 ns.
* The slow corner and the functional mode were not traced path by path.

Closed in release 1.3
---------------------

Release 1.3's ECO stage extracts before it reads the constraints, uses the kit's cut resistances and the kit's
rules scaled per corner as sign-off scales them, and chooses the reference register at the fast corner. On
release 1.3's build its worst hold path in every mode reads within 10 ps of sign-off's
(``runs/release_1_3.rst``, ECO stage against sign-off).
