Bench for both parts
====================

One self-checking bench (``tb/nuc_tb.sv``) and one reference model
(``model/nuc_model.sv``) serve ``nuc`` and ``nuc_compact``. The design file
of the derivative (``design_compact.json``) gives the bench the define
``NUC_COMPACT``, under which it instantiates ``nuc_compact`` as ``dut`` and
takes the derivative's figures from constants with the specification's
values. The model takes the bank count, the lines a bank and the part
register in its constructor and derives from them what differs between the
parts. Both parts run the same twelve runs. No check was removed or
loosened, every check of release 1.4's bench expects for ``nuc`` what it
expected there, and the checks added since run on both parts.

Sign-off runs
-------------

``signoff run CONFIG --only lock,design,bench,coverage,mutants``, each with
its own ``--out``. The first two rows ran on the sources and bench as
committed at 33f94e8. The last two ran on the working tree on top of commit
7d29948, whose RTL, model and sign-off files are those of 33f94e8, with the
bench, specification and interface changes of this record (nothing of them
committed yet), into ``build/bench_rules/nuc`` and
``build/bench_rules/compact``:

===============  ===============  ==========  ===============  ===================  =================
Configuration    Sources          Bench runs  Coverage, lines  Mutants, all /       Survivors
                                              and branches     control
===============  ===============  ==========  ===============  ===================  =================
``nuc``          33f94e8          12 of 12    99.22% / 99.06%  28 of 30 / 20 of 20  14, 25
``nuc_compact``  33f94e8          12 of 12    99.22% / 99.06%  27 of 30 / 17 of 20  12, 22, 29; 95,
                                                                                    99, 107
``nuc``          7d29948 and the  12 of 12    99.22% / 99.06%  28 of 30 / 20 of 20  14, 25
                 working tree
``nuc_compact``  7d29948 and the  12 of 12    99.22% / 99.06%  27 of 30 / 20 of 20  12, 22, 29
                 working tree
===============  ===============  ==========  ===============  ===================  =================

Each took 8 to 10 minutes at four threads (the last two 9 min 28 s and
7 min 56 s), and the twelve bench runs take 22.6 s and 19.8 s together. Both
parts report latency 13 cycles and a frame of 49,436 cycles, and
``test_bist_done`` is first high in cycle 143,473 on ``nuc`` and 143,425 on
``nuc_compact``. The mutants drawn are the same in both pairs of runs.

The first run on the derivative caught 23 of 30. Mutants 6, 8 and 27 kept
bank macros clocked and 15 held the core in reset while ``test_mode`` was
high. Two checks were added (at most two offset banks clocked in any cycle;
a ``test_mode`` interval in the frame gap leaves the state unchanged), and
all four are now caught. At 33f94e8 three control mutants of the derivative
survived for want of a stated rule. Each now has one in the specification and
a check in the bench, and the derivative's run catches all three:

- 95 (``rtl/nuc_sram_2p256x32.sv:41``, the BIST enable register of
  ``lb_even`` stuck at 1) is no clock gate. Its clock edges are unchanged, but
  the macro's ``A_BIST_EN`` and ``B_BIST_EN`` rise with the last group's
  enable two cycles before its clock runs in that group. The rule (Memory
  BIST) is that a macro's BIST enable changes only at an edge of its own
  clock. Caught in the bist run: ``BIST enable of
  nuc_tb.dut.u_nuc.u_update_path.u_line_buffer.u_lb_even.u_macro changes at
  edge 234836 without an edge of the macro's own clock``.
- 99 (``rtl/nuc_sequencer.sv:235``, ``!table_want`` stuck at 1 in the accept
  window) takes a beat that waited through a fill in the slot one edge after
  the fill's last write, where the rule (Table operations) asks for the first
  slot from the second edge. Caught in the table run: ``header that waited
  through a fill accepted at edge 199937, 1 edges after the fill's last write
  at 199936, not in the first slot from 2``.
