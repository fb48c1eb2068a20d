Release 1.1 sign-off
====================

Release 1.1 is commit 66bae5f. We cloned it into a new folder, with ``build/`` a link to an empty folder, and ran
``make signoff SIGNOFF_ARGS=--record``, which took 63 minutes on four
threads. The target cleaned the flow, synthesized, ran the layout to GDS with
the ECO stage, the layout reports, the project's checks and own checks, built
and read back the hand-off views, and then ran the whole sign-off
configuration, which renewed ``runs/signoff.csv``. Every project script
passed (``own_checks.status`` 0).

The sign-off report
-------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    7 of 7 items passed, 13 s
  PASS  equiv        6 of 6 items passed, 96 s
  PASS  crossings    10 of 10 items passed, 154 s
  PASS  antenna      1 of 1 items passed, 289 s
  PASS  grid         7 of 7 items passed, 294 s
  PASS  placement    3 of 3 items passed, 613 s
  PASS  rtl          7 of 7 items passed, 770 s
  PASS  coverage     3 of 3 items passed, 1022 s
  PASS  drc          3 of 3 items passed, 1220 s
  PASS  lvs          12 of 12 items passed, 1294 s
  PASS  routing      6 of 6 items passed, 1397 s
  PASS  power        4 of 4 items passed, 1420 s
  PASS  parasitics   3 of 3 items passed, 1449 s
  PASS  electrical   28 of 28 items passed, 1449 s
  PASS  corners      15 of 15 items passed, 1450 s
  PASS  slack        57 of 57 items passed, 1450 s
  PASS  bench        16 of 16 items passed, 1452 s
  PASS  macros       15 of 15 items passed, 1460 s
  PASS  clocks       21 of 21 items passed, 1630 s
  PASS  constrained  26 of 26 items passed, 1630 s
  PASS  exceptions   3 of 3 items passed, 1630 s
  PASS  sdc          30 of 30 items passed, 1630 s
  PASS  ir           2 of 2 items passed, 1650 s
  PASS  gatesim      24 of 24 items passed, 1917 s
  PASS  mutants      2 of 2 items passed, 2254 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       1 of 1 items passed, 24 s
  SIGNOFF PASS nuc: 30 passed; not applicable: frozen, rebuilt, levels, record

What changed
------------

Release 1.1 rebuilds the frozen RTL of release 1.0 with four changes to the
layout and its scripts, inside the same outline and limits.

- Tool hooks. The clock tree script, the ECO stage and the views' routing
  trial called commands and options that only the router has. These now sit
  in hooks under ``tools/`` (``clock_tree_build.tcl``, ``eco_repair.tcl``,
  ``wiring_check.tcl``), named by variables that ``tools/tools.mk`` and
  ``tools/views.mk`` set, and the outline's corners are read by a procedure
  that works in either database binding. With the repair in its hook, the
  ECO stage on the release 1.0 routed database listed the same 453 added and
  3 resized cells, byte for byte (``cmp`` of the two ``eco_changes.txt``).
- Notch pins. The floorplan closes the notch with an obstruction on every
  layer, and the router keeps a spacing from it, which had held the pixel
  input, ``rst_n``, ``clk`` and handshake pins 0.25 um inside the notch's
  edges. ``flow/notch.tcl`` sets the metal and via obstructions back from the
  notch's two inner edges by each layer's spacing, and every pin now touches
  the outline. The pins' edges, order and layers are unchanged.
- Spare cells. Fourteen clusters of 28 cells (392) are added after global
  placement (``flow/spares.tcl``), as the specification's floorplan section
  states.
- Decoupling cells. 3.54 nF of decap cells go into free rows before detailed
  routing (``flow/decap.tcl``), sized and placed as the integration notes
  state.

Trial builds
------------

Each trial ran the layout to GDS with the ECO stage in a build folder of its
own. Figures are from the ECO stage's own extraction unless marked.

====  ==============================================  =========  =========  ========  =============================================
Run   Change against the one before                   Setup      Hold       Overflow  Outcome
                                                      slow (ns)  fast (ns)
====  ==============================================  =========  =========  ========  =============================================
a     notch, spares at each unit's centre, decap      +0.973 *   +0.074 *   6,128     sign-off subset passed but for names: a tie
      by the drop at default activity                                                 net shared its cell's name, which the netlist
                                                                                      reader and the parasitics check refused
c     spares in the least crowded square near the     +0.675     +0.084     6,271     sign-off subset with DRC, LVS, power and
      unit, tie nets renamed                                                          gate-level simulation passed; the four-state
                                                                                      reset check failed on the final netlist
d     chains end on flops with a reset                +1.423     +0.090     5,510     reset check passed
e     spare flops on their nearest register's clock   +1.257     +0.086     6,047     tree buffers 1,285 against 1,377 (c) and
                                                                                      1,526 (d)
====  ==============================================  =========  =========  ========  =============================================

