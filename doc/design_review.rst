Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
round of cases came later from a reading of the plan and the requirements.
Every case below held for the plan as first written. The last column names
the test or run that covers it in this repository; where it is not yet run,
the pending list says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The write-back of beat *n* of line *y* - 1 lands 12 to 14 cycles after
       the read of beat *n* + 1, so the last beats of lines 15, 31 to 175 are
       written while only the next bank is enabled, and 11 lines a frame lose
       their update.
     - serious
     - The sequencer keeps a write-back line counter; a bank is enabled for
       the read line or the write-back line; the gate flags and the offset
       hold follow the write-back line.
     - RTL assertion that no write reaches a tile whose gate or memory enable
       is low; bench run with hot pixels at (15, 240), (15, 255), (31, 236)
       read back through the ring; bench run with a gap after every line.
   * - R2
     - A fill of all twelve banks at once or a parallel March C- draws 125 to
       147 mW of macro power against about 29 mW at full load.
     - serious
     - Fill two banks at a time (6,144 cycles); BIST in seven groups. With
       one lane, full load draws only 16.7 mW of macro power, and the routed
       netlist showed 22.9 mW for the fill and 23.1 mW for the BIST. The fill
       now writes one bank at a time (12,288 cycles) and the BIST issues one
       operation every other cycle.
     - Power of the fill and BIST windows on the routed netlist against full
       load's macro power, and static drop with each of them (project power
       script, ``make power ir-drop``).
   * - R3
     - A ``T_REF`` commit in flight when ``rst_n`` alone falls is lost, and a
       flop released by the other domain's reset can go metastable.
     - serious
     - Every flop takes only its own domain's synchronized reset; the whole
       staged set moves on commit and after each reset release; the node
       answers BUSY while the core is in reset.
     - Bench reset run (each reset alone at its minimum length, mid-commit and
       mid table read, then a frame checked against the read-back
       ``T_REF``); sign-off crossings check.
   * - R4
     - In bist mode the tile gates follow the frame state, so with no frame the
       macros are never clocked and the BIST passes untested memories.
     - serious
     - A BIST state in the sequencer enables the group under test; ``A_CLK``
       and ``A_BIST_CLK`` share one gated clock; input and table operations
       are held off.
     - Bench BIST run, and a sign-off fault that plants a stuck read-data bit
       in one bank and must turn that run into a failure.
   * - R5
     - Scan shift through a reset synchronizer clears the chains.
     - moderate
     - Reset synchronizers pass their pin straight through in test mode; the
       shift mode holds both reset pins inactive.
     - Scan shift simulation through every chain on the final netlist.
   * - R6
     - The lane-count rule can pick one lane against the locked frame time.
     - moderate
     - The rule stands. Two lanes are kept only where both counts are about
       equally near 30,000; with one lane the frame-time goal is reset to the
       one-lane figure before freeze. Trial placement gave 34,414 cells with
       one lane and 44,314 with two, so one lane is built.
     - Trial synthesis and placement at both values in runs/;
       ``frame_cycles`` from the workload run, held against the two-lane goal
       until the goal is reset (pending list).
   * - R7
     - Rounding to nearest leaves a dead zone and an arithmetic shift walks the
       table down on a flat scene.
     - moderate
     - Stochastic rounding with an LFSR seeded at reset.
     - Model run over a flat scene with a fixed pattern and temporal noise;
       bench compares the RTL with the model bit for bit.
   * - R8
     - A ``TABLE_DATA`` read cannot complete inside its packet, and a write
       mid-frame waits up to a frame time.
     - moderate
     - Prefetch on ``TABLE_ADDR``, ready and pending bits, REFUSED and
       NOT_READY codes, retry by software.
     - Bench table run racing frames at full packet rate with retries.
   * - R9
     - Commits 160 ns apart outrun a per-register handshake and the second is
       lost.
     - moderate
     - Whole-set transfer with a pending bit.
     - Bench ring run with commits in consecutive packets.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A rate bound of rate x gain < 2 lets a pattern of alternating columns
       grow each frame (gain 3.8, rate 0.5) until the edge threshold cuts the
       neighbours and the stripes stay for good.
     - serious
     - ``UPDATE_RATE`` is six bits and divided by 256, so rate x gain stays
       below 0.985 for every setting.
     - Model run with alternating columns at the largest rate and gain.
   * - S2
     - ``ring_rst_n`` alone clears a core-side request flop asynchronously just
       before a ``clk`` edge, and core flops see it differently.
     - serious
     - A reset acting in the other domain is synchronized on both edges and
       applied there as a synchronous clear; a started table operation
       finishes.
     - Bench reset run with ``ring_rst_n`` alone during a table operation.
   * - S3
     - After ``rst_n`` alone, a waiting header is accepted before the
       configuration transfer lands, and the frame runs on reset values.
     - moderate
     - ``s_axis_tready`` stays low after a core reset until the first transfer
       has landed.
     - Bench reset run with a header waiting at the release.
   * - S4
     - After an update freeze or a BIST, the gate uses flags and means from
       before the interval and writes a static scene into the table.
     - moderate
     - The maintained-frame count is cleared by a frame with the update off
       and by BIST, so the gates stay closed for two frames.
     - Bench motion run with a freeze and a re-enable.

120 MHz speed grade
-------------------

The plan of the faster grade (:doc:`speed_grade`) was reviewed for budget
faults by a reader who had the requirements, the plan and limits, release
1.3's documents and constraints, the sign-off command's description and the
SRAM Liberty views (G1 to G4). The plan as written here was then reviewed by
a reader who had only the requirements and the plan (P rows).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The read-side budget took the bank read from the first row of the
       ``A_DOUT`` table (8 ps of clock slew). At the allowed 0.38 ns it is
       7.41 to 7.52 ns, 7.78 ns with the 5% derate, and with the capture
       register's setup and 5% on the unshared clock paths a lead set at the
       plan's bound fails by about 0.4 ns.
     - serious
     - The lower bound comes from the tables at the allowed slew and the real
       load, with setup and the unshared-path derate. The lead script compares
       derated arrivals.
     - ``make sram-lead`` on the final layout at each corner and mode;
       sign-off's setup at the slow corner on the capture registers.
   * - G2
     - Hold at the SRAM inputs bounds the lead from below, not from above. The
       fast views ask 0.3 to 0.5 ns of hold on ``A_DIN``, ``A_BM`` and
       ``A_ADDR``, so a lead of 0.3 ns at the fast corner needs hold buffers
       on every macro input.
     - serious
     - Input hold at the fast corner is a lower bound, and the read data's own
       hold is the hold-side upper bound.
     - Sign-off's hold at the fast corner on the macro inputs, the hold-buffer
       count (``make buffer-targets``, at most 1,400), ``make sram-lead``.
   * - G3
     - The two configurations cannot differ only in limits and the period
       variable: a shared part that includes the base limits adds them to
       ``nuc_120``, its power workload runs at design.json's 9.708 ns against
       an 8.333 ns SDC, and the drop is judged at 103 MHz power.
     - serious
     - A common part with no limits, and each configuration with its own
       locked limits and its own power workload at its own clock.
     - ``make signoff`` from a clean checkout: SIGNOFF PASS of ``nuc_120``
       with its power and drop checks at 120 MHz.
   * - G4
     - The bank read is not the grade's limit. ``A_DOUT`` goes straight into
       the capture register and the bank select is the next stage, while the
       plan named the read as the limit.
     - minor
     - The plan ranks the placed worst paths by group at the grade's
       constraints before naming a limit, and describes the read as macro to
       capture register.
     - ``make rank-paths``; the ranked tables before and after in the release
       record.