- 107 (``rtl/nuc_cdc.sv:385``, ``~status_request`` inverted in the status
  capture) retakes the snapshot at every edge while the request waits for its
  acknowledge. The ring copy can then be loaded with the status of the
  ``clk`` cycle before, where the rule keeps it more than two ``ring_clk``
  cycles old, so the lag is shortened, not lengthened, and the word can change
  while the ring side takes it. The rule
  (Configuration) bounds the lag on both sides. Caught in the malformed run
  in 5 of its 24 changes: ``STATUS reads 80 with ERR_STRAY in a read taken at
  ring_clk edge 3 after the beat that set it``.

The line-buffer and motion-macro clocks also have their rule now (Line
buffers), with a check of its own, which no drawn mutant reaches.

Each of the three changes was also applied by hand to a copy of the RTL
(``build/bench_rules/rtl_m95``, ``rtl_m99``, ``rtl_m107``, the first with a
second wrapper for ``lb_even`` alone) and fails the same run on both parts
with the same line, on ``nuc`` at edge 234884 for 95. A copy whose update
clock gate has its test enable tied high (``rtl_gate``) fails the table run on
both parts with ``line buffers or motion macro clocked at edge 89, outside a
frame's update and flush and the BIST's last group``, while mutant 95 leaves
that check passing.

The survivors left cannot be seen at the ports:

- 12 changes no value (a cleared bit that never borrows in the rounding sum),
- 22 reloads a reset value at the first clock edge in reset,
- 29 needs column 1 in stage 4 one cycle after column 255, which one lane
  never gives.

Survivors 14 and 25 on ``nuc`` are flops that the specification lists as not
needing their reset. Lines that no run reaches, on both parts: the memory
test's branches for ``test_bist_en`` falling mid-BIST (``rtl/nuc_mbist.sv``
lines 122, 131, 159), which the interface rules out, the sequencer's default
state (line 212) and one else branch of the clock-domain bridge (line 421).

The derivative's bank-5 read fault (``tests/faults/compact_bank5_read_bit_stuck.patch``),
applied to a copy, makes the bist run fail with ``BIST_FAIL_L`` 0x20, and
``nuc``'s fault patch still applies and fails the same run. The whole
sign-off's fault run was not made in this step.

Changed check lines
-------------------

