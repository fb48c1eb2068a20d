Release 1.0 sign-off
====================

Release 1.0 is commit 142e80d. We cloned it into a new folder, with ``build/`` a link to an empty folder, and ran
``make signoff SIGNOFF_ARGS=--record``, which took 54 minutes on four
threads. The target cleaned the flow,
synthesized, ran the layout to GDS with the ECO stage, the layout reports,
the project's checks and own checks, built and read back the hand-off
views, and then ran the whole sign-off configuration, which renewed
``runs/signoff.csv``. The kit's extra DRC rules ran once on the same GDS in
a run of their own (``runs/extra_rules.rst``).

The sign-off report
-------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    7 of 7 items passed, 18 s
  PASS  crossings    10 of 10 items passed, 126 s
  PASS  antenna      1 of 1 items passed, 171 s
  PASS  placement    3 of 3 items passed, 231 s
  PASS  grid         7 of 7 items passed, 269 s
  PASS  equiv        6 of 6 items passed, 272 s
  PASS  power        4 of 4 items passed, 556 s
  PASS  routing      6 of 6 items passed, 634 s
  PASS  bench        16 of 16 items passed, 636 s
  PASS  parasitics   3 of 3 items passed, 689 s
  PASS  electrical   28 of 28 items passed, 689 s
  PASS  corners      15 of 15 items passed, 690 s
  PASS  slack        57 of 57 items passed, 690 s
  PASS  drc          3 of 3 items passed, 1095 s
  PASS  lvs          12 of 12 items passed, 1114 s
  PASS  ir           2 of 2 items passed, 1131 s
  PASS  coverage     3 of 3 items passed, 1132 s
  PASS  constrained  26 of 26 items passed, 1206 s
  PASS  clocks       21 of 21 items passed, 1206 s
  PASS  exceptions   3 of 3 items passed, 1206 s
  PASS  sdc          30 of 30 items passed, 1206 s
  PASS  macros       15 of 15 items passed, 1228 s
  PASS  rtl          7 of 7 items passed, 1266 s
  PASS  gatesim      24 of 24 items passed, 1504 s
  PASS  mutants      2 of 2 items passed, 1799 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       1 of 1 items passed, 25 s
  SIGNOFF PASS nuc: 30 passed; not applicable: frozen, rebuilt, levels, record

``record`` does not apply to a run that renews the record. Afterwards we
ran the same configuration once more on the same build with the release
bars (``signoff run signoff/nuc.toml --release --out build/signoff/release``),
in which nothing may be open. It ended ``SIGNOFF PASS nuc: 31 passed; not
applicable: frozen, rebuilt, levels``, with ``record`` passing 17 of 17
figures against the renewed ``runs/signoff.csv``.

Every project script passed in the same run: equivalence of the placed
netlist with the RTL (a full proof by the equivalence checker), the
four-state reset check on the RTL and on the final netlist, the scan shift of
all eight chains on the final netlist, the clock-gating share, the model's convergence runs, the
power targets, the static drop of three windows, TopMetal2 spacing, and the
read-back of every hand-off view.

Timing
------

Worst slack from sign-off's report (ns), setup / hold:

=======  ================  ================  ================
Mode     Slow              Typical           Fast
=======  ================  ================  ================
func     +1.197 / +0.202   +2.540 / +0.146   +3.235 / +0.086
bist     +1.197 / +0.202   +2.540 / +0.146   +3.235 / +0.086
shift    +15.533 / +0.202  +17.245 / +0.146  +18.216 / +0.086
=======  ================  ================  ================

The worst hold path of each kind of endpoint at the fast corner, from
sign-off's timing tables:

