120 MHz speed grade
===================

The block is also offered in a faster grade whose core clock runs at 120 MHz
at the slow corner. We lay the block out once, to the faster grade, and sign
off that one routed database twice: as ``nuc`` against the base grade's limits
(103 MHz) and as ``nuc_120`` against the faster grade's. The ring clock, scan
shift, modes, corners, outline, pins, pin order, function and testbench are
those of the base grade. This note is the grade's plan. The specification
states the grade's requirements (Speed grades) and the SRAM clock lead
(SRAM clock lead), and the release record gives the runs.

Requirements
------------

==========================  ===================  ===================
Item                        103 MHz (base)       120 MHz
==========================  ===================  ===================
``clk`` period, slow        9.708 ns             8.333 ns
Pixel stream budget         3.9 ns               3.35 ns
Corrected stream budget     4.9 ns               4.21 ns
Ring port budget            18 ns                18 ns
Clock crossing bound        9.708 ns             8.333 ns
Scan shift, ring clock      25 MHz               25 MHz
==========================  ===================  ===================

The setup uncertainty stays 0.3 ns on ``clk`` and 1 ns on ``ring_clk``, and
hold 50 ps. The stream budgets keep the base grade's share of the period,
3.9 / 9.708 and 4.9 / 9.708 of it, so 3.348 ns and 4.206 ns, which we round up
to 3.35 ns and 4.21 ns. The crossing bound is one core period at each grade.
Latency (13 cycles), frame time (49,500 cycles), the clock-gated share (90%),
idle power (15% of full load), partial-load power (60% of full load), static
drop (1.6% per rail at 1.25 times full load) and clock-path slew (0.38 ns)
hold at both grades, with power from the same bench windows clocked at the
grade's period. The testbench is locked, so no cycle of latency can be added.

What release 1.3 gained stays: at most 1,400 hold buffers, at most 36,000
placed cells in sign-off's count, full-load standard-cell power at 103 MHz at
most 28.09 mW, hold at the fast corner at least +0.026 ns in every mode at
both grades.

Where the paths stand
---------------------

At 120 MHz a path loses 1.375 ns of setup slack against 103 MHz, except where
the port budget scales with the period. A port path gets back the budget's
shrink (0.55 ns on the pixel stream, 0.69 ns on the corrected stream), so it
loses 0.825 or 0.685 ns. This is why release 1.3's worst path at 103 MHz, the
pixel input into ``u_sequencer.table_data[3]`` (+1.2645 ns), is not the
grade's limit: sign-off's own timing of release 1.3's routed layout at 120 MHz
(``signoff run signoff/nuc_120.toml --only timing``) passes every slack item,
worst +0.0088 ns into ``u_update_path.g_lane[0].u_update.pair_sum_1[15]``,
hold +0.061 ns.

We placed release 1.3's netlist with the grade's constraints and ranked the
worst setup paths of func and bist at the slow corner by group
(``make rank-paths``, ``flow/rank_paths.py``). The placed design has ideal
clocks and wires from placement. The routed figures are release 1.3's final
layout with its tree and the flow's parasitics.

===========================  ===========  ===========================  ===========
Group                        Placed (ns)  Placed endpoints under 1 ns  Routed (ns)
===========================  ===========  ===========================  ===========
SRAM read into capture       +0.046       1,568                        +1.308
Lanes and multiplies         +0.206       26                           -0.033
Update path                  +0.321       78                           +0.030
Ports                        +0.531       28                           +0.650
Motion unit                  +1.120       0                            +0.830
Bank select and offset read  +2.697       0                            +1.596
Clock gate enables           over 3       0                            +2.766
SRAM inputs                  over 3       0                            over 3
Other (input, output, BIST)  +0.676       58                           +1.004
===========================  ===========  ===========================  ===========

What each group needs:

- SRAM read. The read goes from the macro straight into the wrapper's capture
  register. With ideal clocks it has +0.046 ns, and release 1.3's lead of the
  SRAM clock gave it +1.308 ns. It needs the tree, that is a lead inside the
  window below, and nothing else.
