Runs
====

One row a run that decided something. Slack is setup at the slow corner in
mode ``func``, hold at the same corner before the clock tree unless a column
says otherwise. Area is standard-cell area without fill.

Overflow is the number of tracks by which global routing exceeds the
adjusted capacity of its edges after the stage's own repairs. Every routed
run kept a free track on every edge. DRC is the router's violation count
after its last iteration, and after the ECO stage's route where the run has
one. Both are read from the run's logs (``make route-summary``). For the
runs before release 1.1 they were read from the logs that the build folders
still held, and the power-r2 logs are matched to their commit by time only.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial-lanes2
     - 4ece9d8
     - placed
     - 44,314
     - +0.20
     - 0
     - -0.62
     - not routed
     - not routed
     - 767,478
     - :doc:`trial_lanes`
   * - trial-lanes1
     - e6e4109
     - placed
     - 34,414
     - -3.61
     - -4.84
     - -0.62
     - not routed
     - not routed
     - 642,829
     - :doc:`trial_lanes`
   * - first-gds
     - d9940c0
     - sign-off
     - 38,964
     - +1.099
     - 0
     - +0.053
     - 4,664
     - 0
     - 709,363
     - :doc:`layout_first_pass`
   * - power-r2
     - 87388c8, 29a92ab
     - routed, power
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,346
     - 0
     - n/a
     - :doc:`power_r2`
   * - final
     - a863a43
     - sign-off
     - 40,094
     - +0.559
     - 0
     - +0.001
     - 8,193
     - 0
     - 723,947
     - :doc:`final_signoff`
   * - closure-r1
     - 030905b (work tree)
     - sign-off timing
     - 37,737
     - +0.917
     - 0
     - +0.048 (fast)
     - 9,074
     - 0
     - n/a
     - :doc:`closure`
   * - closure-r2
     - 030905b
     - sign-off timing
     - 37,798
     - +1.197
     - 0
     - +0.086 (fast)
     - 7,466
     - 0
     - 698,078
     - :doc:`closure`
   * - closure-r3
     - 030905b, gate copies (rejected)
     - routed, ECO
     - 37,615
     - +0.734 (flow)
     - 0
     - +0.092 (fast, flow)
     - 8,576
     - 0
     - n/a
     - :doc:`closure`
   * - release 1.0
     - 142e80d
     - whole sign-off, SIGNOFF PASS
     - 37,798
     - +1.197
     - 0
     - +0.086 (fast)
     - 7,466
     - 0
     - 698,078
     - :doc:`release`
   * - extra-rules
     - 142e80d
     - DRC with the extra rules
     - 37,798
     - n/a
     - n/a
     - n/a
     - no layout run
     - 0 (rule deck)
     - n/a
     - :doc:`extra_rules`
   * - 1.1 trial a
     - 9cd7faa and work tree
     - sign-off subset
     - 38,294
     - +0.973
     - 0
     - +0.074 (fast)
     - 6,128
     - 0
     - 705,793
     - :doc:`release_1_1`
   * - 1.1 trial c
     - 9cd7faa and work tree
     - sign-off subset, own checks
     - n/a
     - +0.675 (ECO)
     - 0
     - +0.084 (fast, ECO)
     - 6,271
     - 0
     - n/a
     - :doc:`release_1_1`
   * - 1.1 trial d
     - d859855
     - routed, ECO, reset and scan checks
     - n/a
     - +1.423 (ECO)
     - 0
     - +0.090 (fast, ECO)
     - 5,510
     - 0
     - n/a
     - :doc:`release_1_1`
   * - 1.1 trial e
     - c64309f
     - routed, ECO, reset and scan checks
     - n/a
     - +1.257 (ECO)
     - 0
     - +0.086 (fast, ECO)
     - 6,047
     - 0
     - n/a
     - :doc:`release_1_1`
   * - release 1.1
     - 66bae5f
     - whole sign-off, SIGNOFF PASS
     - 38,348
     - +1.258
     - 0
     - +0.026 (fast, shift)
     - 6,047
     - 0
     - 707,043
     - :doc:`release_1_1`
   * - extra-rules 1.1
     - 66bae5f
     - DRC with the extra rules
     - 38,348
     - n/a
     - n/a
     - n/a
     - no layout run
     - 0 (rule deck)
     - n/a
     - :doc:`extra_rules`
   * - change 1.2 trial
     - 35bb853, frozen layers as in c32cbb7
     - metal-only change on release 1.1, sign-off of ``nuc_eco1`` on the development build
     - 38,348
     - +1.258
     - 0
     - +0.026 (fast, shift)
     - incremental, 27 nets
     - 0
     - 707,043
     - :doc:`release_1_2`
   * - release 1.2
     - 19ae5df
     - whole sign-off of both configurations, SIGNOFF PASS for ``nuc`` and ``nuc_eco1``
     - 38,348
     - +1.258
     - 0
     - +0.026 (fast, shift)
     - incremental, 27 nets
     - 0
     - 707,043
     - :doc:`release_1_2`
   * - extra-rules 1.2
     - 19ae5df
     - DRC with the extra rules on release 1.2
     - 38,348
     - n/a
     - n/a
     - n/a
     - no layout run
     - 0 (rule deck)
     - n/a
     - :doc:`extra_rules`
   * - r0 (1.3)
     - 8c1de00
     - routed, ECO, sign-off slack
     - 38,057
     - +0.933 (sign-off)
     - 0
     - +0.077 (fast)
     - 7,993
     - 0
     - n/a
     - :doc:`release_1_3`
   * - r3 (1.3)
     - uncommitted, see record
     - routed, ECO
     - 36,866
     - n/a
     - n/a
     - n/a
     - 8,891
     - 0
     - n/a
     - :doc:`release_1_3`
   * - r4 (1.3)
     - uncommitted, see record
     - routed, ECO, sign-off slack
     - 36,493
     - +0.620 (sign-off)
     - 0
     - +0.047 (fast, shift)
     - n/a
     - 0
     - n/a
     - :doc:`release_1_3`
   * - r6 (1.3)
     - uncommitted, see record
     - routed, ECO
     - 38,022
     - n/a
     - n/a
     - n/a
     - 7,379
     - 0
     - n/a
     - :doc:`release_1_3`
   * - r12 (1.3)
     - uncommitted, see record
     - routed, ECO, sign-off slack
     - 36,672
     - +1.250 (sign-off)
     - 0
     - +0.106 (fast)
     - 8,604
     - 0
     - n/a
     - :doc:`release_1_3`
   * - r21 (1.3)
     - uncommitted, see record
     - routed, ECO, sign-off slack
     - 35,586
     - +1.111 (sign-off)
     - 0
     - +0.100 (fast)
     - 12,178
     - 0
     - n/a
     - :doc:`release_1_3`
   * - r22 (1.3)
     - uncommitted, see record
     - routed, ECO, sign-off slack
     - 34,403
     - +0.871 (sign-off)
     - 0
     - +0.072 (fast, shift)
     - 12,681
     - 0
     - n/a
     - :doc:`release_1_3`
   * - r26 (1.3)
     - ead768f, in an outline derived from its netlist
     - routed, ECO, sign-off slack
     - 34,067
     - +1.354 (sign-off)
     - 0
     - +0.103 (fast)
     - 12,484
     - 0
     - n/a
     - :doc:`release_1_3`
   * - r27 (1.3)
     - uncommitted, see record
     - routed, ECO, sign-off slack
     - 35,575
     - +1.216 (sign-off)
     - 0
     - +0.100 (fast)
     - 12,178
     - 0
     - n/a
     - :doc:`release_1_3`
   * - r29 (1.3)
     - fa69ac4
     - routed, ECO, sign-off slack
     - 34,308
     - +1.264 (sign-off)
     - 0
     - +0.061 (fast, shift)
     - 11,310
     - 0
     - n/a
     - :doc:`release_1_3`
   * - release 1.3
     - fa69ac4
     - whole sign-off, SIGNOFF PASS, buffer-targets open
     - 34,296
     - +1.264
     - 0
     - +0.061 (fast, shift)
     - 11,310
     - 0
     - 657,285
     - :doc:`release_1_3`
   * - r0a (1.4)
     - 1c06dbb without its ECO stage fix
     - routed, ECO stage's first timing at 120 MHz
     - n/a
     - -1.539 (ECO stage, port budgets without latency)
     - n/a
     - -2.818 (slow, ECO stage)
     - 10,670
     - n/a
     - n/a
     - :doc:`release_1_4`
   * - r0 (1.4)
     - 1c06dbb
     - routed, ECO, sign-off of ``nuc_120``
     - 35,024
     - +1.013 (sign-off, 120 MHz)
     - 0
     - +0.103 (fast)
     - 10,670
     - 0
     - 662,236
     - :doc:`release_1_4`
   * - r1 (1.4)
     - 2639b16
     - routed, ECO, lead check
     - 34,941 (cells.rpt)
     - +0.285 (ECO stage, 120 MHz)
     - 0
     - +0.100 (fast, ECO stage)
     - 10,423
     - 0
     - n/a
     - :doc:`release_1_4`
   * - release 1.4
     - 3e6a420
     - whole sign-off of ``nuc`` and ``nuc_120``, SIGNOFF PASS both, buffer-targets open
     - 34,935
     - +0.337 (120 MHz), +1.559 (103 MHz)
     - 0
     - +0.044 (fast, shift)
     - 10,423
     - 0
     - 662,100
     - :doc:`release_1_4`
   * - nuc from the new sources
     - 2e094b5
     - ``nuc`` to GDS from the parameterized sources; final DEF byte-identical to release 1.4's
     - 34,935 (as release 1.4)
     - as release 1.4
     - 0
     - as release 1.4
     - 10,423
     - 0
     - 662,100
     - :doc:`compact_trial`
   * - compact-10 (derivative)
     - working tree before 409f655
     - derivative placed, tree, trial route; ten root buffers left four SRAM leads under the window
     - n/a
     - n/a
     - n/a
     - n/a
     - 445
     - 0
     - n/a
     - :doc:`compact_trial`
   * - compact-t1 (derivative)
     - dbc0fe5
     - derivative placed, tree (fourteen root buffers), trial route, no ECO stage; early sign-off PARTIAL, nothing failed
     - 27,350 placed (cells by kind)
     - -0.38 placed, ideal clocks; 0 with the SRAM clocks 1.378 ns ahead; +0.678 after the tree
     - -145.67 placed, ideal clocks; 0 after the tree
     - not repaired
     - 59
     - 0
     - 414,382 (synthesis)
     - :doc:`compact_trial`
   * - bench-compact-1
     - working tree before 33f94e8
     - sign-off's lock, design, bench, coverage, mutants on ``nuc_compact``: mutants 23 of 30, FAIL; two checks added
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`bench_parts`
   * - bench-both
     - 33f94e8
     - the same groups on ``nuc`` (mutants 28/30, 20/20) and ``nuc_compact`` (27/30, 17/20), both pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`bench_parts`
   * - nuc-recheck
     - c5406e1
     - sign-off's gatesim, equiv, rtl, structure, crossings and faults on ``nuc`` with the new sources and bench, all PASS
     - as release 1.4
     - as release 1.4
     - 0
     - as release 1.4
     - 10,423
     - 0
     - 662,100
     - :doc:`compact_trial`
   * - compact-t1 checks
     - c5406e1
     - sign-off's rtl, structure, crossings on the derivative's trial netlist and route, faults on its sources, all PASS
     - 27,350 placed
     - n/a
     - n/a
     - n/a
     - 59
     - 0
     - 414,382 (synthesis)
     - :doc:`compact_trial`
   * - compact-c1
     - 7d29948
     - final (ECO, GDS); sign-off s1: 30 passed, record not yet written; own clock-slew 0.400 ns and SRAM lead path figures failed
     - 29,037 placed
     - +0.710
     - 0
     - +0.105 (fast)
     - 59
     - 0
     - 551,982
     - :doc:`release_1_5`
   * - compact-r15
     - 7d29948, 15 root buffers
     - final; register arrival +0.03 ns at slow, lead margin 0.093 ns at fast, not taken
     - n/a
     - +0.952 (ECO stage)
     - n/a
     - +0.109 (ECO stage, fast)
     - 364
     - 0
     - n/a
     - :doc:`release_1_5`
   * - compact-c2
     - c8d6440
     - final; sign-off s2 SIGNOFF PASS (30 passed, record written); own checks and the derivative's targets all pass
     - 28,886 placed
     - +0.740
     - 0
     - +0.092 (fast, shift)
     - 430
     - 0
     - 549,598
     - :doc:`release_1_5`
   * - nuc at ab6464f
     - ab6464f
     - final; synthesized netlist, final DEF and netlist byte-identical to release 1.4's
     - as release 1.4
     - as release 1.4
     - 0
     - as release 1.4
     - as release 1.4
     - 0
     - as release 1.4
     - :doc:`release_1_5`
   * - nuc-s3
     - ab6464f
     - sign-off of nuc: 30 passed, record 17 of 17, rtl failed (conflict limit 100 after an empty optimised read); rtl alone passed
     - 34,935 placed
     - as release 1.4
     - 0
     - as release 1.4
     - as release 1.4
     - 0
     - as release 1.4
     - :doc:`release_1_5`
   * - compact-s2r
     - ab6464f
     - sign-off of nuc_compact with the release bars on the c2 build: SIGNOFF PASS, 31 passed, record 17 of 17
     - 28,886 placed
     - +0.740
     - 0
     - +0.092 (fast, shift)
     - 430
     - 0
     - 549,598
     - :doc:`release_1_5`
   * - rel15-nuc
     - 2cd3c70
     - release build from a clean checkout (make signoff with the release bars): layout equal to release 1.4's, own checks pass, sign-off of nuc SIGNOFF PASS, 31 passed, record 17 of 17
     - 34,935 placed
     - +1.559
     - 0
     - +0.044 (fast, shift)
     - as release 1.4
     - 0
     - as release 1.4
     - :doc:`release_1_5`
   * - rel15-nuc_120
     - 2cd3c70
     - release build, the same layout signed off as nuc_120: SIGNOFF PASS, 31 passed, record 17 of 17
     - 34,935 placed
     - +0.337
     - 0
     - +0.044 (fast, shift)
     - as release 1.4
     - 0
     - as release 1.4
     - :doc:`release_1_5`
   * - rel15-compact
     - 2cd3c70
     - release build: layout equal to c2's, own checks and targets pass, sign-off of nuc_compact: first run failed rtl alone (proof at conflict limit 100, SRAM clock pins unmatched), second whole run on the same build SIGNOFF PASS, 31 passed, record 17 of 17
     - 28,886 placed
     - +0.740
     - 0
     - +0.092 (fast, shift)
     - 430
     - 0
     - 549,598
     - :doc:`release_1_5`
   * - rel16-nuc
     - ec68283
     - release 1.6 build: RTL with the SRAM pins held through a core reset, new layout, own checks pass but clock-path slew (0.432 ns) and, with ec68283's windows, the SRAM lead; sign-off of nuc SIGNOFF PASS, 30 passed, record written
     - 32,200 (cells.rpt)
     - +1.042
     - 0
     - +0.067 (fast, shift)
     - 6,496
     - 0
     - n/a
     - :doc:`release_1_6`
   * - rel16-nuc_120
     - ec68283
     - the same layout at 120 MHz: sign-off not ended at this record; ECO stage figures
     - 32,200 (cells.rpt)
     - +0.038 (ECO stage)
     - 0
     - +0.096 (fast, ECO stage)
     - 6,496
     - 0
     - n/a
     - :doc:`release_1_6`
   * - rel16-compact
     - ec68283
     - release 1.6 build of the derivative: own checks pass but clock-path slew (0.407 ns) and, with ec68283's windows, the SRAM lead; targets met; sign-off FAIL at routing (6 via cut-spacing violations against the notch's outline at three pixel-input pins), stopped before drc, faults and record
     - 27,528 (cells.rpt)
     - +1.078
     - 0
     - +0.048 (fast, shift)
     - 152
     - 0
     - n/a
     - :doc:`release_1_6`
   * - rel17-nuc
     - 7012d32
     - release 1.6 build, second layouts: clock-slew repeaters in the ECO stage (worst 0.359 ns), notch cuts on the outline; own checks pass (power and its fault run again at 27ec620, after the power windows' identifier fix); sign-off of nuc SIGNOFF PASS, 30 passed, record written
     - 32,141 (cells.rpt)
     - +0.938
     - 0
     - +0.099 (fast, shift)
     - 6,496
     - 0
     - n/a
     - :doc:`release_1_6`
   * - rel17-nuc_120
     - 7012d32
     - the same layout at 120 MHz: first sign-off run failed rtl alone (proof at conflict limit 100, SRAM clock pins unmatched) and was stopped; second whole run SIGNOFF PASS, 30 passed, record written
     - 32,141 (cells.rpt)
     - +0.113
     - 0
     - +0.099 (fast, shift)
     - 6,496
     - 0
     - n/a
     - :doc:`release_1_6`
   * - rel17-compact
     - 7012d32
     - release 1.6 build of the derivative, second layout: one clock-slew repeater (worst 0.214 ns), notch cuts on the outline; own checks and targets pass; sign-off of nuc_compact SIGNOFF PASS, 30 passed, record written
     - 27,535 (cells.rpt)
     - +1.215
     - 0
     - +0.050 (fast, shift)
     - 152
     - 0
     - n/a
     - :doc:`release_1_6`
   * - rel18-nuc
     - a69d905
     - release 1.6 build at a69d905 (layout byte for byte rel17's); own checks pass; sign-off of nuc SIGNOFF PASS, 30 passed, record unchanged
     - 32,141 (cells.rpt)
     - +0.938
     - 0
     - +0.099 (fast, shift)
     - 6,496
     - 0
     - n/a
     - :doc:`release_1_6`
   * - rel18-nuc_120
     - a69d905
     - the same layout at 120 MHz: SIGNOFF PASS on its first run, 30 passed, record unchanged
     - 32,141 (cells.rpt)
     - +0.113
     - 0
     - +0.099 (fast, shift)
     - 6,496
     - 0
     - n/a
     - :doc:`release_1_6`
   * - rel18-compact
     - a69d905
     - the derivative at a69d905 (layout byte for byte rel17's); own checks and targets pass; SIGNOFF PASS, 30 passed, record unchanged
     - 27,535 (cells.rpt)
     - +1.215
     - 0
     - +0.050 (fast, shift)
     - 152
     - 0
     - n/a
     - :doc:`release_1_6`
