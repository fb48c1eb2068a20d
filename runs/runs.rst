Runs
====

One row a run that decided something. Slack is setup at the slow corner in
mode ``func``, hold at the same corner before the clock tree unless a column
says otherwise. Area is standard-cell area without fill.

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
     - n/a
     - n/a
     - 767,478
     - :doc:`trial_lanes`
   * - trial-lanes1
     - e6e4109
     - placed
     - 34,414
     - -3.61
     - -4.84
     - -0.62
     - n/a
     - n/a
     - 642,829
     - :doc:`trial_lanes`
   * - first-gds
     - d9940c0
     - sign-off
     - 38,964
     - +1.099
     - 0
     - +0.053
     - 4,664 / 0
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
     - n/a
     - n/a
     - n/a
     - :doc:`power_r2`
   * - final
     - a863a43
     - sign-off
     - 40,094
     - +0.559
     - 0
     - +0.001
     - n/a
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
     - n/a
     - n/a
     - n/a
     - :doc:`closure`
   * - closure-r2
     - 030905b
     - sign-off timing
     - 37,798
     - +1.197
     - 0
     - +0.086 (fast)
     - n/a
     - n/a
     - 698,078
     - :doc:`closure`
   * - closure-r3
     - 030905b, gate copies (rejected)
     - routed, ECO
     - 37,615
     - +0.734 (flow)
     - 0
     - +0.092 (fast, flow)
     - n/a
     - n/a
     - n/a
     - :doc:`closure`
   * - release 1.0
     - 142e80d
     - whole sign-off, SIGNOFF PASS
     - 37,798
     - +1.197
     - 0
     - +0.086 (fast)
     - n/a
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
     - n/a
     - 0
     - n/a
     - :doc:`extra_rules`
