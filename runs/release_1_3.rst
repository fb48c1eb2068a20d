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

Causes and fixes
----------------

Each group above has a cause that the layout or the RTL sets:

- Hold buffers on SRAM inputs: the SRAM clock arrived too late against the
  access registers. Fix: clock each SRAM through a copy of its gate on a trunk
  of its own, and start the register tree behind a short buffer chain, so
  every macro leads its registers by a fixed amount.
- Hold buffers elsewhere: the flow repaired hold on placement and global-route
  estimates to a margin of 0.1 ns, which cover the SRAMs' long clock wires and
  the routed clock tree badly. Fix: repair hold once, in the ECO stage, on an
  extraction that reads hold as sign-off does (item below), to 0.04 ns, which
  is the target of 0.026 ns with the measured gap and room for the router.
- Repair buffers: the fanout floor of the RTL's wide selects and the long buses
  to the twelve banks. The block-sum select of the motion unit (1,446 pins)
  was a hold multiplexer that a clock gate replaces. Delay cells in place of
  buffer chains would have saved about 70 cells (see above), and the slew and
  capacitance margins of 20% were kept: routing added a median 16% and a 90th
  percentile of 36% to the slew of the nets above 0.8 ns over the placement
  estimate (r2's database), so a smaller margin was not justified.
- Power: three quarters are flops and the clock tree. The 730 flops of the
  block sums and the block mean were clocked every cycle to hold their value;
  they now take a gated clock. The tree is built to the clock slew limit of
  0.38 ns (item 5) in place of the builder's own sharper aim, which took the
  register-side clock power from 7.4 to 6.5 mW.

Layout attempts
---------------

Every attempt ran the whole flow to GDS at four threads, about four minutes
each. The runs before r26 were judged on the flow's reports, and those marked
with a sign-off figure on ``signoff run --only slack`` of their layout. Power
is the full-load window of ``make power`` on the routed layout.

=====  ==========================================================================  =========================================================
Run    Change                                                                      Outcome
=====  ==========================================================================  =========================================================
r0     release 1.2's sources folded in, release 1.2's layout scripts; ECO stage    cells 38,057, hold buffers 2,473; sign-off setup
       extracts before it reads the constraints, with the kit's cut resistances    +0.933 ns, hold +0.077 ns; the stage read hold 21 ps
                                                                                   better than sign-off
r1     SRAMs on gate copies hung by hand from a star off the port                  SRAMs lead 0.38 to 0.82 ns (fast) but 1,210 SRAM hold
                                                                                   buffers from the flow's 0.1 ns margin; the star drives
                                                                                   0.78 pF
r2     builder's skew: latency of -0.8 ns on the SRAM clock pins                   SRAMs lead 0.35 ns (fast), 1,171 SRAM hold buffers,
                                                                                   1,524 clock buffers; sign-off setup +1.185 ns
r3     the same at -1.2 ns                                                         no SRAM hold buffer, 1,013 hold buffers, 36,866 cells,
                                                                                   but 30.30 mW: the tree was delayed to make the lead
r4     r3 with placement keeping no buffers, flow hold margin 0.04 ns, scan        821 hold buffers, 4,016 repair buffers (1,628 slew
       enable at four periods, ECO stage on per-corner rules                       buffers, reset chains); register latency up to 3.9 ns,
                                                                                   sign-off setup +0.620 ns on a port path into the ring
                                                                                   node; rejected
r5     gate copies before the tree, with the latency on their macros               register latency 2.7 to 4.0 ns, 30.70 mW; rejected
r6     trunk built by the tree builder on its own net, clock slew limit 0.38 ns    28.68 mW (clock tree 6.57 mW), but 2,667 hold buffers
                                                                                   (1,579 on SRAM inputs) and two pins over the slew limit
r7     r6 with a placement density of 0.70                                         1,683 hold buffers, 37,167 cells
r8     r6 with the router's clock-power placement                                  4,174 hold buffers, 28.92 mW; rejected
r9     copies at the inner corner, each copy's way built by the tree builder       2,507 hold buffers; the far banks' ways took 1.4 ns
r10    r3 with the slew limit                                                      1,937 hold buffers, input-stage registers 1.5 ns apart
r11    r10 at -0.8 ns                                                              2,041 hold buffers
r12    r6 with the register tree behind eight buffers at the port                  1,136 hold buffers, 36,672 cells, 28.54 mW, sign-off
                                                                                   setup +1.250 ns; one pin over the slew limit (the
                                                                                   2.3 mm way into bank 5's macro)
r13    r12 with the copies' ways built by the tree builder with the trunk          5,944 hold buffers: the builder balanced the SRAMs late
r14    copies at the macros, motion gate                                           ECO stage started at setup -0.575 ns; stopped
r15    r12 with a repeater every 600 um, motion gate                               25.55 mW, 35,959 cells, sign-off setup +0.263 ns
r16    r15 without the motion gate                                                 3,346 hold buffers: the repeaters delay the SRAMs
r19    repeaters only over 1.5 mm, ten buffers at the root                         1,736 hold buffers, 573 of them on SRAM inputs that the
                                                                                   routed design does not need
r20    r19 with the motion gate                                                    hold repair on global routes found no room; stopped
r21    r19 with hold repaired only by the ECO stage                                504 hold buffers, 35,586 cells, 28.54 mW; sign-off setup
                                                                                   +1.111 ns, below +1.158
r22    r21 with the motion gate                                                    25.45 mW, 34,403 cells; sign-off setup +0.871 ns on the
                                                                                   port path into the ring node
r23    r21 with an ECO setup margin of 1.25 ns on the layout's constraints         sign-off setup +1.242 ns, but 4,801 repair buffers for
                                                                                   scan-enable paths that no mode times
r24    r21 with repair on global routes at a hold margin of -0.3 ns                954 hold buffers, 4,059 repair buffers
r26    motion gate, six buffers at the root, ECO stage in sign-off's three         652 hold buffers, 3,758 repair buffers, 34,067 cells,
       modes with a setup margin of 1.2 ns                                         25.44 mW, sign-off setup +1.354 ns, hold +0.103 ns
r27    r26 without the motion gate                                                 502 hold buffers, 3,904 repair buffers, 35,575 cells,
                                                                                   28.53 mW, sign-off setup +1.216 ns
r28    r26 in release 1.1's outline (the release build of 192b4dd), the ECO        1,507 hold buffers, 933 on SRAM inputs: the trunk
       stage choosing the port reference at the fast corner                        reached the copies at 1.9 to 2.6 ns; stopped
r29    r28 with the trunk built without balancing the copies' ways                 393 hold buffers, 4,021 repair buffers, 34,308 cells,
                                                                                   25.27 mW, sign-off setup +1.265 ns, hold +0.061 ns;
                                                                                   kept
r30    r28 with the copies at the inner corner and a repeater every 1 mm           532 hold buffers
r31    r30 built like r29                                                          trunk 0.5 to 1.3 ns; not routed further
=====  ==========================================================================  =========================================================

r17, r18 and r25 were stopped before routing when r16 and the ECO stage's
constraints showed their premise wrong. r26 was built inside an outline that
the floorplan derived from the smaller netlist (3742.08 x 2494.80 um), which
would have moved every pin; from r28 on the outline is release 1.1's. The repair-buffer target was missed
by r4, r7, r21, r26 and r29, which attacked it from four sides (placement
without kept buffers, a denser placement, repair only after routing, and the
motion gate's select); it stays in ``signoff/pending``.

ECO stage against sign-off
--------------------------

Release 1.1's hold trace (``runs/hold_trace_1_1.rst``) put 90 ps between the
ECO stage's reading of its worst hold path and sign-off's: 69 ps from the
port budgets' reference register, chosen before the clock wires were
extracted, and 21 ps from the parasitics. The stage now extracts first and
reads the constraints after, takes the cut resistances of the technology LEF
(20 ohm for Via1 to Via4, where the database held the platform's 2 ohm), and
extracts each corner with a copy of the kit's rules file, the one that
sign-off uses, whose capacitance is scaled by 1.12 at the slow corner and 0.88
at the fast one, as sign-off scales its parasitics. It times sign-off's three
modes with their own constraints, and chooses the reference register with the
fast scenes alone, as sign-off's fast session does.

On r2's database the path ``u_lb_odd.u_macro/A_DIN[30]`` read +0.0859 ns in
the stage with nominal capacitance, +0.0731 ns with the fast copy of the
rules and +0.0671 ns in sign-off. With every scene shown to the constraint
helper, r26's stage read the input path into ``u_input.err_stray`` 14 ps
worse than sign-off, and with the fast scenes alone r26's worst path came
within 9 ps. On the release build (identical to r29) the worst hold path of
every mode ends at ``u_output.storage[3][57]/SCD`` in both:

=====  ======  ==================  ===============  ============
Mode   Corner  ECO stage (ns)      Sign-off (ns)    Gap (ps)
=====  ======  ==================  ===============  ============
func   fast    +0.056              +0.0653          9
bist   fast    +0.056              +0.0653          9
shift  fast    +0.056              +0.0610          5
func   slow    +0.276              +0.2862          10
bist   slow    +0.276              +0.2862          10
shift  slow    +0.276              +0.2772          1
=====  ======  ==================  ===============  ============

The stage reads hold a few picoseconds worse than sign-off, so its margin of
0.04 ns holds the target of 0.026 ns with room for what the router changes
after the stage's last extraction. At the slow corner the stage times setup
against the fast corner's reference register, and read +1.230 ns on
``u_sequencer.table_data[3]/D`` where sign-off read +1.2645 ns.

Clock slew
----------

Every mode's constraints set ``set_max_transition -clock_path 0.38`` (the
specification's Clock slew section derives it), and the tree builder aims at
it. ``make clock-slew`` traced 9,119 pins of the clock network on the final
layout in each mode and read their slew on an extraction with the kit's rules
scaled as sign-off scales them:

======  ==========  ===========================  ==========================  =====
Corner  Worst (ns)  Pin                          Worst register clock (ns)   Over
======  ==========  ===========================  ==========================  =====
slow    0.357       ``clkbuf_3_3__f__01054_/A``  0.159                       0
typ     0.290       ``clkbuf_12_2__f_clk/A``     0.103                       0
fast    0.241       ``clkbuf_12_2__f_clk/A``     0.067                       0
======  ==========  ===========================  ==========================  =====

The three modes read the same figures. The first release build of 192b4dd,
with the copies' ways balanced into the trunk, had one pin at 0.390 ns at the
slow corner, and CI's run of the check failed on it. On release 1.2's
database the check finds one pin over the limit, the 2.3 mm wire into
``clkbuf_sram_5`` (0.433 ns at the slow corner). ``make clock-slew-fault``
fails on a copy of the layout with a 9 mm detour on the clock input and on
constraints without the limit.

Spares
------

The fifteenth cluster, ``bridge``, stands at (495, 885) um, at the centre of
``u_cdc.core_config``'s registers, about 330 um from the motion unit's
cluster that release 1.2 had to use. Every cluster keeps its 28 cells, and all
fifteen clock their two flops from their unit's gated clock.

Release
-------

Release 1.3 is commit fa69ac4. We cloned it into a new folder, with
``build/`` a link to an empty folder, and ran ``make signoff
SIGNOFF_ARGS=--record`` at four threads. It built the layout, whose final DEF
equals r29's byte for byte, ran every project check and view, and signed
off in 75 minutes::

  build/flow/own_checks.status: 0
  build/flow/target_checks.status: 0
  build/flow/signoff.status: 0
  OPEN buffer-targets: buffer-targets  4,021 other repair buffers against at most 3,100 ...
  SIGNOFF PASS nuc: 30 passed; not applicable: frozen, rebuilt, levels, record

The recorded run renewed ``nuc``'s rows of ``runs/signoff.csv``, and the rows
of release 1.2's configuration, which HEAD no longer has, were taken out.
A second run of the same build with the release bars (``signoff run
signoff/nuc.toml --release``) passed in 43 minutes, record included::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS nuc: 31 passed; not applicable: frozen, rebuilt, levels

The kit's extra DRC rules ran on the same GDS at the same time (``make
extra-rules``): 862 rules, no marker, 2,057 s (``runs/extra_rules.rst``).
``make power-table``, ``make pin-table``, ``make doc-picture`` and ``make
integration-figures`` ran on the build before the release bars, and their
outputs are ``doc/power.rst``, ``doc/pins.rst``, ``doc/layout.png`` and the
integration notes' figures.

``make bench-final`` then ran each of the twelve runs of the locked bench in
the simulator on the release build's final netlist, and every run passed
(``BENCH PASS``, 82 s in all); the workload run measured 13 cycles of latency
and 49,436 cycles a frame, as on the RTL.

CI on a fresh clone of fa69ac4 with an empty ``HOME`` (``bash .ci/run``)
passed 24 steps and failed none in 1,220 s, with ``buffer-targets`` open on
the pending list. CI on a fresh clone of 901a151, the commit that adds these
records, did the same in 1,049 s.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

Release 1.2's figures are from its own release run (19ae5df), release 1.3's
from the clean checkout of fa69ac4: the cell counts from ``make
layout-reports``, area, wire, slack and drop from sign-off's report, power
from ``make power``.

===========================================  ====================  ====================
Figure                                       Release 1.2           Release 1.3
===========================================  ====================  ====================
placed cells (sign-off's count)              38,348                34,296
synthesized logic                            20,856                19,411
clock tree buffers, SRAM gate copies         1,285, none           1,294, 16
hold buffers                                 2,848                 393
other repair buffers                         4,184                 4,021
scan-enable tree, reset trees                1,357, 827            1,268, 882
spare cells                                  392                   420
cell area (um2)                              707,043               657,285
wire (mm), vias                              4,026.4, 298,861      3,900.5, 279,629
overflow after repair, router violations     6,047 tracks, 0       11,310 tracks, 0
setup func and bist: slow, typ, fast         +1.258, +2.644,       +1.264, +2.574,
(ns)                                         +3.306                +3.248
setup shift: slow, typ, fast (ns)            +16.558, +17.844,     +15.577, +18.029,
                                             +18.490               +18.691
hold func and bist: slow, typ, fast          +0.226, +0.136,       +0.286, +0.147,
(ns)                                         +0.030                +0.065
hold shift: slow, typ, fast (ns)             +0.178, +0.114,       +0.277, +0.141,
                                             +0.026                +0.061
full load: cells, macros, total (mW)         29.569, 16.730,       25.275, 16.730,
                                             46.298                42.005
idle, cells (mW)                             3.252                 3.480
partial load, total (mW)                     14.102                13.866
table fill, total (mW)                       19.677                19.286
memory BIST, total (mW)                      17.114                16.954
static drop at 1.25x, VDD and VSS            0.658%, 0.559%        0.626%, 0.531%
worst clock-path slew, slow (ns)             0.433                 0.357
===========================================  ====================  ====================

No edge of the global route is left without a free track. The overflow
counts the tracks by which the global router's adjusted capacity is
exceeded; with no repair on global routes the router keeps more of it, and
detailed routing ends with no violation.

Not run
-------

- The kit's density rules and metal fill, as for the earlier releases.
- The chain order for test patterns: the chains were flushed in shift
  simulation, but no patterns were generated.
- r1 to r27 were judged on the flow's reports and sign-off's slack alone;
  neither the bench nor DRC ran on them. r0 to r27's figures come from
  uncommitted scripts that the record describes and that later commits
  replaced.