\* from sign-off's report

Run a placed each cluster on the centre of its unit's cells. The worst path
moved into the lane, whose cells the cluster had pushed apart, and setup fell
to +0.973 ns. Run c put each cluster in the least crowded 30 um square within
90 um of that centre. Its worst path, from the input stage's configuration
register ``active_config[16]`` to the update unit's ``pair_sum_1[32]``, is the
same path as in release 1.0 but lies away from every cluster; its slack moves
with the repair's rebuilt logic from run to run (+0.675, +1.423 and +1.257 ns
in runs c to e), so we read it as placement noise and not as the clusters'
cost.

In run c the four-state reset check failed on the final netlist:
``test_scan_out[3]`` and ``test_scan_out[6]`` stayed unknown after reset.
The scan stitch had ended chains 3 and 6 on flops without a reset
(``g_bank[1]`` and ``g_bank[11]`` read-data registers); the chain order had
moved with the new floorplan. The stitch now ends every chain on a flop whose
reset pin is not tied, and the check passed from run d on.

Runs a to d hung the spare flops on the root clock. The tree builder then
balanced 28 far-apart sinks against the root, and the tree grew by 102 (c)
and 251 (d) buffers over release 1.0; in run c the tree drew 0.5 mW more at
full load. From run e each cluster's flops take the clock net of the
register nearest to them before the tree is built, and the tree has 1,285
buffers.

The release build changed one more thing against run e: the decap cells are
placed by the drop with only the clock network switching, the charge at the
clock edge. On run e's database the default-activity drop had put 73% of
them in the short leg, and 37% of the tree buffers and half of the SRAM clock
buffers had no decap within about 25 um. With the clock-edge drop, 98.8% of
the tree buffers, every SRAM clock buffer, 48 of 53 clock gates and every cell
of the lane have one.

Timing
------

Worst slack from sign-off's report (ns), setup / hold:

=======  ================  ================  ================
Mode     Slow              Typical           Fast
=======  ================  ================  ================
func     +1.258 / +0.226   +2.644 / +0.136   +3.306 / +0.030
bist     +1.258 / +0.226   +2.644 / +0.136   +3.306 / +0.030
shift    +16.558 / +0.178  +17.844 / +0.114  +18.490 / +0.026
=======  ================  ================  ================

Against release 1.0, setup / hold (ns):

=======  ======  ==================  ==================
Mode     Corner  Release 1.0         Release 1.1
=======  ======  ==================  ==================
func     slow    +1.197 / +0.202     +1.258 / +0.226
func     typ     +2.540 / +0.146     +2.644 / +0.136
func     fast    +3.235 / +0.086     +3.306 / +0.030
bist     slow    +1.197 / +0.202     +1.258 / +0.226
bist     typ     +2.540 / +0.146     +2.644 / +0.136
bist     fast    +3.235 / +0.086     +3.306 / +0.030
shift    slow    +15.533 / +0.202    +16.558 / +0.178
shift    typ     +17.245 / +0.146    +17.844 / +0.114
shift    fast    +18.216 / +0.086    +18.490 / +0.026
=======  ======  ==================  ==================

The worst setup path at the slow corner runs inside the lane, from
``gain_difference[2]`` to ``gain_low[28]``. The worst hold path at the fast
corner runs from the port ``test_scan_in[1]`` to the first flop of chain 1,
``u_update_path.group_pixel[12]`` (SCD), +0.030 ns in ``func`` and +0.026 ns
in ``shift``. The ECO stage's own timing put every hold path at +0.087 ns or
better, so the two disagree by 57 ps on this port path. Port budgets count
from the clock's mean arrival at the registers, which each session works out
for itself, and we have not traced which part of the path differs. In
release 1.0 the worst hold path was an SRAM input, on which the two agreed
within 2 ps.

ECO stage
---------

::

  ECO: 45 cells added, 10 resized, 39 removed (listed in build/flow/results/ihp-sg13g2/nuc/eco/eco_changes.txt)

==================================================  =====
Change                                              Cells
==================================================  =====
hold buffers added (``sg13g2_buf_1``)               24
buffers added (``buf_2``, ``buf_8``, delay cell)    4
buffers resized, mostly to delay cells              10
decap cells removed to make room                    39
``sg13g2_decap_4`` added back in the gaps           17
==================================================  =====

Hold at the fast corner went from +0.028 ns (``func``, an SRAM input) and
-0.019 ns (``shift``, the port ``ring_out_data[2]``) before the stage to
+0.087 ns in both after it, by the stage's own extraction. The stage is the
same as in release 1.0, with its commands in the tools hook.

Notch pins
----------