- Lanes and multiplies, and the update path. These are register to register
  inside one unit and sit at about zero after routing. They need setup repair
  and sizing at the grade's period: synthesis and every repair now run at
  8.333 ns.
- Ports. They keep +0.5 to +0.65 ns. The budgets count from the registers'
  mean arrival, so they need a register tree whose skew stays inside the
  flow's bound, as now.
- Motion unit, bank select and offset read, gate enables. They keep more than
  0.8 ns and need nothing.
- SRAM inputs. They keep over 3 ns at the slow corner, and their limit is hold
  at the fast corner, which sets the lead's lower bound.

No group needs RTL rebalancing, so the RTL stays release 1.3's.

SRAM clock lead
---------------

The lead of a macro is the mean clock arrival of the registers on its read
and write paths less the clock arrival at the macro. Release 1.3 left it to
the latency that the tree builder chose for the SRAM trunk. We make it a
designed figure with a window for each macro group, derived in the
specification (SRAM clock lead) from the macros' Liberty tables at the
allowed clock slew and the real load.

The window's lower bounds are the read into the capture register at the slow
corner (the access at 0.38 ns of clock slew with the 5% late derate, the
register's setup, the uncertainty and the derate on the clock paths that the
SRAM trunk and the register tree do not share) and hold at the macros' inputs
at the fast corner. Its upper bounds are setup at the macros' inputs and at
the gate copies' enables at the slow corner, and hold on the read data at the
fast corner. The tree sets the lead by the register tree's root delay (six
``sg13g2_buf_2`` at the port, about 0.7 ns at the slow corner) and by the SRAM
trunk's latency.

The window in ns, lower bound and upper bound at 120 MHz (103 MHz in
parentheses where it differs):

=========  ===================  ============  ============
Macro      Slow                 Typical       Fast
=========  ===================  ============  ============
1024x64    1.06 to 3.02 (4.40)  0.72 to 3.89  0.51 to 2.34
1024x16    0.90 to 5.60 (6.48)  0.65 to 3.80  0.49 to 2.29
2P 256x32  1.03 to 4.71         0.66 to 2.65  0.49 to 1.61
=========  ===================  ============  ============

Input hold sets every lower bound. The read into the capture register asks
for about 0.5 ns at the slow corner at 120 MHz for the offset banks and never binds.
Input setup sets the upper bound of the single-port macros at the slow corner
at 120 MHz (the memory test's data register fans out to every ``A_BIST_DIN``
bit) and the read data's hold elsewhere. The path figures that the bounds rest
on were measured on the release layout. Each bound also carries the spread of the register set about its
mean (0.25, 0.20 and 0.15 ns at slow, typical and fast), and the macro
clock-pin slew is held to 0.10 ns, the range of the hold tables used.

A script of our own (``make sram-lead``, ``checks/sram_lead.tcl``) measures
the lead of every macro on the final layout at each corner and mode, with
sign-off's derates and extraction, and fails outside the window. It also
holds the path figures that the bounds rest on (the shortest and longest
input paths, the gate enables, the read-data loads and the capture wire) to
the figures of the derivation, so a layout that moves them fails the check
even where its lead is inside the window. It runs in ``make signoff`` and in
CI, which routes the layout. Release 1.3's layout leads by 1.35 to 2.31 ns at
the slow corner and 0.58 to 1.00 ns at the fast one, inside the window with
0.07 ns to spare at the least.

The macros' only other clock limit is a minimum pulse width of 0.4 ns high
and low on every clock pin, against 4.17 ns at 120 MHz, which sign-off's
pulse-width check covers.

Constraints and sign-off
------------------------

