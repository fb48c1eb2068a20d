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
   * - P1
     - The plan said the ECO stage reads each mode with only its fast scene
       in view, which reads as if setup at the slow corner were never
       repaired (the lanes at -0.033 ns would stay) and hold at the slow
       corner never seen.
     - serious
     - A fault of the plan's wording: the stage already timed every mode at
       both corners, repaired hold in every scene and setup on the slow
       extraction, and only the reference register of the port budgets was
       chosen with one fast scene in view. The plan now says so.
     - The stage's before and after table in its log; sign-off's setup at
       slow and hold at slow and fast in every mode at both grades.
   * - P2
     - The window rests on path figures measured on release 1.3 (shortest
       and longest input paths, gate enables, read loads). A layout whose
       BIST data fan-out grows to 4.08 ns, or whose access register abuts
       its macro (0.112 ns), passes the window while the true bound moved.
     - moderate
     - The lead check measures those figures on the final layout and fails
       where one is outside the derivation's figure.
     - ``make sram-lead`` and its fault on a window whose longest-path
       allowance is below the layout's figure; sign-off's setup and hold at
       the macro pins.
   * - P3
     - The lead check cannot run in CI, which has no clock tree.
     - none
     - No change: CI routes the layout and runs the ECO stage (its
       ``finish`` step) before the checks of the final layout, so the lead
       is measured there.
     - CI's ``sram-lead`` steps at both grades.
   * - P4
     - Static drop at 120 MHz has no budget. The current rises 1.165 times,
       so a drop of 1.45% at 103 MHz would read 1.69% at 120 MHz.
     - moderate
     - The plan states release 1.3's drop (0.626% VDD, 0.531% VSS), about
       0.73% at 120 MHz, so the grid stays.
     - ``make ir-drop`` at both grades and sign-off's ir check of
       ``nuc_120``.
   * - P5
     - The macros' minimum period and pulse widths at 8.333 ns are not
       checked.
     - moderate
     - The views give no minimum period and a pulse width of 0.4 ns high and
       low on every clock pin, against 4.17 ns. The specification says so.
     - Sign-off's pulse-width check at both grades.
   * - P6
     - The flow's parasitics rank the port group at +0.650 ns where release
       1.3's sign-off slack implies about +0.44 ns, so an ECO margin taken
       from the flow's figures could leave a port path failing.
     - moderate
     - The ECO stage extracts with sign-off's rules and scale and times
       against sign-off's reference register; the release record ranks the
       final layout and compares it with sign-off's slack.
     - Sign-off's setup at the slow corner at both grades; the record's
       table of the stage against sign-off.
   * - P7
     - No lead target works at all three corners, and release 1.3 is not
       shown to meet its own window.
     - moderate
     - Release 1.3's leads are measured against the window (inside, 0.07 ns
       to spare at the least). The root chain is the designed part of the
       lead; its length is chosen by the check on the layout.
     - ``make sram-lead`` on release 1.3's layout and on the release layout.
   * - P8
     - The power limits carry no current figures, and the idle share implies
       a floor on full-load power.
     - minor
     - The plan gives release 1.3's figures and the floor of 23.2 mW.
     - ``make power`` at both grades.
   * - P9
     - Judging at placement needs a stated margin: the lanes lost 0.24 ns
       from placement to routing.
     - minor
     - The plan asks for about 0.4 ns in hand at placement on the lanes and
       the update path.
     - The record's table of attempts.
   * - P10
     - Not every path loses 1.375 ns: the scan-enable multicycle loses
       5.5 ns.
     - minor
     - No sign-off mode times the scan enable against the core clock, and
       the multicycle gives 33.3 ns within one shift period. The plan lists
       the exceptions.
     - Sign-off's timing of shift at both grades.
   * - P11
     - The register spreads (0.229 of 0.25 ns at slow) are nearly used up,
       with nothing to hold them.
     - minor
     - The spread of each macro's register set is a limit of the lead check.
     - ``make sram-lead``.
   * - P12
     - The specification's lead section contradicted its own tables (gaps
       to the gate-enable bound, which bounds depend on the period, four
       bounds against five, which bound binds the line buffers at slow).
     - minor
     - The text is corrected.
     - Reading of the section against its tables.
   * - P13
     - Two hold figures were taken above the table's 0.10 ns point, and the
       read-hold access was 2 ps high.
     - minor
     - The figures are stated as taken (the table's last point, on the safe
       side) and the read-hold access is recomputed.
     - The window file and ``make sram-lead``.
   * - P14
     - The hand-off has no bist model at either grade and does not say how
       the hold side of the port budgets scales.
     - minor
     - bist needs no model (its own port is static, the rest times as in
       func). The hold side of every budget is 0 ns at both grades.
     - ``make views`` and its read-back at both grades.

Derivative nuc_compact
----------------------

