Release 1.4: a 120 MHz speed grade
==================================

Release 1.4 lays the block out once, to a faster grade whose core clock runs
at 120 MHz at the slow corner, and signs off that one routed database twice:
as ``nuc`` against the base grade's limits (103 MHz) and as ``nuc_120``
against the faster grade's. The RTL, outline, pins, pin order, modes,
corners and testbench are release 1.3's. The plan is :doc:`../doc/speed_grade`
and the grade's requirements and the SRAM clock lead are in the specification
(Speed grades, SRAM clock lead).

Worst paths by group, before
----------------------------

Before any change we placed release 1.3's netlist with the grade's
constraints and ranked the setup paths of func and bist at the slow corner
by group (``make rank-paths`` with release 1.3's placed and final databases,
``flow/rank_paths.py``). Placed figures have ideal clocks and wires from
placement; final figures are release 1.3's routed layout with its tree and
the flow's parasitics::

  Placed, ideal clocks, 120 MHz:
  group                         worst ns   under 1  failing
  sram read                        0.046      1568        0
  lanes and multiplies             0.206        26        0
  update path                      0.321        78        0
  ports                            0.531        28        0
  other                            0.676        58        0
  motion unit                      1.120         0        0
  bank select and offset read      2.697         0        0
  Final layout, 120 MHz:
  lanes and multiplies            -0.033        44        1
  update path                      0.030       102        0
  ports                            0.650       118        0
  motion unit                      0.830         8        0
  other                            1.004         0        0
  sram read                        1.308         0        0
  bank select and offset read      1.596         0        0
  gate enables                     2.766         0        0

Sign-off's own timing of release 1.3's routed layout at 120 MHz
(``signoff run signoff/nuc_120.toml --only timing``) passed every slack item:
setup +0.0088 ns at the slow corner into
``u_update_path.g_lane[0].u_update.pair_sum_1[15]`` from the input stage's
configuration, hold +0.061 ns at the fast corner. The port paths lose only
0.825 or 0.685 ns against the 1.375 ns that a register-to-register path loses,
since their budgets scale with the period, so release 1.3's worst path at
103 MHz (the pixel input into ``u_sequencer.table_data[3]``, +1.2645 ns) is
not the grade's limit. The lanes and the update path are. None of the groups
asked for RTL rebalancing, and the RTL stays release 1.3's.

Worst paths by group, after
---------------------------

The same ranking on the release layout (``make rank-paths`` on the placed and
final databases of the development build of commit 2639b16, whose final DEF
is byte for byte the release build's; the flow's parasitics)::

  Placed, ideal clocks, 120 MHz:
  group                        worst ns   under 1  failing
  sram read                       0.044      1568        0
  update path                     0.367        62        0
  lanes and multiplies            0.469        26        0
  ports                           0.653        42        0
  other                           0.776        26        0
  bank select and offset read     1.465         0        0
  motion unit                     1.633         0        0
  Final layout, 120 MHz:
  group                        worst ns   under 1  failing
  other                           0.876        36        0
  bank select and offset read     0.876        32        0
  ports                           0.969         2        0
  lanes and multiplies            1.107         0        0
  update path                     1.242         0        0
  sram read                       1.447         0        0
  motion unit                     1.617         0        0
  gate enables                    2.719         0        0
  Final layout, 103 MHz:
  group                        worst ns   under 1  failing
  ports                           1.794         0        0
  other                           2.251         0        0
  bank select and offset read     2.251         0        0
  lanes and multiplies            2.482         0        0
  update path                     2.616         0        0
  sram read                       2.822         0        0
  motion unit                     2.992         0        0

At 120 MHz the worst paths now start at the input stage's ``s_axis_tready``
register, whose load enable fans out to the sequencer's table registers
(+0.876 ns), and the lanes and the update path, the limit of release 1.3's
layout at this grade, keep +1.1 and +1.2 ns. No endpoint fails at either
grade, and the SRAM inputs keep more than 3 ns.

Layout attempts
---------------