- One set of SDC files by mode. ``constraints/grade.sdc`` turns the variable
  ``NUC_GRADE`` (103 or 120) into the period and the stream budgets and has no
  default. Each sign-off configuration sets it for its modes, and the Makefile
  sets it for synthesis, the layout flow and the ECO stage, which build to
  120 MHz. Every exception (scan-enable multicycle, crossing bounds, reset
  bounds) keeps its reason and holds at both grades: the scan-enable multicycle
  of four core periods is 33.3 ns at 120 MHz, still within one 40 ns shift
  period.
- ``signoff/nuc_common.toml`` holds what both configurations share and
  includes no limits, since included files add up. ``signoff/nuc.toml`` and
  ``signoff/nuc_120.toml`` each include their own locked limits, give their
  modes with the grade, and give their own power workload with the grade's
  ``+period_ns``, so that sign-off's power and static drop are judged at the
  grade's clock. The goal of at most 36,000 placed cells stays in both.
- Every project check that reads the constraints or clocks the bench runs at
  both grades (power, power groups, static drop, clock-path slew, SRAM lead,
  integration figures, views).

Layout
------

- Synthesis and every repair run at 8.333 ns. The floorplan, outline, pins,
  macro places, grid, tree structure and spare clusters stay release 1.3's.
- The ECO stage times func, bist and shift at both corners. It repairs hold
  to 0.04 ns in every scene, slow ones included, on the fast corner's
  extraction, and setup to 0.1 ns at 120 MHz on the slow corner's.
- Only the choice of the port budgets' reference register is made with one
  scene in view: each mode's constraints are read with that mode's fast scene
  alone, so the register is the one that sign-off's own fast session of that
  mode chooses.
- The register tree's root chain sets the lead. Release 1.3's six buffers
  left the first layout of this grade 0.1 ns under the window's lower bound
  at the fast corner (bank 3 and the even line buffer), so the chain has ten
  (about 1.2 ns at the slow corner). Port budgets count from the registers'
  mean arrival, so the longer chain costs the ports nothing, but the scan
  input into the bridge's held configuration, bounded by a latency-free
  maximum delay, loses what the chain adds.
- An idea judged at placement needs about 0.4 ns in hand on the lanes and
  the update path, which lost 0.24 and 0.29 ns from placement to routing in
  release 1.3.
- Ideas are judged at placement or global route. The release goes on from the
  best routed database, and ``nuc`` at 103 MHz is signed off on it in every
  case.

Power
-----

Release 1.3's idle standard-cell power rose from 3.252 to 3.480 mW against
release 1.2. The group split of release 1.3's idle window puts 0.445 mW on the
SRAM clock trunk and the gate copies and 0.026 mW on the register tree's root
buffers. The trunk above the copies has no gate, so it toggles in every cycle
of the frame gap, while release 1.2's SRAMs shared the top of the register
tree. At 120 MHz the switching and internal power of every window scale with
the clock and leakage does not, so the idle and partial shares fall slightly.
Release 1.3 drew 25.275 mW of full-load standard-cell power at 103 MHz,
against the ceiling of 28.09 mW. Its idle power puts a floor of 23.2 mW under
full load for the idle share to hold, so both are watched at placement.
Release 1.3's static drop at 1.25 times full load was 0.626% on VDD and
0.531% on VSS. At 120 MHz the current rises by 1.165 times, to about 0.73%
on VDD against 1.6%, so the grid stays release 1.3's.

Hand-off
--------

The views hold both grades: the SDC of every mode at each grade, the timing
models of func at each grade (shift is the same at both), power of every
window at both grades, and integration notes on what changes for the chip at
120 MHz (clock latency, port margins, tap currents, power). bist gets no
model at either grade, since its only own port (``test_bist_en``) is static
and its other ports time as in func or shorter. The hold side of every port
budget is 0 ns at both grades, so only setup budgets scale.

Exceptions at the faster grade: the scan-enable multicycle of the layout's
constraints gives four core periods (33.3 ns), within one shift period, and
no sign-off mode times the scan enable against the core clock, since func and
bist hold it at 0 and shift times it at 40 ns. The only half-cycle path is the
lockup latch on the last chain, in shift alone.
