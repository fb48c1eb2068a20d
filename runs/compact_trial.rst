Derivative nuc_compact: trial layout
====================================

The derivative ``nuc_compact`` holds its offset table in six 2048x64 banks
(:doc:`../doc/specification`, Derivative nuc_compact). This record covers
its first synthesis, the outline and floorplan derived from it, placement,
the clock tree and a trial route, all at 103 MHz. Nothing of the derivative
is signed off. The figures are from run t1, made at commit dbc0fe5 with
``make PART=compact PART_BUILD=build/compact_t1`` and the targets named
below, at four threads. An earlier run of the same flow from the working
tree gave the same figures.

``nuc`` from the new sources
----------------------------

The sources now take the bank count, the lines a bank and the part
register as parameters of ``nuc``. At the default parameters they are
proven equal to release 1.4's RTL (``make release-equivalence``: release
1.4 as read against the netlist of the current sources, mode strict with
registers paired, EQUIVALENT, exit 0; that netlist against the current RTL,
EQUIVALENT, exit 0). The same proof on a copy whose ring node answers
another block identifier ends NOT-EQUIVALENT, exit 1, at
``u_ring_node.ring_out_data[0]`` (``make release-equivalence-fault``).

We built ``nuc``'s layout from the new sources and scripts into a folder of
its own (``make FLOW_BUILD=build/nuc_new gds``, at commit 2e094b5's
sources and scripts, 4 minutes) and compared it with the release 1.4 build
from its clean checkout:

=========================  ==================================================
File                       Against release 1.4 (3e6a420)
=========================  ==================================================
synthesized netlist        byte-identical
final DEF (``6_final``)    byte-identical
final netlist              byte-identical
final GDS                  differs only in the dates of the library record
                           and of 421 structure records (BGNLIB, BGNSTR)
=========================  ==================================================

Sign-off's checks that read the RTL, the bench or the netlists then ran on
``nuc`` with the new sources and the new bench, on that layout
(``signoff run signoff/nuc.toml --only gatesim,equiv,rtl,structure,crossings,faults``
at commit c5406e1, 12 minutes): gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7,
structure 7 of 7, crossings 10 of 10 and the bank-5 read fault 1 of 1, all
PASS. The lock, design, bench, coverage and mutant groups pass in CI.

The bank tiles of the derivative are a module of their own
(``nuc_offset_bank_2048``), chosen by the loop that builds them in ``nuc``.
A wrapper chosen inside ``nuc_offset_bank`` would have put a generate scope
into every bank path of ``nuc`` and renamed its registers and macros, so
the tile's hundred lines are repeated with the wider address and the other
wrapper. This is listed as a weakness.

Synthesis
---------

Synthesis at 9.708 ns (``NUC_GRADE`` 103) gives 22,388 cells, 5,239
registers and 414,382 um2 of cells, against 486,766 um2 for ``nuc`` at the
same period. By kind, from the two netlists:

================  ============  ===========  =======
Kind              ``nuc``       derivative   Change
================  ============  ===========  =======
flops             6,275         5,221        -1,054
other logic       12,729        11,380       -1,349
inverters         3,835         3,244        -591
buffers           1,554         1,173        -381
xor and xnor      1,280         1,269        -11
clock gates       66            60           -6
macros            16            10           -6
total             25,768        22,370       -3,398
================  ============  ===========  =======

Six tiles fewer remove about 0.072 mm2 of cells, close to the plan's
0.068 mm2. The worst path of synthesis is a bank read, as the read timing
of the specification expects, since synthesis clocks the macros with their
registers.

Outline and floorplan
---------------------

The outline rule of ``nuc`` (54% of the L, H rounded up to five rows) gives
H = 2,400.30 um and W = 3,600.00 um, the review's case D1. The floorplan
stage found it and stepped up::

  Outline: the short leg's bottom row ends at 1790.51 um, 0.11 um too far for a core that ends at 1790.40 um,
    so H takes the next step to 2419.20 um (utilization 53.15%)
  Outline: cells 414382 um2, macros 3318275 um2, L 3628.80 x 2419.20 um less 1814.40 x 967.68 um, utilization 53.1%
  Macro fit: 10 macros inside the core, halos of 9.6 x 7.56 um inside the outline and clear