Every attempt ran the whole flow to GDS at four threads, with synthesis and
every repair at 8.333 ns, in four to eight minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - r0a
     - release 1.3's flow with the constraints at 120 MHz, ECO setup margin
       0.1 ns
     - the ECO stage read -2.818 ns of hold and -1.539 ns of setup at the
       ports in func; stopped
   * - r0
     - the ECO stage reads each mode's constraints with only that mode's
       fast scene in view
     - setup +1.013 ns (sign-off, 120 MHz), hold +0.103 ns, 685 hold
       buffers, 35,024 cells; SRAM lead short of the window at typ and fast
       (bank 3 0.39 ns, even line buffer 0.38 ns at fast against 0.48 to
       0.49 ns)
   * - r1
     - r0 with ten buffers at the register tree's root
     - 585 hold buffers, none on SRAM inputs, 3,930 repair buffers, 34,941
       cells; every lead inside the window; kept

r0a showed a fault of the ECO stage. The sign-off constraint helper picks the
port budgets' reference register over every scene that the timer lists, and
the stage listed the fast scenes of all three modes while it read each
mode's constraints. On this layout it picked a ring-node register that
``clk`` reaches only in scan shift, through the ring clock mux, as func's
reference, so func's port budgets lost the whole clock latency. The stage now
reads each mode with only that mode's fast scene in view, as sign-off's own
fast session of that mode does (``flow/eco.tcl``). Release 1.3's layout read
the same with either way.

r0 met every timing limit at both grades, but its register tree came out
about 0.3 ns shorter at the slow corner than release 1.3's, and four banks,
the motion macro and the line buffers led their registers by less than the
window's lower bound at the fast corner. Ten buffers at the root (about 1.2 ns
at the slow corner) put every macro inside the window in r1.

SRAM clock lead
---------------

The window is derived in the specification (SRAM clock lead) from the
macros' Liberty tables at the allowed clock slew and the real loads, with
the path figures measured on the release layout. ``make sram-lead`` measured
each macro at each corner and in each mode, at both grades (the lead of the
low figure, registers early against the macro late):

======  ===================  ===================  ====================================
Corner  Release 1.3 (ns)     Release 1.4 (ns)     Release 1.4, least margin
======  ===================  ===================  ====================================
slow    1.350 to 1.786       1.378 to 1.807       0.348 ns (even line buffer)
typ     0.857 to 1.143       0.842 to 1.114       0.136 ns (bank 3)
fast    0.578 to 0.775       0.548 to 0.734       0.038 ns (bank 3, 0.548 against 0.51)
======  ===================  ===================  ====================================

The check also measured the path figures that the bounds rest on and held
them to the window file's allowances. Seven figures of the first derivation,
made on release 1.3's layout, were outside on the release layout (the
shortest input path of bank 1 and of the motion macro, the motion macro's
longest input path and bank 0's gate-enable sum at typ and fast), so the
allowances were measured again on the release layout and the bounds
recomputed: the lower bounds rose by 10 to 30 ps and the motion macro's upper
bound at the slow corner at 120 MHz fell from 5.89 to 5.60 ns.
``make sram-lead-fault`` fails on a copy of the layout whose bank 0 hangs on
its own registers' leaf net, on a window without the base grade's rows and on
a window whose longest-path allowance lies 1 ns under the layout's.

Idle power
----------

Release 1.3's idle standard-cell power rose from 3.252 to 3.480 mW against
release 1.2 while full load fell. The group split of release 1.3's idle
window (``runs/power_groups_1_3_idle.txt``, new groups of
``flow/report_buffers.tcl``) puts 0.445 mW on the SRAM clock trunk and the
gate copies and 0.026 mW on the register tree's root buffers. The trunk above
the copies has no gate, so it toggles in every cycle of the frame gap, where
release 1.2's SRAMs shared the top of the register tree, whose gates close in
the gap. On the release 1.4 layout the trunk draws 0.333 mW in the idle
window at 103 MHz and the root chain 0.038 mW, and idle power is 3.456 mW
(13.5% of full load). A gate at the trunk's root, enabled by any copy's
enable, would take most of the trunk's share; it was not built in this
release, since it adds a clock gate to the trunk that the flow inserts and
that the equivalence and clock-gating checks would have to prove again.