=====  =============  ======  =========================================================================
Mode   Endpoint       Slack   Path
=====  =============  ======  =========================================================================
func   SRAM input     +0.086  ``g_bank[10].u_bank.access_data[45]`` to its macro's ``A_DIN[45]``
func   flop           +0.088  ``u_sequencer.previous_select[9]`` to ``g_bank[9]`` ``read_data[16]`` (SCD)
func   output port    +0.235  ``u_ring_node.ring_out_data[0]`` to ``ring_out_data[0]``
func   reset removal  +0.288  ``u_reset_sync_ring.second_stage`` to ``u_ring_node.byte_count[0]``
bist   SRAM input     +0.086  as in ``func``
bist   flop           +0.088  as in ``func``
bist   output port    +0.235  as in ``func``
shift  SRAM input     +0.086  as in ``func``
shift  flop           +0.088  as in ``func``
shift  output port    +0.172  ``u_ring_node.ring_out_data[0]`` to ``ring_out_data[0]``, on ``clk``
=====  =============  ======  =========================================================================

The worst setup path at the slow corner runs from the input stage's
configuration register ``active_config[17]`` to the update unit's
``pair_sum_1[32]``.

ECO stage
---------

``flow/eco.tcl`` ran after routing and wrote its own database. Its log:

::

  ECO: 453 cells added, 3 resized, 0 removed (listed in build/flow/results/ihp-sg13g2/nuc/eco/eco_changes.txt)

=======================================  =====
Change                                   Cells
=======================================  =====
hold buffers added (``sg13g2_buf_1``)    443
hold buffers added (``buf_2``, delay)    3
slew buffers added                       4
slew buffers on the ring reset sync      3
hold buffer resized                      1
port input buffers resized               2
=======================================  =====

Hold at the fast corner went from +0.041 ns (``func``) and +0.004 ns
(``shift``, ``u_cdc.config_hold[4]`` scan input) before the stage to
+0.088 ns in both after it, by the stage's own extraction.

Cells and figures against the last whole run
---------------------------------------------

=====================================  ===============  ===============
Figure                                 a863a43          142e80d
=====================================  ===============  ===============
verdict                                SIGNOFF FAIL     SIGNOFF PASS
setup slack, slow                      +0.559 ns        +1.197 ns
hold slack, fast                       +0.001 ns        +0.086 ns
worst macro output load, slow          65.15 fF         17.33 fF
placed cells (sign-off)                40,094           37,798
hold buffers                           3,954            2,643
hold buffers on SRAM inputs            2,962            1,821
cell area                              712,540 um2      698,078 um2
wire length                            3.892 m          4.045 m
full-load power (project window)       46.041 mW        45.836 mW
idle standard cells / full load        11.1%            11.5%
partial load / full load               30.3%            30.1%
static drop at 1.25x full load         0.554% / 0.556%  0.561% / 0.496%
sign-off power_mw                      32.5 mW          32.3 mW
mutants caught                         27/30, 19/20     28/30, 20/20
coverage, lines / branches             98.8% / 98.3%    99.1% / 98.7%
=====================================  ===============  ===============

Hold buffers on SRAM inputs count each buffer whose chain ends on an SRAM
input pin, alone or with other loads (``make layout-reports``). By the kind
of endpoint that each chain of hold buffers reaches:

===================================  ========  ========
Endpoint                             a863a43   142e80d
===================================  ========  ========
SRAM inputs only                     2,962     1,748
SRAM inputs and flops or logic       117       73
flops only                           649       669
flops and logic                      16        7
logic only                           55        12
output ports                         155       134
total                                3,954     2,643
===================================  ========  ========
 Wire length
grew by 4% because the fenced capture registers now send the read data
across the channel from the macro's edge, where the buffered wires used to
start near the read network.

Placed cells by kind, from ``make layout-reports``:

=================================  =======
Kind                               Cells
=================================  =======
synthesized logic                  20,827
scan flops and the lockup latch     6,294
clock tree buffers                  1,275
hold buffers                        2,643
other repair buffers                4,214
port buffers                          294
scan-enable tree                    1,387
reset trees                           856
antenna diodes                          8
=================================  =======

Not run or not judged
---------------------

- The kit's density rules (``[decks] density``) were not run.
- ``frozen``, ``rebuilt`` and ``levels`` do not apply to this flat block
  without an ECO configuration.
- No constraint limits clock-path slew, so the project's clock-slew target
  measures nothing; sign-off's clock slew check passed (worst 65.8 ps at the
  typical corner).
