Closure: macro output load, SRAM clocks and hold
================================================

The whole sign-off at a863a43 failed ``electrical`` on one pin and met hold at
the fast corner by 1 ps. These runs took the layout from there to the
database of the release run (:doc:`release`). Each was judged on the routed
design with the flow's extraction and then by ``signoff run --only
slack,electrical,clocks`` with its own output folder.

Macro output load
-----------------

The failing pin was ``g_bank[11].u_bank.u_sram.u_macro/A_DOUT[35]`` at
65.15 fF against 64 fF (slow corner, every mode). Reading the placement showed
the cause on every bank, not only on bank 11. The read capture registers of
each wrapper sat 200 to 290 um from their macro's pins, pulled along the
channel towards the read network that their outputs feed, and the flow's
repair had buffered the long read-data wires with ``max_cap`` and
``rebuffer`` cells placed at the register's end. The 784 um wide banks put
their 64 data pins along the whole bottom edge, so a register group placed
as one cluster is far from most of its pins.

The fix is a placement constraint written by query (``flow/macro_regions.tcl``,
sourced after macro placement). Every register that drives a macro input
(straight or through up to two gates) or takes a macro output (straight or
through buffers) belongs to that macro, unless another macro claims it too.
Each macro's pin edge is cut into windows of about 100 um, and each register
is fenced in the rows just outside the macro's row halo, in the window of
its pins. The first run placed 2,223 access and capture registers in 123
regions beside the 16 macros.

Longest output wire and worst output load of each macro, slow corner, from
``make layout-reports`` (routed wires and the flow's extraction; sign-off's
own extraction reads about 10% higher):

==================  =========================  =========================
Macro               a863a43: wire, load        030905b: wire, load
==================  =========================  =========================
bank 0              273.0 um, 37.45 fF         33.9 um, 8.75 fF
bank 1              196.8 um, 32.56 fF         60.9 um, 11.27 fF
bank 2              259.2 um, 35.18 fF         67.8 um, 13.08 fF
bank 3              289.5 um, 46.33 fF         39.6 um, 9.58 fF
bank 4              290.7 um, 47.97 fF         50.2 um, 9.58 fF
bank 5              262.1 um, 44.99 fF         62.5 um, 11.45 fF
bank 6              240.5 um, 55.15 fF         72.6 um, 15.78 fF
bank 7              286.0 um, 47.16 fF         107.3 um, 16.46 fF
bank 8              292.4 um, 53.99 fF         50.6 um, 9.48 fF
bank 9              262.8 um, 38.74 fF         89.6 um, 14.11 fF
bank 10             290.5 um, 47.21 fF         52.6 um, 13.19 fF
bank 11             283.3 um, 58.52 fF         68.9 um, 10.37 fF
line buffer even    83.5 um, 13.73 fF          59.7 um, 8.45 fF
line buffer odd     185.2 um, 18.47 fF         53.1 um, 10.51 fF
line buffer offset  166.9 um, 24.75 fF         47.1 um, 8.40 fF
motion              198.6 um, 23.94 fF         84.6 um, 12.75 fF
==================  =========================  =========================

Sign-off's worst macro output load fell from 65.15 fF to 17.33 fF
(``g_bank[6]`` ``A_DOUT[7]``), and the pending row was removed. The release
run's figures are in :doc:`release`.

SRAM clock arrival
------------------

Before, each SRAM's clock pins hung on a copy of the leaf buffer of one of
its capture registers, so macro and registers took the same edge. At the
fast corner a macro input asks for 0.30 to 0.38 ns of hold, while the access
register's data arrives 0.15 ns after its clock, so every SRAM input needed
about a quarter of a nanosecond of delay: 2,962 of the 3,954 hold buffers
served SRAM inputs. On the other side the read data leaves the macro 2.8 ns
after its clock at the slow corner and was the worst setup path (+0.559 ns,
``g_bank[3]`` ``A_DOUT[36]``). The inputs have several nanoseconds of setup
in hand and the read data over two nanoseconds of hold, so an earlier macro
clock helps both sides.