Every signal pin now touches the outline, with a gap of 0 in the abstract's
pin table for all 317 pin shapes. On the notch's upright edge the Metal3
pins span x = 1884.44 to 1885.44 um (``s_axis_tdata[0]`` at
y = 9.98 to 10.18 um, ``s_axis_tdata[191]`` at y = 982.70 to 982.90 um and
``rst_n`` at y = 1001.18 to 1001.38 um). On its top edge the Metal2 pins span
y = 1005.48 to 1006.48 um (``clk`` at x = 1890.14 to 1890.34 um, the
handshake from ``s_axis_tvalid`` at x = 1900.22 um to ``s_axis_tready`` at
x = 1930.46 um). The main DRC deck passed on the GDS, the router reported
no violation, and the views' read-back passed:

::

  abstract: block nuc, 3770.88 x 2513.7 um, 309 pins, obstructions OVERLAP 2, Metal1 2, Metal2 50, Metal3 508, ...
  pin access: 317 pin shapes, each channel to the edge holds only the pin's own metal
  routing trial: 307 nets to the block's signal pins, 0 unrouted, 0 violations, 0 wiring faults

Each pin's cut-out in the LEF's obstruction is now the pin's own box widened
by the layer's spacing, as for the pins on the other edges, and no channel
reaches from a notch pin to the edge. The routing trial in the test top
reached all 192 pixel inputs through the notch.

Views
-----

``make views`` built every hand-off view from the release database, and every
read-back passed at all three corners. The timing models against the block,
largest model-minus-block slack: port-to-register setup and hold within
9.5 ps at every corner; register-to-port hold up to +23 ps at the fast corner
(``m_axis_tdata[25]``) and +54 ps at the slow one (``test_bist_done``), as in
release 1.0; the latency-free bound on ``ring_rst_n`` up to +1.90 ns at the
slow corner (1.30 ns in release 1.0), which the chip must time from the
block's own figures as before.

Before and after
----------------

=========================================  ================  ================
Figure                                     1.0 (142e80d)     1.1 (66bae5f)
=========================================  ================  ================
verdict                                    SIGNOFF PASS      SIGNOFF PASS
setup slack, slow, func and bist           +1.197 ns         +1.258 ns
setup slack, slow, shift                   +15.533 ns        +16.558 ns
hold slack, fast, func and bist            +0.086 ns         +0.030 ns
hold slack, fast, shift                    +0.086 ns         +0.026 ns
hold slack, slow, func / shift             +0.202 ns         +0.226 / +0.178 ns
synthesized logic                          20,827            20,856
scan flops and lockup latch                6,294             6,294
clock tree buffers                         1,275             1,285
hold buffers                               2,643             2,848
other repair buffers                       4,214             4,184
port buffers                               294               296
scan-enable tree                           1,387             1,357
reset trees                                856               827
spare cells                                none              392
placed cells (sign-off)                    37,798            38,348
decap cells                                none              101,939 (3.54 nF)
standard-cell area (sign-off)              698,078 um2       707,043 um2
wire length                                4.045 m           4.022 m
global route overflow after repairs        7,466             6,047
router violations                          0                 0
full load (project window)                 45.836 mW         46.297 mW
full load, standard cells                  29.106 mW         29.568 mW
idle standard cells / full load            11.5%             11.0%
partial load / full load                   30.1%             30.5%
static drop at 1.25x, VDD / VSS            0.561% / 0.496%   0.658% / 0.559%
sign-off drop, VDD                         0.33%             0.40%
sign-off power_mw                          32.30 mW          32.65 mW
worst SRAM output load, slow               17.33 fF          15.19 fF
ECO stage                                  453 added,        45 added (28
                                           3 resized         cells, 17 decaps),
                                                             10 resized,
                                                             39 decaps removed
=========================================  ================  ================

Full load grew by 0.461 mW. By cell kind, from the window's power of each
cell: the clock tree 0.186 mW (ten more buffers and a tree built afresh),
the hold buffers 0.106 mW, the decap cells' leakage 0.079 mW, the spare cells
0.063 mW (the clock pins of the 28 spare flops) and the rest 0.028 mW. The
static drop rose to 0.658% with it. Its worst point lies among the clock
tree buffers at (1076, 1116) um in the bottom channel, 100 um left of the
release 1.0 worst point at (1180, 1115) um, and stays well inside the 1.6%
limit.

Release bars and extra rules
----------------------------

Afterwards we ran the same configuration once more on the same build with
the release bars (``signoff run signoff/nuc.toml --release --out
build/signoff/release``), in which nothing may be open. It ended:

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS nuc: 31 passed; not applicable: frozen, rebuilt, levels

The kit's extra DRC rules ran once on the release GDS (``make extra-rules``):
862 rules and no marker in 1,787 s, each of the nine marker databases empty
(``runs/extra_rules.rst``). CI ran on a fresh clone of 66bae5f with an empty
home folder and passed: 18 steps passed, none failed, in 12 minutes.

What was not run
----------------

The kit's density rules were not run, as in release 1.0, since the block has
no metal fill. The decap sizing rests on a charge estimate, not on a
transient analysis of the grid, and the SRAMs' own capacitance is not known.