The derivative's plan (:doc:`specification`, Derivative nuc_compact) was
reviewed for faults in ordinary operation, at limits and mode changes, and
against its budgets, by a reviewer who read the requirements, the plan,
release 1.4's specification, interface, records and floorplan scripts, and
the two offset macros' views.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Six tiles fewer take about 0.068 mm2 off the synthesized cells, so
       the outline from 54% can round to W = 3,600.00 um, where the short
       leg's core ends at 1,790.40 um and ``nuc``'s bottom row at 1,790.51
       um: ``lb_odd`` stands 0.11 um outside the core.
     - moderate
     - The cell estimate is corrected to 0.415 to 0.427 mm2. The floorplan
       fails where a short-leg macro with its halo leaves the core, and the
       short leg is then rearranged or the outline takes the next rounding
       step, with the utilization inside 53% to 55% and the reason written.
     - The floorplan stage's fit check and the floorplan and scan target
       check on the placed derivative; sign-off's macro check.
   * - D2
     - At 0.38 ns of clock slew and 0.020 pF the 2048x64 reads in 9.156 ns
       at slow, so the read needs 0.92 ns of lead with the register spread,
       not about 0.6 ns, and keeps about 0.46 ns at release 1.4's least lead
       against about 2.2 ns with the 1024x64.
     - minor
     - The window is derived again for the 2048x64 (read setup 0.920 ns,
       input hold 1.060 ns at slow).
     - The lead check on the derivative's layout; sign-off's setup at slow
       on the capture registers.
   * - D3
     - The plan quoted non-binding pins: ``A_MEN``'s setup at slow is
       0.974 ns (fall table) and the binding hold at fast is 0.431 ns on
       ``A_BM``, ``A_DIN`` and ``A_ADDR``. A window built on ``A_MEN``'s
       0.177 ns would pass a 0.40 ns lead that misses ``A_DIN`` hold by
       about 0.10 ns.
     - minor
     - The specification quotes the binding pins and the read-hold access
       (``cell_fall``, 5.336 and 3.295 ns at typical and fast).
     - The lead check with its window file and path figures; sign-off's
       hold at fast on the macro inputs.
   * - D4
     - After ``rst_n`` without BIST both parts read ``ID`` 0x4E, ``VERSION``
       0x02 and fail registers 0x00, so no read tells them apart.
     - minor
     - A read-only ``PART`` register at 0x14, unmapped in ``nuc``, which
       answers it as release 1.4 does.
     - Bench reads and writes of 0x14 on both parts in the ring, malformed,
       bist and bist_fault runs (outside reset, in core reset and while the
       BIST runs); the equivalence proof of ``nuc``'s sources against release
       1.4's RTL (``make release-equivalence``).
   * - D5
     - The logic column's width of 1,273 um holds only without margins; with
       ``nuc``'s margins and strip gap it is about 1,237 um, and about
       1,122 um with its column gaps.
     - minor
     - The plan states 1.12 to 1.24 mm.
     - The derivative's trial record.

Before the RTL was changed, the derivative's specification draft was
reviewed again by a reviewer who had only the requirements, the
specification with the draft, the interface and the kit's views. It worked
the bank boundaries, the flush, the fill, the BIST groups, the part register,
the lead window for the 2048x64 and the floorplan through the draft. Its
findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The requirements ask for twelve 1024x64 offset macros, 16 macros as
       placed and one design in the repository; ``nuc_compact`` places ten
       macros and is a second top with its own floorplan and sign-off.
     - serious
     - None in the design. ``nuc`` keeps meeting the requirements as
       written and stays the released part; the derivative is a second part
       from the same sources, and the specification and README state where
       it departs from the requirements (macro count and offset macro type).
     - ``nuc``'s sign-off and the equivalence proof of its sources against
       release 1.4's RTL.
   * - C2
     - The draft's rule (54% of the L) did not say how the height and width
       are rounded or which area counts. Read as 54% of the core inside the
       margins, it gives an outline 23 to 27 um taller and other fit figures
       for the short leg.
     - moderate
     - The specification states the rule as the floorplan applies it (L
       area 1.2 H\ :sup:`2`, H rounded up to five rows, W = 1.5 H rounded to
       two sites) and takes the figures from the derivative's synthesis.
     - The floorplan stage's outline report and fit check; the trial record.
   * - C3
     - The spare-cell clusters are listed for ``nuc``'s twelve banks in
       three rows and a bottom channel; the derivative has neither banks 6
       to 11 nor a bottom channel.
     - moderate
     - The spare-cell script places the bank clusters by query from the
       banks that the netlist holds, in the middle channel.
     - The derivative's placement log (cluster list).
   * - C4
     - The 2048x64 access energies are 40% (write) and 33% (read) above the
       1024x64's, not a quarter, and March C-'s first element writes both
       banks of a pair (16.0 mW for 4,096 cycles), which the table left out.
     - minor
     - Text corrected; full load derived from release 1.4's measured macro
       power and the bank accesses (about 18.7 mW); the write element added.
     - The derivative's power windows (fill, BIST, full load) on its routed
       netlist, in its full pass.
   * - C5
     - Some statements of the read timing disagreed with the views: setup
       tables of ``A_BM`` differ by up to 13 ps, the typical hold is
       0.662 ns, ``A_ADDR`` holds 0.421 ns at fast, and the 1024x64 keeps
       2.27 ns of read at release 1.4's least lead. No window row moves.
     - minor
     - Text corrected.
     - The lead check's window file for the 2048x64.
   * - C6
     - ``VERSION`` is the register map version, but the derivative's map
       differs (``PART``, fail bits) while both read 0x02.
     - minor
     - ``VERSION`` numbers ``nuc``'s map; a part's map is the pair of
       ``VERSION`` and ``PART``.
     - Bench reads of ``VERSION`` and ``PART`` on both parts.

The reviewer recomputed and found right: the write-back lag across the
five bank boundaries (the write-back of line 32b - 1 lands up to cycle 275
of line 32b, so both banks are enabled for that line), line 191 at words
1,984 to 2,047, the flush inside bank 5, the frame of about 49,438 cycles,
the fill of 12,288 cycles, the BIST groups and their lengths (40,976 and
20,496 cycles, ``test_bist_done`` after 143,424 edges against 143,472), the
macro areas, the two rows of 1,253.4 um, the fifteen bounds of the lead
window, the ``PART`` register in every state, and the fail-bit map. It
could not check the tile area, the middle channel's width, the routing
demand there or the derivative's layout figures, which the trial layout
measures (``runs/compact_trial.rst``).