Before and after
----------------

Release 1.3 is its release build of commit fa69ac4; release 1.4 is the
release build of commit 3e6a420. Power is at the typical corner from the
bench windows, each grade's windows clocked at its own period.

==============================================================  =====================  ================================================  ================================================
Figure                                                          Release 1.3 (103 MHz)  Release 1.4, 103 MHz                              Release 1.4, 120 MHz
==============================================================  =====================  ================================================  ================================================
cells: synthesized logic                                        19,406                 19,919                                            same layout
cells: scan flops                                               6,293                  6,293                                             same layout
cells: clock tree buffers                                       1,294                  1,290                                             same layout
cells: SRAM clock gate copies                                   16                     16                                                same layout
cells: hold buffers                                             393                    585                                               same layout
cells: other repair buffers                                     4,021                  3,930                                             same layout
cells: port buffers                                             293                    295                                               same layout
cells: scan-enable tree                                         1,268                  1,317                                             same layout
cells: reset trees                                              882                    855                                               same layout
cells: spare cells                                              420                    420                                               same layout
cells: total without physical cells                             34,308                 34,941                                            same layout
cells: physical: decoupling                                     101,712                101,650                                           same layout
placed cells, sign-off's count                                  34,296                 34,935                                            same layout
cell area (um2)                                                 657,285                662,100                                           same layout
wire (mm)                                                       3,900.5                3,989.5                                           same layout
overflow after repairs, tracks / edges                          10,908 / 0             10,423 / 0                                        same layout
router violations, base / ECO                                   0 / 0                  0 / 0                                             same layout
setup / hold, func, slow (ns)                                   +1.264 / +0.286        +1.559 / +0.306                                   +0.337 / +0.306
setup / hold, func, typ (ns)                                    +2.574 / +0.147        +2.775 / +0.198                                   +2.090 / +0.198
setup / hold, func, fast (ns)                                   +3.248 / +0.065        +3.394 / +0.102                                   +2.709 / +0.102
setup / hold, bist, slow (ns)                                   +1.264 / +0.286        +1.559 / +0.306                                   +0.337 / +0.306
setup / hold, bist, typ (ns)                                    +2.574 / +0.147        +2.775 / +0.198                                   +2.090 / +0.198
setup / hold, bist, fast (ns)                                   +3.248 / +0.065        +3.394 / +0.102                                   +2.709 / +0.102
setup / hold, shift, slow (ns)                                  +15.577 / +0.277       +15.563 / +0.213                                  +15.563 / +0.213
setup / hold, shift, typ (ns)                                   +18.029 / +0.141       +18.349 / +0.107                                  +18.349 / +0.107
setup / hold, shift, fast (ns)                                  +18.691 / +0.061       +18.812 / +0.044                                  +18.812 / +0.044
power full: cells / total (mW)                                  25.275 / 42.005        25.506 / 42.236                                   29.673 / 49.159
power idle: cells / total (mW)                                  3.480 / 3.490          3.456 / 3.466                                     3.987 / 3.997
power partial: cells / total (mW)                               11.485 / 13.866        11.598 / 13.979                                   13.471 / 16.243
power fill: cells / total (mW)                                  7.847 / 19.285         7.835 / 19.274                                    9.085 / 22.409
power bist: cells / total (mW)                                  5.437 / 16.954         5.658 / 17.175                                    6.552 / 19.967
static drop at 1.25x full load, VDD / VSS                       0.626% / 0.531%        0.589% / 0.543%                                   0.686% / 0.633%
sign-off power_mw / ir_drop_pct                                 28.74 / 0.37%          28.83 / 0.35%                                     33.46 / 0.41%
clock-path slew slow / typ / fast (ns)                          0.357 / 0.290 / 0.241  0.319 / 0.236 / 0.198                             0.319 / 0.236 / 0.198
SRAM low lead, least, and least margin, slow / typ / fast (ns)  1.350 / 0.857 / 0.578  1.378 (+0.348) / 0.842 (+0.136) / 0.548 (+0.038)  1.378 (+0.348) / 0.842 (+0.136) / 0.548 (+0.038)
==============================================================  =====================  ================================================  ================================================