Every changed line of the bench's checks, with its reason::

  Changed check lines of the bench (tb/nuc_tb.sv), with their reasons
  
  No check was removed or loosened. For nuc every check expects exactly what it expected before: each
  part-dependent value now comes from a constant that the define NUC_COMPACT selects, and the nuc branch holds
  release 1.4's value. Lines marked "new" are added checks; they run on both parts unless said otherwise.
  Stimulus-only changes are listed at the end for completeness.
  
  Part constants (new block "PART FIGURES")
    BIST_DONE_CYCLES      nuc 143473 (unchanged), nuc_compact 143425.
                          Specification, Memory BIST and Memory BIST in the derivative: test_bist_done rises at the
                          143,472nd (nuc) or 143,424th (nuc_compact) edge, so it is first high in the cycle after.
    BIST_GROUP_CYCLES     renamed BIST_BANK_GROUP_CYCLES: nuc 20496 (unchanged), nuc_compact 40976; the small group
                          is the new BIST_SMALL_GROUP_CYCLES = 20496 in both. Specification: a bank group takes
                          8 + 20 x depth + 8 cycles; the small group is unchanged.
    BIST_GROUPS           nuc 7 (unchanged), nuc_compact 4.
    PART_READ_CODE/DATA   nuc BAD_ADDRESS / 0x00 (as the old literal check at 0x14), nuc_compact OK / 0x01.
                          Interface, The two parts.
    FAULT_BANK            nuc 3 (unchanged), nuc_compact 5 (the last bank; interface: a fault in bank b sets bit b
                          of BIST_FAIL_L).
  
  test_ring
    old: expect_read(8'h14, 8'h00, CODE_BAD_ADDRESS);
    new: expect_read(ADDRESS_PART, PART_READ_DATA, PART_READ_CODE);
         Same expectation for nuc; nuc_compact answers OK 0x01 (Part register).
    old: expect_write(8'h14, 8'h55, CODE_BAD_ADDRESS);
    new: expect_write(ADDRESS_PART, 8'h55, CODE_BAD_ADDRESS);
         Same check, named address. A write to PART is BAD_ADDRESS in both parts.
    new: expect_read(ADDRESS_PART, PART_READ_DATA, PART_READ_CODE);   after that write
         The refused write changes nothing (interface, The two parts: "nothing changed").
  
  check_status_in_reset (runs malformed, bist, bist_fault)
    new: expect_read(ADDRESS_PART, PART_READ_DATA, PART_READ_CODE);
         PART is a constant of the ring side, not a field copied from the core, so it answers as outside reset
         (interface: only STATUS 7:4, BIST_FAIL_L/H, BIST_STATUS and FRAME_COUNT read 0 in core reset).
    new: expect_write(ADDRESS_PART, 8'h5A, CODE_BAD_ADDRESS);
         Read-only in reset too; BAD_ADDRESS wins over BUSY (interface, Races).
  
  run_bist (run bist)
    new: expect_read(ADDRESS_PART, PART_READ_DATA, PART_READ_CODE);   while the BIST runs
         PART answers the same while test_bist_en is high.
    unchanged text, part value: the check of test_bist_done's cycle against BIST_DONE_CYCLES.
  
  group_macros (expected fail bits in the march of each group, run bist_fault)
    old: if ((macro < 12 ? macro / 2 : BIST_GROUPS - 1) == group) macros[macro] = 1'b1;
    new: if (macro < PART_OFFSET_BANKS && macro / 2 == group) macros[macro] = 1'b1;
         if (macro >= 12 && group == BIST_GROUPS - 1) macros[macro] = 1'b1;
         Identical sets for nuc (banks 0-11 in pairs, bits 12-15 last). In nuc_compact bits 6-11 belong to no
         group and so are expected 0 throughout; without the change bits 6 and 7 would have been put in the last
         group of four.
  
  run_faulty_bist (run bist_fault)
    old: wait_until_cycle(start_edge + group * BIST_GROUP_CYCLES + BIST_GROUP_CYCLES / 2);
    new: wait_until_cycle(start_edge + group_start(group) + group_cycles(group) / 2);
         The read of the fail bits stays in the middle of each group's march; same cycles for nuc, and the
         groups of 40,976 cycles in nuc_compact.
    old: limit = cycle + 2 * BIST_GROUP_CYCLES;
    new: limit = cycle + 2 * BIST_SMALL_GROUP_CYCLES;
         Time-out for test_bist_done after the middle of the last (small) group; 40,992 cycles as before.
    unchanged text, part value: the check of test_bist_done's cycle against BIST_DONE_CYCLES.
  
  test_bist_fault
    old: run_faulty_bist("g_bank[3].u_bank.u_sram.u_macro", 37, 1'b1, 16'h0008, 16'h0000, -1, first_start);
         run_faulty_bist("u_motion.u_macro", 9, 1'b0, 16'h8000, 16'h0008, first_start, second_start);
    new: the bank is FAULT_BANK and its fail mask 1 << FAULT_BANK, in both calls.
         nuc: bank 3, 16'h0008, as before. nuc_compact: bank 5, 16'h0020, the last bank, in the third group; the
         full 16-bit compare then also holds BIST_FAIL_L bits 7:6 and BIST_FAIL_H bits 3:0 at 0.
  
  test_bist_fault, a third faulty BIST (new)
    run_faulty_bist("u_lb_odd.u_macro", 21, 1'b1, 16'h2000, 16'h8000, second_start, third_start);
         Bit 21 of lb_odd stuck: BIST_FAIL_H bit 5 (fail bit 13) alone after the BIST, the motion macro's bit 15
         left by the BIST before kept through the bank groups and cleared in the last group (interface,
         Registers: bits 7:4 lb_even, lb_odd, lb_offset, motion, the same in both parts). No line-buffer fail bit
         was checked before. The bench now holds a view of RM_IHPSG13_2P_256x32_c2_bm_bist with the stuck bit on
         both read ports (counted once).
    comment "every bank passed the second BIST" now reads "the later BISTs"; the table read-back after them is
    unchanged.
  
  test_table (new)
    Writes, then reads back through the ring, the words at (31+32k, 252), (31+32k, 254), (32+32k, 0) and
    (32+32k, 3) for every bank boundary of either part (lines 31/32, 63/64, 95/96, 127/128, 159/160, and 191, the
    last word of the last bank); all are written before any is read, so an address that reaches the wrong bank or
    word shows. The three frames that follow read them through the correction path and check against the model.
  
  test_hot_pixels (new)
    Reads of line 63 columns 224-255, lines 62 and 64 columns 238-255, and lines 30 and 32 columns 252-255,
    against the model, after two frames with hot pixels added at (31, 255), (63, 240) and (63, 255): the
    write-back tail of the last line of a bank in both parts (review R1, now also for line 63).
  
  test_table, the fill that holds off a waiting header (new)
    if (header_cycles[3] < request_cycle + 12288) fail(...);
         Races table: a header while a table operation runs is not accepted until the operation is done, and the
         fill takes 12,288 cycles (Table operations), so the header that waits from the fill request on is taken
         no earlier than 12,288 cycles after that request (seen: 12,320 in both parts). Answers a surviving
         control mutant of the input's accept window only in part (it moves the header by 4 cycles, which no
         port rule bounds).
  
  test_idle, test mode in the frame gap (new)
    After the run's two frames, test_mode is held high for 300 cycles with test_scan_en low while the engine is
    idle and the ring quiet (interface: test_mode changes only then), then low again; STATUS, FRAME_COUNT and a
    third frame checked against the model follow. Specification, Test mode: the reset synchronizers pass their
    pins straight through and the ring domain runs on clk, so no state may change. Answers the surviving mutant
    of nuc_compact's core reset synchronizer in test mode (rtl/nuc_reset_sync.sv:23).
  
  Every run, offset bank clocks (new)
    if (monitors_on && cycles_after_reset >= 16 && $countones(nuc_fault_pkg::bank_clocked) > 2) fail(...);
         The bench's views of the two 64-bit bank macros report each A_CLK or A_BIST_CLK edge; at most two offset
         banks may run in any cycle, from 16 cycles after a release of rst_n on (Offset table schedule: after a
         bank boundary two banks run; Table operations: the fill writes one bank at a time; Memory BIST: a pair
         of banks; nuc_compact: two tiles after each boundary). Reset is left out, since what the macros see in
         reset is not specified. Answers three surviving mutants of nuc_compact that keep bank clocks running
         (rtl/nuc_sequencer.sv:545 and :471, rtl/nuc_clock_gate.sv:9 at bank 4).
  
  main (new)
    check_part_figures(): the bench's part constants against the figures that the model derives from its bank
    count and depth (BIST groups, group lengths and starts, fail-bit sets, bank of line 191, PART answer).
  
  Stimulus only (no check changed)
    - DUT: nuc_compact dut (...) in place of nuc dut (...) under NUC_COMPACT, same ports.
    - model = new(PART_OFFSET_BANKS, PART_BANK_LINES, PART_REGISTER).
    - scene_pixel: three more hot pixels in SCENE_HOT (hot_pixels run only).
    - a view of RM_IHPSG13_1P_2048x64_c2_bm_bist with the stuck read bit, as for the 1024x64; both 64-bit views
      report their clock edges (nuc_fault_pkg::bank_clocked).
    - test_idle: the test-mode interval and a third frame; test_table: one display of the header's delay.
  
  Reference model (model/nuc_model.sv) and its self-test (tb/nuc_model_tb.sv)
    The model takes the part's bank count, lines a bank and PART register in its constructor (defaults: nuc) and
    derives bank_of, bank_word, bist_groups, bist_group_cycles, bist_group_start, bist_done_edges,
    bank_fail_bit, small_fail_bit, bist_group_macros and part_answer. The correction and update arithmetic is
    unchanged. nuc_model_tb checks these for both parts in every run (143,472 and 143,424 edges, 7 and 4 groups,
    20,496 and 40,976 cycles a bank group, last word 1,023 and 2,047, PART answer); a copy of the model whose
    bank groups take the small group's depth fails it (3 checks).
  
  Added for the rules of the update clocks, the BIST enables, the end of a fill and the status copy's lag
  (working tree on 7d29948; all new, on both parts, with the same figures for both)
  
  Constants (new)
    UPDATE_FLUSH_LAST 283, UPDATE_OFF_FLUSH_FIRST 13, UPDATE_OFF_FLUSH_LAST 14, UPDATE_BIST_FIRST 2
                          Specification, Line buffers: the update clocks run through at most the 283rd edge after
                          the last beat with UPDATE_EN set, at the 13th and 14th with it clear, and from the second
                          edge of the BIST's last group.
    FILL_ACCEPT_FIRST 2   Specification, Table operations: the first input slot from the second edge after the
                          fill's last write.
    STATUS_HIDDEN_LAST 3, STATUS_SHOWN_FIRST 12
                          Specification, Configuration: a read shows a status change from the fourth ring_clk edge
                          after it at the earliest and always from the twelfth.
  
  Every run, line-buffer and motion-macro clocks (new)
    if (monitors_on && cycles_after_reset >= 16 && nuc_fault_pkg::update_clocked && !update_clock_allowed(cycle))
      fail(...);
         The views of the 256x32 and 1024x16 macros report each clock edge. Allowed: from the edge after a header
         to UPDATE_FLUSH_LAST edges after the last beat with UPDATE_EN set, the edge after the header and
         UPDATE_OFF_FLUSH_FIRST to UPDATE_OFF_FLUSH_LAST after the last beat with it clear, the BIST from
         UPDATE_BIST_FIRST edges into its last group through the edge after the first at which test_bist_en is
         low, and reset as for the bank clocks. A core reset closes a frame's window. Fails on a copy whose update
         gate is held open (rtl_gate).
  
  Every run, BIST enables (new)
    if (monitors_on && cycles_after_reset >= 16 && nuc_fault_pkg::bist_enable_stray != "") fail(...);
         Every macro view notes a change of A_BIST_EN (and B_BIST_EN) in a time step without an edge of its own
         clock (Specification, Memory BIST). Answers mutant 95 of nuc_compact (rtl/nuc_sram_2p256x32.sv:41).
  
  test_table, the fill that holds off a waiting header
    new: check_fill_accept(header_cycles[3], "header");
         The header is taken at the first slot edge from FILL_ACCEPT_FIRST edges after the fill's last write into
         a bank, which the bank views report (seen: 5 edges after it, in both parts). The check before it, no
         earlier than 12,288 cycles after the request, stays. Answers mutant 99 of nuc_compact
         (rtl/nuc_sequencer.sv:235), which takes it 1 edge after the write.
  
  test_table, stray beats through fills (new)
    check_fill_accept(last_stray_cycle, "stray beat"); for each further fill, and
    if (phases != 4'hF) fail("bench: the fills ended in slot phases ... only");
         Fills with a stray beat waiting from the fill's first write on, each after a longer wait, until the fill
         has ended in each of the four phases of the input slot (6 fills in both parts), so that the exact check
         also holds where the header's fill ends in another phase. Each fill and the single write before it go to
         the model, and lines 0 and 191 are read back after the last.
  
  test_malformed, the status copy's lag (new)
    if (taken <= STATUS_HIDDEN_LAST && value[7]) fail(...);
    if (taken >= STATUS_SHOWN_FIRST && !value[7]) fail(...);
         24 times: a core reset, a wait of 0 to 23 ring_clk cycles that moves the change through the handshake's
         round, then a stray beat placed in the first ring_clk period of a STATUS read, so that its data byte is
         taken at the third ring_clk edge after ERR_STRAY is set, and two more reads taken at the seventh and
         twelfth (seen: shown at the seventh after 16 of 24). Answers mutant 107 of nuc_compact
         (rtl/nuc_cdc.sv:385), which shows it at the third edge in 5 of 24.
  
  Stimulus only (no check changed)
    - the views of the 64-bit banks report writes through the functional port (nuc_fault_pkg::bank_written) and
      the bench keeps the edge of the last (last_bank_write); the ring driver keeps the ring_clk edge at which each
      packet starts (ring_start_edge); the input monitor keeps the edge of the last stray beat.
    - test_malformed: the lag check, then a core reset and strays_taken cleared before the run's first strays.
    - test_table: the fills with stray beats after the read back, and two more table reads.