===============================  ===============================  ===============================
Figure                           ``nuc`` (release 1.4)            derivative (t1)
===============================  ===============================  ===============================
Outline                          3,770.88 x 2,513.70 um           3,628.80 x 2,419.20 um
Notch                            1,885.44 x 1,005.48 um           1,814.40 x 967.68 um
L area                           7.583 mm2                        7.023 mm2
Utilization at the floorplan     54% (the rule)                   53.15%
Die area (goal at most 9.0 mm2)  9.479 mm2                        8.779 mm2
Bank rows                        three rows of four               two rows of three
Middle channel                   between rows 1 and 2             160.32 um, 145.20 um in halos
Logic column                     421.44 um                        1,121.76 um
Register root buffers            10                               14
===============================  ===============================  ===============================

The middle channel holds the six tiles. Their access and capture regions
are 37.80 um deep on each side, which leaves 69.60 um between them. Metal5
crosses the channel on 381 tracks, of which the grid's straps take about
23. Without a bottom row of banks the ``clk`` pin and the four pixel
handshake pins stand 7.56 um below the lower bank row, at the notch's inner
corner. The twelve spare-cell clusters include one for each column of
banks (``bank_column0`` to ``bank_column2``).

.. image:: compact_trial_floorplan.png
   :width: 600
   :alt: floorplan of the derivative

.. image:: compact_trial_placed.png
   :width: 600
   :alt: placed derivative

The pictures are made by ``make PART=compact floorplan-image image``. The
placed picture shows the cells in the short leg, in the middle channel and
in the ring and test region, and the 1.12 mm logic column nearly empty.

Placed timing
-------------

Setup at the slow corner with 5% OCV and 0.3 ns of uncertainty, on the
placed design (``make PART=compact place-timing-modes``). With ideal clocks
every macro is clocked with its registers, and the bank read fails. With
the macros' clock pins 1.378 ns ahead (release 1.4's least lead at the slow
corner, the lead that the trunk and the root chain are built to give), no
endpoint fails:

=====  ===========================  ==================================
Mode   Ideal clocks WNS / TNS (ns)  SRAM clocks 1.378 ns ahead (ns)
=====  ===========================  ==================================
func   -0.38 / -145.67              0 / 0, worst +0.25 (update path)
bist   -0.38 / -145.67              0 / 0, worst +0.25
=====  ===========================  ==================================

Both are within 5% of the period (0.485 ns). Worst paths by group
(``make PART=compact rank-paths``, the final columns taken on the database
after the tree with wires from placement)::

  Placed, ideal clocks, 103 MHz:
  group                         worst ns   under 1  failing
  sram read                       -0.384       768      768
  update path                      0.247        52        0
  ports                            0.353         8        0
  lanes and multiplies             0.585        11        0
  After the clock tree, wires from placement, 103 MHz:
  ports                            0.678         6        0
  update path                      0.681        28        0
  lanes and multiplies             0.750         6        0
  sram read                        1.183         0        0
  other                            1.929         0        0
  gate enables                     1.974         0        0
  motion unit                      2.123         0        0
  bank select and offset read      2.427         0        0

After the tree the bank read keeps +1.18 to +1.35 ns in the six banks::

  clock network delay (propagated)   1.972   g_bank[2].u_bank.u_sram.u_macro/A_CLK
  A_DOUT[29]                         9.482   11.454 (access, derated)
  clock network delay (propagated)   3.539   13.247 at read_data[29]/CLK
  clock uncertainty                 -0.300
  library setup time                -0.310
  slack (MET)                        1.183

The read has no logic stage, so it asks for no change of the RTL. The
update path is the tightest logic at placement (+0.25 ns) because
synthesis and repair stop at the constraint: the derivative is sized at
9.708 ns, where ``nuc``'s layout is sized at 8.333 ns. No path of the trial
asked for an RTL change.

Clock tree and SRAM clock lead
------------------------------

The tree has 1,051 buffers, register latency 2.31 to 2.41 ns and 107 ps of
skew. The SRAM trunk reaches the macros at 1.61 to 2.11 ns at the slow
corner. With ten root buffers, as in ``nuc``, bank 2, both window line
buffers and the motion macro fell below the window's lower bound (bank 2 at
0.970, 0.626 and 0.454 ns at slow, typical and fast, the even line buffer at
0.754, 0.518 and 0.407 ns). Fourteen buffers put every lead inside its
window. Measured by ``make PART=compact sram-lead`` on the trial route
(extracted, before the ECO stage), least low lead and greatest high lead
over func, bist and shift (ns):