The per-mode figures of ``nuc_120`` are from its run with the release bars on
the same build, since the second run emptied the first run's report; the
first run's summary gave the same worst figures (setup +0.337 ns, hold
+0.044 ns).

Release runs
------------

The first ``make signoff`` from a clean checkout, at commit 2639b16, ran the
two sign-offs beside the project's own checks and views to save time, while a
CI run used the same machine. Its ``nuc`` run failed the netlist-to-RTL check
(``rtl``): 191 registers' next states undecided and the 38 SRAM clock pins
unmatched, since the 16 gate copies have no partner in the RTL. Its solver ran
with a conflict limit of 100, where r0's run of the same check, on a lightly
loaded machine, ran with 3,000 and proved all 4,450 macro inputs, and its
optimised read of the RTL left an empty log. We stopped that run and made
``make signoff`` run the sign-offs after the checks with nothing beside them.
Release 1.4 is commit 3e6a420, which differs from 2639b16 in that rule and in
the pending list only; its layout is byte for byte the same.

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 3e6a420 with
an empty ``build/`` took 171 minutes and ended::

  SIGNOFF PASS nuc: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS nuc_120: 30 passed; not applicable: frozen, rebuilt, levels, record
  build/flow/own_checks.status: 0
  build/flow/target_checks.status: 0

with ``OPEN buffer-targets`` (3,930 other repair buffers against 3,100) and
every project check passed at both grades: power and its groups, static drop,
clock-path slew, SRAM lead, TopMetal2 spacing, equivalence, reset, scan and
clock-gating checks, the views and their read-back at both grades, and both
logic differences. ``runs/signoff.csv`` holds both configurations' rows from
that run. The kit's extra DRC rules ran on its GDS beside the own checks
(``runs/extra_rules.rst``), and CI on a fresh clone of 3e6a420 with an empty
``HOME`` passed, 29 steps, 0 failed, in 1,997 s, with buffer-targets open on
the pending list.

``make bench-final`` ran the locked testbench's 12 runs in the simulator on
the final netlist of the development build of 3e6a420 (the release's layout)
at each grade (``CHECK_GRADE=120`` with ``+period_ns=8.333`` and
``CHECK_GRADE=103`` with 9.708 ns): all 24 runs passed.

The second runs with the release bars followed, one configuration at a time
on the same build, with nothing else running::

  signoff run signoff/nuc_120.toml --release -j 4      (2,205 s)
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS nuc_120: 31 passed; not applicable: frozen, rebuilt, levels

  signoff run signoff/nuc.toml --release -j 4          (2,292 s)
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS nuc: 31 passed; not applicable: frozen, rebuilt, levels

ECO stage against sign-off
--------------------------

The ECO stage times the layout's grade. Its last reading of the release
layout against sign-off's at 120 MHz::

  ECO after
  slow         setup    0.285 u_sequencer.table_column[4]$_DFFE_PN0P_/D   hold    0.261
  fast         setup    2.703 u_output.m_axis_tdata[1]$_DFFE_PN0P_/D      hold    0.100
  shift_fast   setup   18.773 s_axis_tready                               hold    0.042

Sign-off read setup +0.337 ns at the slow corner, 52 ps better than the
stage, and hold +0.044 ns in shift at the fast corner, 2 ps better, as in
release 1.3, where the stage read hold a few picoseconds worse than sign-off.

Not run
-------

- Density rules and fill: not run, as in earlier releases.
- No test patterns were generated.
- r0a and r0 were judged on flow reports, the lead check and one sign-off
  run of ``nuc_120`` on r0, whose gate-level simulation was stopped by a
  clean-up of the machine's processes and is not counted.
- The plan's second review had only the requirements and the plan; its
  findings and what covers them are in :doc:`../doc/design_review`.
