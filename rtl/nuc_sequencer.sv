// Frame sequencer: frame state, bank accesses, write-back queue, table operations and clock enables.
module nuc_sequencer
  import nuc_pkg::*;
#(
  parameter int LANES = 2,
  parameter int OFFSET_BANKS = 12,
  parameter int BANK_LINES = 16,
  localparam int ADDRESS_BITS = $clog2(BANK_LINES * BEATS),
  localparam int BANK_BITS = 8 - $clog2(BANK_LINES)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    gate_rst_n,        // core reset, asserted and released at clock edges
  input  logic                    test_scan_en,

  // INPUT
  input  logic                    core_config_valid,
  input  logic                    frame_update_en,   // UPDATE_EN of the active configuration
  input  logic                    s_axis_tready,
  input  logic                    accept_header,
  input  logic                    accept_pixel,
  output logic                    accept_window,
  output logic                    frame_active,
  output logic                    last_beat,

  // BANK REQUEST (edge 0)
  output logic                    request_read,
  output logic                    request_write,
  output logic                    request_table,
  output logic [OFFSET_BANKS-1:0] request_select,
  output logic [BANK_BITS-1:0]    request_bank,
  output logic [ADDRESS_BITS-1:0] request_address,
  output logic [63:0]             request_data,
  output logic [3:0]              request_mask,
  input  logic                    return_table_valid,
  input  logic [63:0]             return_word,

  // CLOCK ENABLES
  output logic [OFFSET_BANKS-1:0] bank_enable,
  output logic                    lanes_enable,
  output logic                    update_enable,
  output logic                    motion_enable,

  // UPDATE PATH
  input  logic                    corrected_valid,
  input  logic [7:0]              corrected_line,
  input  logic [7:0]              corrected_column,
  output logic                    flush_start,
  input  logic                    flush_done,
  input  logic                    wb_valid,
  input  logic                    wb_write,
  input  logic [7:0]              wb_line,
  input  logic [5:0]              wb_beat,
  input  logic [63:0]             wb_word,

  // TABLE OPERATIONS
  input  logic                    core_table_request,
  input  table_request_t          core_table,
  output logic                    core_table_done,
  output logic [15:0]             core_table_rdata,

  // BIST
  input  logic                    bist_request,
  input  logic                    bist_active,
  input  logic [2:0]              bist_group,
  input  logic                    bist_done,
  input  logic                    bist_fail,
  input  logic [MACROS-1:0]       bist_fail_bits,
  output logic                    engine_idle,

  // STATUS
  input  logic                    err_header,
  input  logic                    err_line,
  input  logic                    err_stray,
  output status_t                 core_status
);

  localparam int SLOT = 4 / LANES;
  localparam int LINE_BITS = $clog2(BANK_LINES);
  localparam int FILL_WRITES = OFFSET_BANKS * BANK_LINES * BEATS;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACTIVE,
    STATE_FLUSH,
    STATE_TABLE,
    STATE_BIST
  } state_t;

  state_t           state;
  state_t           state_next;
  logic [1:0]       slot_phase;
  logic [1:0]       phase_next;
  logic [7:0]       read_line;
  logic [5:0]       read_beat;
  logic             frame_end;
  logic             flush_start_next;
  logic             flush_started;
  logic             flush_done_seen;
  logic             flush_finish;
  logic [7:0]       frame_count;

  logic             queue_push;
  logic             queue_pop;
  logic [1:0]       queue_count;
  logic             queue_head;
  logic             queue_tail;
  logic [7:0]       queue_line [2];
  logic [5:0]       queue_beat [2];
  logic [63:0]      queue_word [2];
  logic [1:0]       queue_write;
  logic             reset_open;

  logic [1:0]       table_op;
  logic [7:0]       table_line;
  logic [7:0]       table_column;
  logic [15:0]      table_data;
  logic [13:0]      table_count;
  logic             table_served;
  logic             table_want;
  logic             table_start;
  logic             table_single;
  logic             table_fill;
  logic             table_finish;
  logic [15:0]      table_read_value;
  logic             table_arrival;
  logic             table_clock;
  logic             table_result_clock;

  logic                    send_write;
  logic                    send_table;
  logic                    send_fill;
  logic                    send_any;
  logic                    request_slot;
  logic                    request_clock;
  logic                    next_read;
  logic                    next_write;
  logic                    next_table;
  logic [BANK_BITS-1:0]    next_bank;
  logic [OFFSET_BANKS-1:0] next_select;
  logic [ADDRESS_BITS-1:0] next_address;
  logic [63:0]             next_data;
  logic [3:0]              next_mask;
  logic [OFFSET_BANKS-1:0] previous_select;
  logic                    previous_write;
  logic [OFFSET_BANKS-1:0] bank_wanted;
  logic                    update_wanted;

  // GATES IN RESET
  // Every register gate below is also open through reset, so that its registers see clock edges while cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  // SLOT PHASE
  assign phase_next = (slot_phase == 2'(SLOT - 1)) ? 2'd0 : slot_phase + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= phase_next;
    end
  end

  // FRAME STATE
  assign frame_end = accept_pixel & (read_line == 8'(LINES - 1)) & (read_beat == 6'(BEATS - 1));
  // The frame ends only when its last write-back has reached the macro.
  assign flush_finish = flush_done_seen
                      & (queue_count == 2'd0)
                      & !(wb_valid & wb_write)
                      & !request_write
                      & !previous_write;
  assign table_want = core_table_request & !table_served & !bist_request & !bist_active;
  assign table_start = table_want & !accept_header;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (bist_active) begin
          state_next = STATE_BIST;
        end else if (accept_header) begin
          state_next = STATE_ACTIVE;
        end else if (table_start) begin
          state_next = STATE_TABLE;
        end
      end
      STATE_ACTIVE: begin
        if (frame_end) begin
          state_next = STATE_FLUSH;
        end
      end
      STATE_FLUSH: begin
        if (flush_finish) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_TABLE: begin
        if (table_finish) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_BIST: begin
        if (!bist_active) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign frame_active = state == STATE_ACTIVE;
  assign engine_idle = (state == STATE_IDLE) & !s_axis_tready;

  // ACCEPT WINDOW
  // Ready is registered, so the window looks one cycle ahead. A pending table operation closes it first.
  assign accept_window = (phase_next == 2'd0)
                       & core_config_valid
                       & !bist_request
                       & !bist_active
                       & ((state_next == STATE_IDLE & !table_want) | state_next == STATE_ACTIVE);

  // READ COUNTERS
  assign last_beat = read_beat == 6'(BEATS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_line <= '0;
      read_beat <= '0;
    end else if (accept_header) begin
      read_line <= '0;
      read_beat <= '0;
    end else if (accept_pixel) begin
      read_beat <= read_beat + 6'd1;
      if (last_beat) begin
        read_line <= read_line + 8'd1;
      end
    end
  end

  // FLUSH
  assign flush_start_next = (state == STATE_FLUSH)
                          & corrected_valid
                          & (corrected_line == 8'(LINES - 1))
                          & (corrected_column == 8'(256 - LANES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_start <= 1'b0;
    end else begin
      flush_start <= flush_start_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_started <= 1'b0;
      flush_done_seen <= 1'b0;
    end else if (state != STATE_FLUSH) begin
      flush_started <= 1'b0;
      flush_done_seen <= 1'b0;
    end else begin
      if (flush_start) begin
        flush_started <= 1'b1;
      end
      if (flush_done) begin
        flush_done_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (state == STATE_FLUSH && flush_finish) begin
      frame_count <= frame_count + 8'd1;
    end
  end

  // WRITE-BACK QUEUE
  // Reads take the phase-0 slots, so a write-back is sent only at the end of another phase.
  assign queue_push = wb_valid & wb_write;
  assign send_write = (slot_phase != 2'd0) & (queue_count != 2'd0);
  assign queue_pop = send_write;
  assign queue_tail = queue_head ^ (queue_count == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= 1'b0;
    end else begin
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 2'd1;
      end
      if (queue_pop) begin
        queue_head <= !queue_head;
      end
    end
  end

  // QUEUE ENTRIES, ONE GATE EACH
  for (genvar entry = 0; entry < 2; entry++) begin : g_queue_entry
    logic entry_clock;

    assign queue_write[entry] = queue_push & (queue_tail == 1'(entry));

    nuc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(queue_write[entry] | reset_open),
      .test_enable(test_scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        queue_line[entry] <= '0;
        queue_beat[entry] <= '0;
        queue_word[entry] <= '0;
      end else if (queue_write[entry]) begin
        queue_line[entry] <= wb_line;
        queue_beat[entry] <= wb_beat;
        queue_word[entry] <= wb_word;
      end
    end
  end

  // TABLE OPERATIONS
  assign table_single = (state == STATE_TABLE) & (table_op != TABLE_FILL);
  assign table_fill = (state == STATE_TABLE) & (table_op == TABLE_FILL);
  assign send_table = table_single
                     & (table_count == 14'd0)
                     & (table_op == TABLE_READ | table_op == TABLE_WRITE);
  assign send_fill = table_fill & (table_count < 14'(FILL_WRITES));

  always_comb begin
    table_finish = 1'b0;
    if (state == STATE_TABLE) begin
      case (table_op)
        TABLE_READ: table_finish = table_count == 14'd5;
        TABLE_FILL: table_finish = table_count == 14'(FILL_WRITES + 1);
        default: table_finish = table_count == 14'd3;
      endcase
    end
  end

  // The gate opens while a request waits in idle, and the header and BIST inputs only steer the
  // multiplexer, so no input port reaches the gate's latch.
  assign table_arrival = (state == STATE_IDLE) & core_table_request & !table_served;

  nuc_clock_gate u_clock_gate_table (
    .clk(clk),
    .enable(table_arrival | reset_open),
    .test_enable(test_scan_en),
    .gated_clk(table_clock)
  );

  always_ff @(posedge table_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_op <= '0;
      table_line <= '0;
      table_column <= '0;
      table_data <= '0;
    end else if (state == STATE_IDLE && state_next == STATE_TABLE) begin
      table_op <= core_table.op;
      table_line <= core_table.line;
      table_column <= core_table.column;
      table_data <= core_table.data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_count <= '0;
    end else if (state != STATE_TABLE) begin
      table_count <= '0;
    end else begin
      table_count <= table_count + 14'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_served <= 1'b0;
    end else if (table_finish) begin
      table_served <= 1'b1;
    end else if (!core_table_request) begin
      table_served <= 1'b0;
    end
  end

  assign table_read_value = return_table_valid ? return_word[16 * table_column[1:0] +: 16] : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_table_done <= 1'b0;
    end else begin
      core_table_done <= table_finish;
    end
  end

  nuc_clock_gate u_clock_gate_table_result (
    .clk(clk),
    .enable(table_finish | reset_open),
    .test_enable(test_scan_en),
    .gated_clk(table_result_clock)
  );

  always_ff @(posedge table_result_clock or negedge rst_n) begin
    if (!rst_n) begin
      core_table_rdata <= '0;
    end else if (table_finish) begin
      core_table_rdata <= (table_op == TABLE_READ) ? table_read_value : table_data;
    end
  end

  // BANK REQUEST
  always_comb begin
    next_read = 1'b0;
    next_write = 1'b0;
    next_table = 1'b0;
    next_bank = '0;
    next_address = '0;
    next_data = '0;
    next_mask = '0;
    if (accept_pixel) begin
      next_read = 1'b1;
      next_bank = read_line[7:LINE_BITS];
      next_address = {read_line[LINE_BITS-1:0], read_beat};
    end else if (send_write) begin
      next_write = 1'b1;
      next_bank = queue_line[queue_head][7:LINE_BITS];
      next_address = {queue_line[queue_head][LINE_BITS-1:0], queue_beat[queue_head]};
      next_data = queue_word[queue_head];
      next_mask = 4'hF;
    end else if (send_table) begin
      next_read = table_op == TABLE_READ;
      next_write = table_op == TABLE_WRITE;
      next_table = 1'b1;
      next_bank = table_line[7:LINE_BITS];
      next_address = {table_line[LINE_BITS-1:0], table_column[7:2]};
      next_data = {4{table_data}};
      next_mask = 4'b0001 << table_column[1:0];
    end else if (send_fill) begin
      next_write = 1'b1;
      next_address = table_count[ADDRESS_BITS-1:0];
      next_data = {4{table_data}};
      next_mask = 4'hF;
    end
  end

  always_comb begin
    if (send_fill) begin
      next_select = OFFSET_BANKS'(1) << table_count[13:ADDRESS_BITS];
    end else if (next_read || next_write) begin
      next_select = OFFSET_BANKS'(1) << next_bank;
    end else begin
      next_select = '0;
    end
  end

  assign send_any = next_read | next_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_read <= 1'b0;
      request_write <= 1'b0;
      request_select <= '0;
      previous_select <= '0;
      previous_write <= 1'b0;
    end else begin
      request_read <= next_read;
      request_write <= next_write;
      request_select <= next_select;
      previous_select <= request_select;
      previous_write <= request_write;
    end
  end

  // Every open input slot of a frame opens the gate, and the stream's valid only steers the multiplexer.
  assign request_slot = (s_axis_tready & frame_active) | send_write | send_table | send_fill;

  nuc_clock_gate u_clock_gate_request (
    .clk(clk),
    .enable(request_slot | reset_open),
    .test_enable(test_scan_en),
    .gated_clk(request_clock)
  );

  // No reset: a request that a core reset cuts keeps its address, data and mask, so a bank tile takes either the
  // whole request or none of it.
  always_ff @(posedge request_clock) begin
    if (send_any) begin
      request_table <= next_table;
      request_bank <= next_bank;
      request_address <= next_address;
      request_data <= next_data;
      request_mask <= next_mask;
    end
  end

  // BANK ENABLES
  // A bank is enabled one cycle ahead of its access and stays on for the two edges after it (tile
  // register, macro, read capture), so the write-back tail of a line never meets a stopped bank.
  always_comb begin
    for (int bank = 0; bank < OFFSET_BANKS; bank++) begin
      bank_wanted[bank] = 1'b0;
      if (state == STATE_ACTIVE && read_line[7:LINE_BITS] == BANK_BITS'(bank)) begin
        bank_wanted[bank] = 1'b1;
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (queue_count > 2'(entry) && queue_line[queue_head ^ 1'(entry)][7:LINE_BITS] == BANK_BITS'(bank)) begin
          bank_wanted[bank] = 1'b1;
        end
      end
      if (queue_push && wb_line[7:LINE_BITS] == BANK_BITS'(bank)) begin
        bank_wanted[bank] = 1'b1;
      end
      if (table_single && table_line[7:LINE_BITS] == BANK_BITS'(bank)) begin
        bank_wanted[bank] = 1'b1;
      end
      if (send_fill && table_count[13:ADDRESS_BITS] == (14 - ADDRESS_BITS)'(bank)) begin
        bank_wanted[bank] = 1'b1;
      end
      if (bist_active && bist_group == 3'(bank / 2)) begin
        bank_wanted[bank] = 1'b1;
      end
    end
  end

  // Gates are open during reset, here and below, so that gated registers see clock edges while cleared. The gates
  // of the macro clocks open at the clocked reset, so that their enables change only at clock edges.
  always_ff @(posedge clk) begin
    if (!gate_rst_n) begin
      bank_enable <= '1;
    end else begin
      bank_enable <= bank_wanted | request_select | previous_select;
    end
  end

  // ROOT CLOCK ENABLES
  // The update gate also opens at every header and from flush_start to flush_done, so the update
  // path sees frame_start and answers flush_start in frames without the update.
  assign update_wanted = accept_header
                       | ((state == STATE_ACTIVE | state == STATE_FLUSH) & frame_update_en)
                       | flush_start_next
                       | flush_start
                       | (flush_started & !flush_done_seen)
                       | (bist_active & (bist_group == 3'(OFFSET_BANKS / 2)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_enable <= 1'b1;
    end else begin
      lanes_enable <= (state_next == STATE_ACTIVE)
                    | (state_next == STATE_FLUSH)
                    | (state_next == STATE_TABLE);
    end
  end

  always_ff @(posedge clk) begin
    if (!gate_rst_n) begin
      update_enable <= 1'b1;
      motion_enable <= 1'b1;
    end else begin
      update_enable <= update_wanted;
      motion_enable <= update_wanted;
    end
  end

  // STATUS
  assign core_status.frame_active = (state == STATE_ACTIVE) | (state == STATE_FLUSH);
  assign core_status.err_header = err_header;
  assign core_status.err_line = err_line;
  assign core_status.err_stray = err_stray;
  assign core_status.bist_active = bist_active;
  assign core_status.bist_done = bist_done;
  assign core_status.bist_fail = bist_fail;
  assign core_status.bist_fail_bits = bist_fail_bits;
  assign core_status.frame_count = frame_count;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) accept_pixel |-> slot_phase == 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !(accept_pixel && send_write));
  assert property (@(posedge clk) disable iff (!rst_n) !(request_read && request_write));
  assert property (@(posedge clk) disable iff (!rst_n) queue_push && !queue_pop |-> queue_count < 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n) queue_push |-> frame_update_en);

endmodule