=====  ==========================================================  ==========================================
Run    SRAM clock                                                  Result
=====  ==========================================================  ==========================================
r1     one ``buf_8`` at the tile's clock-gate output                ``g_bank[3]`` clock pin slew 0.675 ns
                                                                   against 0.595 ns (slow), from the long wire
r2     two ``buf_8``, one beside the gate and one at the macro      kept; slew met, macro 0.03 to 0.25 ns ahead
r3     a copy of the tile's gate fed two tree levels higher         rejected; see below
=====  ==========================================================  ==========================================

How far ahead the gate output puts a macro depends on the depth of its tile's
tree: bank 11 (three levels below the gate) leads its registers by 0.03 ns at
the fast corner, bank 3 (six levels) by 0.09 ns. Run r3 gave each gate above
an SRAM a copy with the same enables, fed two levels higher in the main tree.
That moved bank 11 to 0.13 ns ahead and bank 3 to 0.25 ns, and cut hold
buffers on SRAM inputs from 1,748 to 1,269, but the copies loaded the upper
tree: the launch and capture clocks of the worst setup path (from the input
stage's configuration register to the update unit's pair sum) moved apart
by 0.29 ns, and setup fell from +1.237 ns to +0.734 ns. We kept r2, which has
no extra clock gates and the better setup.

Hold and ECO
------------

The layout constraints hold ``test_mode`` at 0, so the flow's own hold repair
never saw the shift-mode paths through the ring clock mux. The new ECO stage
(``flow/eco.tcl``, run by ``make`` after routing on ``5_route.odb``, writing
the variant ``eco``) reads the functional constraints and ``constraints/shift.sdc``
as two modes, each at the slow and fast corners, extracts the routed wires
and repairs hold to a margin of 0.04 ns and any slew or load limit, with
incremental routing. It lists every cell that it adds or changes in
``eco_changes.txt`` and prints a line saying so, or that it had nothing to
change. Its log on r2, with names shortened and the slow shift scene left out:

::

  ECO before
  slow         setup    1.237 ...pair_sum_1[32]/D        hold    0.070 ...u_lb_offset.u_macro/A_DIN[14]
  fast         setup    3.273 ...m_axis_tdata[5]/D        hold    0.041 u_output.m_axis_tvalid/D
  shift_fast   setup   18.161 ...access_data[54]/SCD      hold    0.004 u_cdc.config_hold[4]/SCD
  ECO after
  slow         setup    1.237 ...pair_sum_1[32]/D        hold    0.113 ...u_lb_offset.u_macro/A_DIN[13]
  fast         setup    3.273 ...m_axis_tdata[5]/D        hold    0.088 ...u_motion.u_macro/A_DIN[4]
  shift_fast   setup   18.161 ...access_data[54]/SCD      hold    0.088 ...u_motion.u_macro/A_DIN[4]
  ECO: 453 cells added, 3 resized, 0 removed

The 453 cells are 446 hold buffers, 4 slew buffers and 3 slew buffers on the
ring reset synchronizer's output; the 3 resized are two port buffers and one
hold buffer. Sign-off on r2 read hold +0.086 ns at the fast corner in every
mode (``g_bank[10]`` ``access_data[45]`` to ``A_DIN[45]``) and setup
+1.197 ns at the slow corner.

Figures
-------

=====================================  ================  ================  ================
Figure                                 a863a43           r2 (030905b)      r3 (rejected)
=====================================  ================  ================  ================
setup, slow (sign-off)                 +0.559 ns         +1.197 ns         +0.734 ns (flow)
hold, fast (sign-off)                  +0.001 ns         +0.086 ns         +0.092 ns (flow)
worst macro output load (sign-off)     65.15 fF          17.33 fF          n/a
placed cells without fill              40,070            37,806            37,621
hold buffers                           3,954             2,643             1,995
hold buffers on SRAM inputs            2,962             1,748             1,269
standard-cell power, full load         29.31 mW          29.11 mW          not run
=====================================  ================  ================  ================

Cell counts are from ``make layout-reports``, where a hold buffer that drives
both an SRAM input and a flop is counted with the SRAM inputs. Power is the
project's full-load window (``make power``) on r2.

Not checked here
----------------

r1 and r3 were judged on the flow's and sign-off's timing only. Neither the
bench on their netlists nor power nor DRC was run for them.
