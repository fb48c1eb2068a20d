Release 1.3: a new base-layer revision
======================================

Release 1.3 is the next base-layer revision of the block. Its sources carry
release 1.2's change (``UPDATE_RATE`` resets to 0x08, ``VERSION`` reads 0x02),
so each changed register holds its true value again, and its layout recovers
the buffers that release 1.1's layout spent. The outline, pins, pin order,
modes, corners, constraint budgets and locked limits are those of release 1.2.

Release 1.2's buffers by cause
------------------------------

Before any change to the layout we read release 1.2's routed database (the
clean checkout of 19ae5df, ``eco1/6_final.odb``) with the new report script
(``make layout-reports`` writes ``build/flow/buffers.rpt`` from
``flow/report_buffers.tcl``), and split the full-load window of ``make power``
on the same database into groups (``make power-groups``,
``checks/power_groups.py``).

Hold buffers come in 1,853 chains, none branching. The SRAM inputs take 1,788
of the 2,848 buffers, mostly one ``sg13g2_dlygate4sd3_1`` (0.26 ns at the fast
corner) with or without a ``buf_1``::

  endpoint                                    length 1    length 2    length 3    length 4    length 5       total
  SRAM inputs                                  744/744     462/924      40/120         0/0         0/0   1246/1788
  flops                                        253/253      68/136      74/222       14/56       14/70     423/737
  output ports                                  18/18      74/148        6/18        8/32         0/0     106/216

  buf_1 932, buf_2 30, buf_4 30, dlygate4sd1_1 214, dlygate4sd2_1 235, dlygate4sd3_1 1407

Only 65 chains are two or three ``buf_1`` that one delay cell could replace,
so delay cells in place of buffer chains would save about 70 cells. The cause
is the SRAM clock: each macro hung from its gate's output and led its access
registers by only 0.12 to 0.31 ns at the fast corner (r0 below), against 0.30
to 0.38 ns of hold that its inputs ask for.

Of the 4,184 other repair buffers, 3,974 carry the name ``rebuffer``. Comparing
instance names between the stage databases of the base run shows that 3,481 of
them were left by timing-driven global placement, which buffers and sizes
while it places, and 493 by setup repair. Repair of limits after placement
added 210 (fanout 175, slew 30, capacitance 5), and no buffer was added for
wire length. By the nets that they serve::

  loads                                      roots  repair buffers   floor   sinks
  1 to 8                                       848    1051    1212       0    3119
  9 to 64                                      469    1639    2112    1368    9008
  65 to 512                                     66    1264    1339    1043    6714
  over 512                                       1     230     231     207    1446

Three quarters sit under nets with more than eight loads, whose trees the
library's fanout limit of 8 sets at 2,618 buffers at least: the motion unit's
block-sum select ``line_sum_done`` (1,446 pins), the twelve bank selects
``u_sequencer.request_select`` of the offset read mux (162 pins each), the
write data to the twelve banks and the input stage's load enable. Of the 1,051
on nets of eight loads or fewer, 477 carry the SRAM read data from the banks
to the lanes.

The fanout limit also sets a floor for each tree. A level has ceil(n/8)
buffers for the n loads below it, and the source drives the top level::

  tree                                 sources   sinks   floor  actual    over
  clock clk                                 50    6045     870    1191     321
  clock ring_clk                            18     382      46      94      48
  u_reset_sync_core/_01_                     1    3443     492     763     271
  u_reset_sync_ring/_01_                     1     268      39      50      11
  test_scan_en                               1    6358     910    1357     447

Full-load standard-cell power by group (29.569 mW)::

  group                              with power        mW      %
  clock tree and clock gates               1351    7.4361  25.15
  flops and the lockup latch               6294   15.4396  52.22
  synthesized logic and buffers           20790    3.1355  10.60
  hold buffers                             2848    0.2991   1.01
  other repair buffers                     4184    3.0570  10.34
  port buffers                              296    0.0592   0.20
  scan-enable tree                         1357    0.0002   0.00
  reset trees                               827    0.0001   0.00
  spare cells                               392    0.0631   0.21
  decoupling cells                       101939    0.0790   0.27

Flops and the clock tree draw three quarters of the power. The tree's leaf
buffers draw 4.32 mW and the 370 buffers above them 2.84 mW, most of it for
the clock wire that they drive. Hold buffers draw 1%, so recovering them saves
cells but little power. The scan-enable and reset trees are static in the
window.