==================  ==================  ==================  ==================
Macro               slow (1.06-4.40)    typ (0.72-4.88)     fast (0.51-2.96)
==================  ==================  ==================  ==================
bank 0              1.668 / 2.223       1.060 / 1.412       0.749 / 0.986
bank 1              1.673 / 2.250       1.074 / 1.436       0.753 / 0.994
bank 2              1.392 / 1.984       0.886 / 1.261       0.623 / 0.874
bank 3              1.728 / 2.289       1.103 / 1.459       0.776 / 1.016
bank 4              1.610 / 2.182       1.038 / 1.397       0.733 / 0.972
bank 5              1.571 / 2.145       1.024 / 1.384       0.736 / 0.976
even line buffer    1.173 (from 1.03)   0.781 (from 0.66)   0.588 (from 0.49)
odd line buffer     1.379               0.897               0.654
offset line buffer  1.500               0.984               0.717
motion macro        1.503 (from 0.90)   0.946 (from 0.65)   0.655 (from 0.49)
==================  ==================  ==================  ==================

The check still fails, on the path figures under the bounds, which the
window file for the derivative (``checks/sram_lead_window_compact.txt``)
takes from ``nuc``'s layout. 33 lines fail, among them::

  FAIL sram lead: func typ: u_nuc.u_update_path.u_line_buffer.u_lb_even.u_macro has a longest input path of 1.313 ns,
    over its allowance of 1.242 ns (RM_IHPSG13_2P_256x32_c2_bm_bist)
  FAIL sram lead: func fast: u_nuc.u_update_path.u_motion.u_motion.u_macro has a clock-gate enable sum of 0.450 ns,
    over its allowance of 0.416 ns (RM_IHPSG13_1P_1024x16_c2_bm_bist)

The misses are bank 1's register spread (0.296 ns against 0.25 ns at
slow), bank 3's longest input path (2.301 against 2.300 ns at typical), the
even line buffer's longest input path (2.151 against 2.028 ns at slow) and
the clock-gate enable sums of both window line buffers and the motion
macro. None moves a lead out of its window. The derivative's path figures
and the bounds computed from them are set in its full pass, on its final
layout, as the specification's method does for ``nuc``.

Congestion
----------

The trial route (``make PART=compact route-def``) ended with 59 tracks of
global-route overflow and no detailed-route violation::

  Metal2          333946         52491           15.72%             0 /  1 /  1
  Metal3          569249         92870           16.31%             1 /  0 / 41
  Metal5         1600633        122063            7.63%             1 /  0 / 17
  Total          3317618        357264           10.77%             2 /  1 / 59
  [INFO GRT-9011] Tightest area (1742.4, 1699.2) (1771.2, 1728.0) um: 91% of what detailed routing can fill

Every one of the 51 congested cells of the global-route grid is in the
middle channel, over the first column of banks (x from 1,600 to 2,200 um),
where the bank bus enters from the logic column. ``nuc``'s release layout
had 10,423, nearly all in its column gaps. A run of the same flow with ten
root buffers had 445, so the channel is near its limit and the figure moves
with the placement. It is the floorplan's main figure to watch in the full
pass.

Checks
------

=================================================  ========================================
Check                                              Result (t1)
=================================================  ========================================
``signoff run --early`` on the placed DEF          SIGNOFF PARTIAL, 4 passed (lock, sdc,
                                                   constrained, exceptions), placement not
                                                   applicable, nothing failed
floorplan and scan targets (``check-targets``)     pass
the same on a bank turned upside down              fails, as it must
the same on broken chains (scan fault)             fails on all four cases, as it must
placed netlist against the RTL (``equivalence``)   EQUIVALENT, exit 0
sign-off's rtl, structure and crossings            PASS (7, 7 and 10 items), on t1's
                                                   netlist and trial-route DEF
sign-off's faults (the bank-5 read fault)          PASS: the bist run fails on it
=================================================  ========================================

Sign-off's rtl, structure and crossings checks read the final DEF that
``signoff/nuc_compact.toml`` names, which the trial does not have, so they
ran with a copy of that configuration in the build folder whose ``[files]``
name t1's synthesized netlist and trial-route DEF. The rtl check proved all
but 138 of 18,589 compare points and matched those on 20,000 random cycles,
as it does on ``nuc`` (140 of 23,448).

Not run, or failed
------------------

- No hold repair, ECO stage, sign-off timing, power, static drop, DRC,
  LVS, gatesim or equiv was run on the derivative: they belong to its full
  pass. The four-state reset and scan shift simulations
  (``tests/reset_x_tb.sv``, ``tests/scan_shift_tb.sv``) instantiate ``nuc``
  only, and the netlist bench and power targets pass no define for the
  derivative yet.
- The lead check fails on the path figures above.
- The timing after the tree uses wires from placement, not extraction.
- The logic column is nearly empty while the middle channel is the only
  congested region.
