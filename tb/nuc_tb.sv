// FAULTY MACRO SETTINGS
// The bist_fault run sets these, and the macro views at the end of this file read them. The macro views also
// report their clock edges, bank writes and BIST enables here.
package nuc_fault_pkg;

  string fault_path = "";  // part of the macro's instance path; empty for none
  int fault_bit = 0;
  bit fault_value = 1'b0;
  int fault_changes = 0;
  int fault_taken = 0;  // macros that took the fault

  // BANK CLOCKS
  // One bit for each offset bank macro, set by the macro's view at a clock edge and cleared by the bench
  int bank_views = 0;
  bit [15:0] bank_clocked = '0;

  // UPDATE CLOCKS, BANK WRITES AND BIST ENABLES
  // Set by the views and cleared by the bench: a clock edge at a line buffer or the motion macro, a write into an
  // offset bank, and the path of a macro whose BIST enable changed in a time step without an edge of its clock
  bit update_clocked = 1'b0;
  bit bank_written = 1'b0;
  string bist_enable_stray = "";
  bit update_accessed = 1'b0;  // a functional access of a line buffer or the motion macro at a clock edge
  string bist_port_stray = "";  // path of a macro whose BIST port was driven at an edge while its BIST enable was low

  function automatic bit path_has(string path, string part);
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

endpackage

module nuc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import nuc_model_pkg::*;
  import nuc_scene_pkg::*;

  // RING REGISTERS
  localparam bit [6:0] NODE_ID = 7'h21;
  localparam bit [7:0] ADDRESS_ID = 8'h00;
  localparam bit [7:0] ADDRESS_VERSION = 8'h01;
  localparam bit [7:0] ADDRESS_CONTROL = 8'h02;
  localparam bit [7:0] ADDRESS_UPDATE_RATE = 8'h03;
  localparam bit [7:0] ADDRESS_T_REF_L = 8'h04;
  localparam bit [7:0] ADDRESS_T_REF_H = 8'h05;
  localparam bit [7:0] ADDRESS_EDGE_L = 8'h06;
  localparam bit [7:0] ADDRESS_EDGE_H = 8'h07;
  localparam bit [7:0] ADDRESS_MOTION_L = 8'h08;
  localparam bit [7:0] ADDRESS_MOTION_H = 8'h09;
  localparam bit [7:0] ADDRESS_TABLE_ADDR_L = 8'h0A;
  localparam bit [7:0] ADDRESS_TABLE_ADDR_H = 8'h0B;
  localparam bit [7:0] ADDRESS_TABLE_DATA_L = 8'h0C;
  localparam bit [7:0] ADDRESS_TABLE_DATA_H = 8'h0D;
  localparam bit [7:0] ADDRESS_TABLE_CMD = 8'h0E;
  localparam bit [7:0] ADDRESS_STATUS = 8'h0F;
  localparam bit [7:0] ADDRESS_BIST_FAIL_L = 8'h10;
  localparam bit [7:0] ADDRESS_BIST_FAIL_H = 8'h11;
  localparam bit [7:0] ADDRESS_BIST_STATUS = 8'h12;
  localparam bit [7:0] ADDRESS_FRAME_COUNT = 8'h13;
  localparam bit [7:0] ADDRESS_PART = 8'h14;

  // VERSION AND RESET RATE
  localparam bit [7:0] MAP_VERSION = 8'h02;
  localparam bit [7:0] RESET_UPDATE_RATE = 8'h08;

  // STATUS CODES
  localparam bit [7:0] CODE_NONE = 8'h00;
  localparam bit [7:0] CODE_OK = 8'h01;
  localparam bit [7:0] CODE_BUSY = 8'h02;
  localparam bit [7:0] CODE_NOT_READY = 8'h03;
  localparam bit [7:0] CODE_REFUSED = 8'h04;
  localparam bit [7:0] CODE_BAD_ADDRESS = 8'h05;
  localparam bit [7:0] CODE_LOST = 8'hFF;

  // STATUS REGISTER BITS
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_TABLE_PENDING = 1;
  localparam int STATUS_PREFETCH_READY = 2;
  localparam int STATUS_TRANSFER_PENDING = 3;
  localparam int STATUS_FRAME = 4;

  // SCENES
  localparam int SCENE_TEXTURE = 0;
  localparam int SCENE_MOVING = 1;
  localparam int SCENE_FLAT = 2;
  localparam int SCENE_HOT = 3;

  // TIMELINE EVENTS
  localparam int EVENT_FRAME = 0;
  localparam int EVENT_CORE_RESET = 1;
  localparam int EVENT_BIST = 2;
  localparam int EVENT_WRITE = 3;
  localparam int EVENT_FILL = 4;
  localparam int EVENT_READ = 5;
  localparam int EVENT_UNSURE_WRITE = 6;

  // STATUS COPY LAG
  // A change of the core's status at a clk edge is not seen by a read whose data byte the node takes at the first
  // to third ring_clk edge after it, and is seen by every read from the twelfth on. The data byte of a read is
  // taken at the third edge after the one after which its first byte is driven.
  localparam int STATUS_HIDDEN_LAST = 3;
  localparam int STATUS_SHOWN_FIRST = 12;

  // A table operation that ran before a header is seen done on the ring within this many cycles of it
  localparam longint ORDER_MARGIN = 2000;

  localparam real RESET_NS = 160.0;

  // UPDATE CLOCK WINDOWS
  // Edges after the last beat of a frame through which the update clocks may run: to the end of the flush with
  // UPDATE_EN set, the flush's start and end with it clear. Edges after the first of the BIST's last group.
  localparam int UPDATE_FLUSH_LAST = 283;
  localparam int UPDATE_OFF_FLUSH_FIRST = 13;
  localparam int UPDATE_OFF_FLUSH_LAST = 14;
  localparam int UPDATE_BIST_FIRST = 2;

  // A beat that waits through a fill is taken in the first input slot from this edge after the fill's last write
  localparam int FILL_ACCEPT_FIRST = 2;

  // PART FIGURES
  // BIST_DONE_CYCLES counts the cycles of the memory BIST up to the first with test_bist_done high, the first
  // being the one that begins at the first edge that sees test_bist_en with the engine idle. The bank groups
  // come first, the small group last.
`ifdef NUC_COMPACT
  localparam int PART_OFFSET_BANKS = 6;
  localparam int PART_BANK_LINES = 32;
  localparam bit PART_REGISTER = 1'b1;
  localparam bit [7:0] PART_READ_CODE = CODE_OK;
  localparam bit [7:0] PART_READ_DATA = 8'h01;
  localparam longint BIST_DONE_CYCLES = 143425;
  localparam longint BIST_BANK_GROUP_CYCLES = 40976;
  localparam int BIST_GROUPS = 4;
  localparam int FAULT_BANK = 5;
`else
  localparam int PART_OFFSET_BANKS = 12;
  localparam int PART_BANK_LINES = 16;
  localparam bit PART_REGISTER = 1'b0;
  localparam bit [7:0] PART_READ_CODE = CODE_BAD_ADDRESS;
  localparam bit [7:0] PART_READ_DATA = 8'h00;
  localparam longint BIST_DONE_CYCLES = 143473;
  localparam longint BIST_BANK_GROUP_CYCLES = 20496;
  localparam int BIST_GROUPS = 7;
  localparam int FAULT_BANK = 3;
`endif
  localparam longint BIST_SMALL_GROUP_CYCLES = 20496;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic [191:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  wire          s_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tuser;
  wire          m_axis_tlast;
  logic         m_axis_tready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic         test_mode;
  logic         test_scan_en;
  logic [7:0]   test_scan_in;
  wire  [7:0]   test_scan_out;
  logic         test_bist_en;
  wire          test_bist_done;
  wire          test_bist_fail;

`ifdef NUC_COMPACT
  nuc_compact dut (
`else
  nuc dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out),
    .test_bist_en(test_bist_en),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail)
  );

  // RECORDS
  class frame_record;
    int index;
    longint header_cycle;
    bit [15:0] temperature;
    model_config_t frame_config;
    bit [191:0] data [$];
    longint accept_cycle [$];
    bit [63:0] out_data [$];
    bit out_user [$];
    bit out_last [$];
    longint out_cycle [$];
    bit input_closed;
    bit aborted;
  endclass

  class model_event;
    int kind;
    longint key;
    frame_record frame;
    int line;
    int column;
    shortint value;
  endclass

  typedef struct {
    bit [31:0] bytes;
    int length;
    int tag;
  } ring_packet_t;

  // BENCH STATE
  string test_name = "workload";
  int seed = 1;
  real period_ns = 9.708;
  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  bit monitors_on = 0;
  bit measure_latency = 0;
  bit bist_running = 0;
  bit bist_outputs_free = 0;
  longint bist_start_edge = -1;
  longint bist_done_edge = -1;
  nuc_model model;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns * 0.5);
      clk = ~clk;
    end
  end

  // Odd phase, so that the two clocks drift through each other
  initial begin
    ring_clk = 1'b0;
    #(7.3);
    forever begin
      #(20.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // ERRORS
  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_test();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // CONFIGURATION MIRROR
  bit [7:0] staged [2:9];
  model_config_t transferred_config;
  bit [7:0] table_column_mirror;
  bit [7:0] table_line_mirror;

  function automatic void staged_reset();
    staged[2] = 8'h00;
    staged[3] = RESET_UPDATE_RATE;
    staged[4] = 8'h00;
    staged[5] = 8'h00;
    staged[6] = 8'h00;
    staged[7] = 8'h01;
    staged[8] = 8'h40;
    staged[9] = 8'h00;
    table_column_mirror = 8'h00;
    table_line_mirror = 8'h00;
  endfunction

  function automatic model_config_t staged_config();
    model_config_t value;
    value.update_en = staged[2][0];
    value.motion_bypass = staged[2][1];
    value.update_rate = staged[3][5:0];
    value.t_ref = {staged[5], staged[4]};
    value.edge_threshold = {staged[7], staged[6]};
    value.motion_threshold = {staged[9], staged[8]};
    return value;
  endfunction

  function automatic bit is_commit(bit [7:0] address);
    return address == ADDRESS_CONTROL || address == ADDRESS_UPDATE_RATE || address == ADDRESS_T_REF_H ||
           address == ADDRESS_EDGE_H || address == ADDRESS_MOTION_H;
  endfunction

  function automatic model_config_t make_config(bit update_en, bit motion_bypass, int update_rate,
                                                int t_ref, int edge_threshold, int motion_threshold);
    model_config_t value;
    value.update_en = update_en;
    value.motion_bypass = motion_bypass;
    value.update_rate = 6'(update_rate);
    value.t_ref = 16'(t_ref);
    value.edge_threshold = 16'(edge_threshold);
    value.motion_threshold = 16'(motion_threshold);
    return value;
  endfunction

  // TIMELINE OF MODEL EVENTS
  // Frames, resets and table operations reach the model in the order of their keys. A table
  // operation is keyed by the cycle at which the ring saw it done, less ORDER_MARGIN, but never
  // before its request: one done before a header is seen within the margin, one done after the
  // frame is seen a whole frame later.
  model_event timeline [$];
  longint last_applied_key = -1;
  bit unsure_entry [int];
  shortint unsure_value [int];
  int frames_checked = 0;
  int table_reads_checked = 0;
  int answer_codes [int];
  int gates_by_frame [int];
  bit [BLOCK_LINES*BLOCK_COLUMNS-1:0] gate_pattern [int];
  int writes_by_frame [int];
  int max_latency = 0;
  longint frame_interval_max = 0;

  function automatic void add_event(model_event item);
    int position;
    if (item.key < last_applied_key) fail("bench: a model event arrived after later events were applied");
    position = timeline.size();
    while (position > 0 && timeline[position-1].key > item.key) position--;
    timeline.insert(position, item);
  endfunction

  function automatic void add_table_event(int kind, longint seen_cycle, longint request_cycle,
                                          int line, int column, shortint value);
    model_event item;
    item = new();
    item.kind = kind;
    item.key = seen_cycle - ORDER_MARGIN;
    if (item.key < request_cycle) item.key = request_cycle;
    item.line = line;
    item.column = column;
    item.value = value;
    add_event(item);
  endfunction

  function automatic void add_plain_event(int kind, longint key);
    model_event item;
    item = new();
    item.kind = kind;
    item.key = key;
    add_event(item);
  endfunction

  function automatic bit event_ready(model_event item);
    if (cycle < item.key + ORDER_MARGIN) return 0;
    if (item.kind != EVENT_FRAME) return 1;
    if (item.frame.aborted) return 1;
    return item.frame.input_closed && item.frame.out_data.size() == FRAME_BEATS;
  endfunction

  function automatic void check_frame(frame_record frame);
    int mismatches;
    int frame_latency;

    if (!model.table_known) fail($sformatf("bench: frame %0d runs on an undefined table", frame.index));
    if (unsure_entry.num() > 0) fail($sformatf("bench: frame %0d runs on unresolved table entries", frame.index));
    if (frame.out_data.size() > frame.data.size())
      fail($sformatf("frame %0d: %0d output beats for %0d input beats", frame.index, frame.out_data.size(),
                     frame.data.size()));

    model.begin_frame(frame.frame_config, frame.temperature);
    mismatches = 0;
    frame_latency = 0;
    for (int position = 0; position < frame.data.size(); position++) begin
      bit [63:0] expected;
      int line;
      int beat;
      line = position / BEATS;
      beat = position % BEATS;
      expected = model.correct_beat(line, beat, frame.data[position]);
      if (position >= frame.out_data.size()) continue;

      if (frame.out_data[position] != expected || frame.out_user[position] != (position == 0) ||
          frame.out_last[position] != (beat == BEATS - 1)) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("frame %0d line %0d beat %0d (cycle %0d): expected %h user %0d last %0d, got %h user %0d last %0d",
                         frame.index, line, beat, frame.out_cycle[position], expected, position == 0,
                         beat == BEATS - 1, frame.out_data[position], frame.out_user[position],
                         frame.out_last[position]));
        end
      end

      if (frame.out_cycle[position] - frame.accept_cycle[position] > frame_latency)
        frame_latency = int'(frame.out_cycle[position] - frame.accept_cycle[position]);
    end
    if (mismatches > 4) fail($sformatf("frame %0d: %0d beats differ in all", frame.index, mismatches));

    if (frame.aborted) begin
      model.abort_frame();
      $display("frame %0d cut by reset after %0d input and %0d output beats, checked", frame.index,
               frame.data.size(), frame.out_data.size());
    end else begin
      model.end_frame();
      $display("frame %0d checked: %0d beats, latency up to %0d, %0d gates open, %0d words written, %0d offsets changed",
               frame.index, frame.out_data.size(), frame_latency, frame.frame_config.update_en ? model.open_gates : 0,
               model.written_words, model.changed_offsets);
      if (measure_latency && frame_latency > max_latency) max_latency = frame_latency;
      gates_by_frame[frame.index] = frame.frame_config.update_en ? model.open_gates : 0;
      foreach (model.gate_open[row, column])
        gate_pattern[frame.index][row * BLOCK_COLUMNS + column] = model.gate_open[row][column];
      writes_by_frame[frame.index] = model.written_words;
    end
    frames_checked++;
  endfunction

  function automatic void apply_event(model_event item);
    int entry;
    entry = item.line * COLUMNS + item.column;
    case (item.kind)
      EVENT_FRAME: check_frame(item.frame);
      EVENT_CORE_RESET: model.core_reset();
      EVENT_BIST: begin
        model.memory_bist();
        unsure_entry.delete();
        unsure_value.delete();
      end
      EVENT_FILL: begin
        model.table_fill(item.value);
        unsure_entry.delete();
        unsure_value.delete();
      end
      EVENT_WRITE: begin
        model.table_write(item.line, item.column, item.value);
        if (unsure_entry.exists(entry)) begin
          unsure_entry.delete(entry);
          unsure_value.delete(entry);
        end
      end
      EVENT_UNSURE_WRITE: begin
        unsure_entry[entry] = 1;
        unsure_value[entry] = item.value;
      end
      EVENT_READ: begin
        table_reads_checked++;
        if (unsure_entry.exists(entry)) begin
          if (item.value != model.table_read(item.line, item.column) && item.value != unsure_value[entry])
            fail($sformatf("table (%0d, %0d) reads %0d, neither the old %0d nor the interrupted write %0d",
                           item.line, item.column, item.value, model.table_read(item.line, item.column),
                           unsure_value[entry]));
          model.table_write(item.line, item.column, item.value);
          unsure_entry.delete(entry);
          unsure_value.delete(entry);
        end else if (!model.table_known) begin
          fail($sformatf("bench: table (%0d, %0d) read while the table is undefined", item.line, item.column));
        end else if (item.value != model.table_read(item.line, item.column)) begin
          fail($sformatf("table (%0d, %0d) reads %0d through the ring, model has %0d", item.line, item.column,
                         item.value, model.table_read(item.line, item.column)));
        end
      end
      default: fail("bench: unknown event");
    endcase
  endfunction

  initial begin : timeline_checker
    forever begin
      @(negedge clk);
      while (timeline.size() > 0 && event_ready(timeline[0])) begin
        model_event item;
        item = timeline.pop_front();
        last_applied_key = item.key;
        apply_event(item);
      end
    end
  end

  // STREAM SOURCE
  typedef struct packed {
    bit [191:0] data;
    bit user;
    bit last;
  } beat_t;

  beat_t source_queue [$];
  int source_gap [$];
  bit source_presenting = 0;
  bit source_taken = 0;
  int source_stall_percent = 0;
  int source_stall_count = 0;
  int source_idle = 0;

  initial begin : source_driver
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    forever begin
      @(posedge clk);
      #(1.0);
      if (source_taken && source_presenting) begin
        void'(source_queue.pop_front());
        void'(source_gap.pop_front());
        source_presenting = 0;
      end
      source_taken = 0;

      if (!source_presenting && source_queue.size() > 0) begin
        if (source_idle == 0 && source_stall_percent > 0) begin
          bit [31:0] chance;
          chance = hash(seed, 77, source_stall_count++, 0);
          if (chance % 100 < source_stall_percent) source_idle = 1 + int'(chance[15:8] % 6);
        end
        if (source_gap[0] > 0) begin
          source_gap[0]--;
        end else if (source_idle > 0) begin
          source_idle--;
        end else begin
          s_axis_tdata = source_queue[0].data;
          s_axis_tuser = source_queue[0].user;
          s_axis_tlast = source_queue[0].last;
          source_presenting = 1;
        end
      end
      s_axis_tvalid = source_presenting;
    end
  end

  function automatic void source_push(bit [191:0] data, bit user, bit last, int gap);
    beat_t item;
    item.data = data;
    item.user = user;
    item.last = last;
    source_queue.push_back(item);
    source_gap.push_back(gap);
  endfunction

  // SINK
  int sink_ready_percent = 100;
  int sink_count = 0;
  int sink_stall = 0;

  initial begin : sink_driver
    m_axis_tready = 1'b1;
    forever begin
      @(posedge clk);
      #(1.0);
      if (sink_ready_percent >= 100) begin
        m_axis_tready = 1'b1;
      end else if (sink_stall > 0) begin
        sink_stall--;
        m_axis_tready = 1'b0;
      end else begin
        bit [31:0] chance;
        chance = hash(seed, 78, sink_count++, 0);
        m_axis_tready = (chance % 100) < sink_ready_percent;
        if (chance[31:24] == 8'h00) sink_stall = 30 + int'(chance[15:8] % 80);
      end
    end
  end

  // INPUT MONITOR
  frame_record current_frame;
  frame_record output_frames [$];
  bit in_frame = 0;
  int frames_started = 0;
  int headers_taken = 0;
  longint header_cycles [$];
  int strays_taken = 0;
  longint last_stray_cycle = -1;
  bit expect_err_stray = 0;
  bit expect_err_header = 0;
  bit expect_err_line = 0;
  bit previous_input_ready = 0;
  int frames_completed = 0;

  // Edges at which the line buffers and the motion macro may be clocked, besides reset and the BIST
  longint update_open_from = -1;
  longint update_window_first [$];
  longint update_window_last [$];

  function automatic void add_update_window(longint first, longint last);
    update_window_first.push_back(first);
    update_window_last.push_back(last);
  endfunction

  // Edges at which they may be read or written: a frame's update and flush, the BIST, and a reset
  longint access_window_first [$];
  longint access_window_last [$];

  function automatic void take_input_beat();
    longint accept;
    accept = cycle + 1;
    source_taken = 1;

    if (!in_frame) begin
      if (s_axis_tuser) begin
        model_event item;
        current_frame = new();
        current_frame.index = frames_started++;
        current_frame.header_cycle = accept;
        current_frame.temperature = s_axis_tdata[15:0];
        current_frame.frame_config = transferred_config;
        in_frame = 1;
        headers_taken++;
        add_update_window(accept + 1, accept + 1);
        if (current_frame.frame_config.update_en) update_open_from = accept + 1;
        if (measure_latency && header_cycles.size() > 0 &&
            accept - header_cycles[header_cycles.size()-1] > frame_interval_max)
          frame_interval_max = accept - header_cycles[header_cycles.size()-1];
        header_cycles.push_back(accept);
        output_frames.push_back(current_frame);
        item = new();
        item.kind = EVENT_FRAME;
        item.key = accept;
        item.frame = current_frame;
        add_event(item);
      end else begin
        expect_err_stray = 1;
        strays_taken++;
        last_stray_cycle = accept;
      end
    end else begin
      if (s_axis_tuser) expect_err_header = 1;
      if (s_axis_tlast != (current_frame.data.size() % BEATS == BEATS - 1)) expect_err_line = 1;
      current_frame.data.push_back(s_axis_tdata);
      current_frame.accept_cycle.push_back(accept);
      if (current_frame.data.size() == FRAME_BEATS) begin
        current_frame.input_closed = 1;
        in_frame = 0;
        if (current_frame.frame_config.update_en) begin
          add_update_window(update_open_from, accept + UPDATE_FLUSH_LAST);
          access_window_first.push_back(update_open_from);
          access_window_last.push_back(accept + UPDATE_FLUSH_LAST);
          update_open_from = -1;
        end else begin
          add_update_window(accept + UPDATE_OFF_FLUSH_FIRST, accept + UPDATE_OFF_FLUSH_LAST);
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    if (monitors_on) begin
      if (rst_n !== 1'b1) begin
        if (s_axis_tready !== 1'b0) fail("s_axis_tready is high during core reset");
      end else begin
        if ($isunknown(s_axis_tready)) fail("s_axis_tready is unknown");
        if (s_axis_tready === 1'b1 && previous_input_ready) fail("s_axis_tready is high in two consecutive cycles");
        if (bist_running && s_axis_tready === 1'b1) fail("s_axis_tready is high during the memory BIST");
        if (s_axis_tvalid && s_axis_tready === 1'b1) take_input_beat();
      end
    end
    previous_input_ready = rst_n === 1'b1 && s_axis_tready === 1'b1;
  end

  // OUTPUT MONITOR
  bit output_waiting = 0;
  bit [65:0] output_held;

  function automatic void take_output_beat();
    frame_record frame;
    if (output_frames.size() == 0) begin
      fail($sformatf("output beat %h with no frame in flight", m_axis_tdata));
      return;
    end
    frame = output_frames[0];
    if (frame.out_data.size() >= frame.data.size()) begin
      fail($sformatf("frame %0d: output beat %0d before its input beat", frame.index, frame.out_data.size()));
      return;
    end
    frame.out_data.push_back(m_axis_tdata);
    frame.out_user.push_back(m_axis_tuser);
    frame.out_last.push_back(m_axis_tlast);
    frame.out_cycle.push_back(cycle + 1);
    if (frame.input_closed && frame.out_data.size() == FRAME_BEATS) begin
      void'(output_frames.pop_front());
      frames_completed++;
    end
  endfunction

  always @(negedge clk) begin
    if (monitors_on) begin
      if (rst_n !== 1'b1) begin
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is high during core reset");
        output_waiting = 0;
      end else begin
        if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid is unknown");
        if (output_waiting && (m_axis_tvalid !== 1'b1 || {m_axis_tdata, m_axis_tuser, m_axis_tlast} !== output_held))
          fail("output beat changed or withdrawn before it was taken");
        if (m_axis_tvalid === 1'b1) begin
          if ($isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) fail("output beat has unknown bits");
          if (m_axis_tready) take_output_beat();
        end
        output_waiting = m_axis_tvalid === 1'b1 && !m_axis_tready;
        output_held = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
      end
      if (!test_bist_en && (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0) && rst_n === 1'b1 && !bist_outputs_free)
        fail("BIST outputs high without test_bist_en");
    end
  end

  // BIST ENABLE
  // Driven from a module process: a write from a class task left the logic behind the port unsettled
  // until the next clk edge in the compiled simulator, a cycle late. It rises only where the input is
  // closed, so the next edge finds the engine idle.
  bit bist_wanted = 0;
  longint update_bist_first = -1;
  longint update_bist_last = -1;

  always @(posedge clk) begin
    #(1.0);
    if (!bist_wanted) begin
      if (test_bist_en && update_bist_first >= 0) update_bist_last = cycle + 2;
      test_bist_en = 1'b0;
    end else if (!test_bist_en && s_axis_tready === 1'b0) begin
      test_bist_en = 1'b1;
      bist_start_edge = cycle + 1;
      bist_done_edge = -1;
      update_bist_first = bist_start_edge + (BIST_GROUPS - 1) * BIST_BANK_GROUP_CYCLES + UPDATE_BIST_FIRST;
      update_bist_last = -1;
    end
  end

  // BIST DONE EDGE
  always @(negedge clk) begin
    if (bist_start_edge >= 0 && bist_done_edge < 0 && test_bist_done === 1'b1) bist_done_edge = cycle;
  end

  // BANK CLOCKS
  // At most two offset banks run in a cycle: a frame's read and write-back banks after a bank boundary, a BIST
  // pair, or the fill's bank and the next. The count starts once a release of rst_n has passed the reset
  // synchronizer, since the macros' state in reset is not specified.
  // The line buffers and the motion macro run only in a frame's update and flush windows and in the BIST's last
  // group, and are read or written only in a frame's update and flush. Every macro's BIST enable changes only with
  // an edge of its own clock, and a BIST port whose enable is low has its memory, write and read enables low. The last write into an offset bank is kept for the fill's end.
  int cycles_after_reset = 0;
  longint last_bank_write = -1;

  function automatic bit update_clock_allowed(longint edge_index);
    if (update_open_from >= 0 && edge_index >= update_open_from) return 1;
    if (update_bist_first >= 0 && edge_index >= update_bist_first && (update_bist_last < 0 || edge_index <= update_bist_last))
      return 1;
    foreach (update_window_first[position]) begin
      if (edge_index >= update_window_first[position] && edge_index <= update_window_last[position]) return 1;
    end
    return 0;
  endfunction

  function automatic bit update_access_allowed(longint edge_index);
    if (update_open_from >= 0 && edge_index >= update_open_from) return 1;
    if (update_bist_first >= 0 && edge_index >= update_bist_first && (update_bist_last < 0 || edge_index <= update_bist_last))
      return 1;
    foreach (access_window_first[position]) begin
      if (edge_index >= access_window_first[position] && edge_index <= access_window_last[position]) return 1;
    end
    return 0;
  endfunction

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      cycles_after_reset = 0;
    end else if (cycles_after_reset < 16) begin
      cycles_after_reset++;
    end
    if (monitors_on && cycles_after_reset >= 16 && $countones(nuc_fault_pkg::bank_clocked) > 2)
      fail($sformatf("offset banks %b all run in one cycle", nuc_fault_pkg::bank_clocked));
    nuc_fault_pkg::bank_clocked = '0;
    if (monitors_on && cycles_after_reset >= 16 && nuc_fault_pkg::update_clocked && !update_clock_allowed(cycle))
      fail($sformatf("line buffers or motion macro clocked at edge %0d, outside a frame's update and flush and the BIST's last group",
                     cycle));
    nuc_fault_pkg::update_clocked = 1'b0;
    if (monitors_on && cycles_after_reset >= 16 && nuc_fault_pkg::update_accessed && !update_access_allowed(cycle))
      fail($sformatf("line buffers or motion macro accessed at edge %0d, outside a frame's update and flush and the BIST",
                     cycle));
    nuc_fault_pkg::update_accessed = 1'b0;
    while (update_window_last.size() > 0 && update_window_last[0] < cycle - 100000) begin
      void'(update_window_first.pop_front());
      void'(update_window_last.pop_front());
    end
    while (access_window_last.size() > 0 && access_window_last[0] < cycle - 100000) begin
      void'(access_window_first.pop_front());
      void'(access_window_last.pop_front());
    end
    if (monitors_on && cycles_after_reset >= 16 && nuc_fault_pkg::bist_enable_stray != "")
      fail($sformatf("BIST enable of %s changes at edge %0d without an edge of the macro's own clock",
                     nuc_fault_pkg::bist_enable_stray, cycle));
    nuc_fault_pkg::bist_enable_stray = "";
    if (monitors_on && cycles_after_reset >= 16 && nuc_fault_pkg::bist_port_stray != "")
      fail($sformatf("BIST port of %s driven at edge %0d while its BIST enable is low", nuc_fault_pkg::bist_port_stray,
                     cycle));
    nuc_fault_pkg::bist_port_stray = "";
    if (nuc_fault_pkg::bank_written) last_bank_write = cycle;
    nuc_fault_pkg::bank_written = 1'b0;
  end

  // BIST RESULT HOLD
  bit bist_result_held = 0;
  bit bist_result_fail = 0;

  always @(negedge clk) begin
    if (bist_result_held && test_bist_en === 1'b1 && (test_bist_done !== 1'b1 || test_bist_fail !== bist_result_fail)) begin
      fail($sformatf("BIST result done %b fail %b does not stay at 1 %b while test_bist_en is high", test_bist_done,
                     test_bist_fail, bist_result_fail));
      bist_result_held = 0;
    end
  end

  // RING DRIVER
  ring_packet_t ring_queue [$];
  ring_packet_t ring_flight [$];
  ring_packet_t ring_current;
  bit [31:0] ring_answer [int];
  bit ring_answered [int];
  bit ring_lost [int];
  longint ring_start_cycle [int];
  longint ring_start_edge [int];  // the ring_clk edge after which the first byte is driven
  int ring_next_tag = 1;
  int ring_position = 0;
  bit ring_hold = 0;
  bit ring_relaxed = 0;
  bit ring_checking = 0;

  initial begin : ring_driver
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    forever begin
      @(posedge ring_clk);
      #(2.0);
      if (ring_position == 0 && !ring_hold && ring_queue.size() > 0) begin
        ring_current = ring_queue.pop_front();
        ring_flight.push_back(ring_current);
        ring_start_cycle[ring_current.tag] = cycle;
        ring_start_edge[ring_current.tag] = ring_cycle;
        ring_in_valid = 1'b1;
        ring_in_data = ring_current.bytes[7:0];
        ring_position = 1;
      end else if (ring_position > 0 && ring_position < ring_current.length) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_current.bytes[8*ring_position +: 8];
        ring_position++;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
        ring_position = 0;
      end
      if (ring_position >= ring_current.length) ring_position = 0;
    end
  end

  // RING RECEIVER
  bit ring_last_valid = 0;
  bit [7:0] ring_last_data = 8'h00;
  bit [31:0] ring_gathered;
  int ring_count = 0;

  function automatic void ring_observe(bit [31:0] sent, bit [31:0] answer);
    bit write;
    bit [7:0] address;
    bit [7:0] data;
    bit [7:0] code;
    write = sent[7];
    address = sent[15:8];
    data = sent[23:16];
    code = answer[31:24];
    if (sent[6:0] != NODE_ID || !write) return;
    if (address >= ADDRESS_CONTROL && address <= ADDRESS_MOTION_H && (code == CODE_OK || code == CODE_BUSY)) begin
      staged[address] = address == ADDRESS_UPDATE_RATE ? {2'b00, data[5:0]} : data;
      if (is_commit(address)) transferred_config = staged_config();
    end
    if (address == ADDRESS_TABLE_ADDR_L && code == CODE_OK) table_column_mirror = data;
    if (address == ADDRESS_TABLE_ADDR_H && code == CODE_OK) table_line_mirror = data;
  endfunction

  function automatic void ring_match(bit [31:0] gathered, int count);
    ring_packet_t sent;
    bit own;
    bit read;
    if (ring_flight.size() == 0) begin
      fail($sformatf("ring: %0d bytes came out with no packet sent", count));
      return;
    end
    sent = ring_flight.pop_front();
    if (sent.length != count) begin
      fail($sformatf("ring: packet %h of %0d bytes came out as %0d bytes", sent.bytes, sent.length, count));
    end
    own = sent.bytes[6:0] == NODE_ID && count == 4;
    read = !sent.bytes[7];
    if (count >= 3 && !(own && read) && gathered[23:16] != sent.bytes[23:16])
      fail($sformatf("ring: data byte of packet %h changed to %h", sent.bytes, gathered[23:16]));
    if (count == 4 && !own && gathered[31:24] != sent.bytes[31:24])
      fail($sformatf("ring: status byte of packet %h for another node changed to %h", sent.bytes, gathered[31:24]));
    ring_answer[sent.tag] = gathered;
    ring_answered[sent.tag] = 1;
    if (own) begin
      if (answer_codes.exists(gathered[31:24])) answer_codes[gathered[31:24]]++;
      else answer_codes[gathered[31:24]] = 1;
      ring_observe(sent.bytes, gathered);
    end
  endfunction

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      if (ring_rst_n !== 1'b1) begin
        if (ring_out_valid !== 1'b0) fail("ring_out_valid is high during ring reset");
        ring_count = 0;
      end else if (ring_relaxed) begin
        if (ring_out_valid === 1'b1 && (!ring_last_valid || ring_out_data !== ring_last_data))
          fail("ring: node changed a byte while it should ignore the ring after its reset");
        ring_count = 0;
      end else begin
        if (ring_out_valid !== ring_last_valid) begin
          fail($sformatf("ring: output valid %b one cycle after input valid %b", ring_out_valid, ring_last_valid));
        end else if (ring_out_valid) begin
          if ($isunknown(ring_out_data)) fail("ring: output byte has unknown bits");
          if (ring_count < 2 && ring_out_data !== ring_last_data)
            fail($sformatf("ring: byte %0d forwarded as %h, sent %h", ring_count, ring_out_data, ring_last_data));
          ring_gathered[8*ring_count +: 8] = ring_out_data;
          ring_count++;
          if (ring_count == 4) begin
            ring_match(ring_gathered, 4);
            ring_count = 0;
          end
        end else if (ring_count > 0) begin
          ring_match(ring_gathered, ring_count);
          ring_count = 0;
        end
      end
    end
    ring_last_valid = ring_in_valid;
    ring_last_data = ring_in_data;
  end

  // RING PACKETS
  function automatic int ring_post(bit write, bit [6:0] node, bit [7:0] address, bit [7:0] data,
                                   bit [7:0] status = 8'h00, int length = 4);
    ring_packet_t packet;
    packet.bytes = {status, data, address, write, node};
    packet.length = length;
    packet.tag = ring_next_tag++;
    ring_queue.push_back(packet);
    return packet.tag;
  endfunction

  function automatic void ring_mark_lost();
    foreach (ring_flight[position]) begin
      ring_answered[ring_flight[position].tag] = 1;
      ring_lost[ring_flight[position].tag] = 1;
    end
    foreach (ring_queue[position]) begin
      ring_answered[ring_queue[position].tag] = 1;
      ring_lost[ring_queue[position].tag] = 1;
    end
    ring_flight.delete();
    ring_queue.delete();
  endfunction

  function automatic bit [7:0] expected_errors();
    return {expect_err_stray, expect_err_line, expect_err_header, 5'b00000};
  endfunction

  // RESETS
  function automatic void core_reset_effects();
    if (update_open_from >= 0) add_update_window(update_open_from, cycle);
    update_open_from = -1;
    if (in_frame) begin
      current_frame.aborted = 1;
      current_frame.input_closed = 1;
      in_frame = 0;
    end
    foreach (output_frames[position]) output_frames[position].aborted = 1;
    output_frames.delete();
    add_plain_event(EVENT_CORE_RESET, cycle);
    expect_err_stray = 0;
    expect_err_header = 0;
    expect_err_line = 0;
    frames_completed = 0;
    source_queue.delete();
    source_gap.delete();
    source_presenting = 0;
    source_idle = 0;
    source_taken = 0;
    s_axis_tvalid = 1'b0;
  endfunction

  // SEQUENCES
  // Kept in a class, whose methods a compiled simulator does not copy into every caller
  class bench_sequences;

    // WAITS
    task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task automatic wait_ring_cycles(int count);
      repeat (count) @(negedge ring_clk);
    endtask

    task automatic drain_timeline(int limit_cycles);
      longint limit;
      limit = cycle + limit_cycles;
      while (timeline.size() > 0 && cycle < limit) @(negedge clk);
      if (timeline.size() > 0) fail($sformatf("%0d model events still waiting (frame outputs missing?)", timeline.size()));
    endtask

    // RING ACCESS
    task automatic ring_collect(int tag, output bit [7:0] data, output bit [7:0] code);
      longint limit;
      limit = ring_cycle + 400;
      while (!ring_answered.exists(tag) && ring_cycle < limit) @(negedge ring_clk);
      if (!ring_answered.exists(tag)) begin
        fail($sformatf("ring: no answer to packet %0d", tag));
        data = 8'h00;
        code = CODE_LOST;
        return;
      end
      if (ring_lost.exists(tag)) begin
        data = 8'h00;
        code = CODE_LOST;
      end else begin
        data = ring_answer[tag][23:16];
        code = ring_answer[tag][31:24];
      end
      ring_answered.delete(tag);
      ring_answer.delete(tag);
      ring_lost.delete(tag);
    endtask

    task automatic ring_read(bit [7:0] address, output bit [7:0] data, output bit [7:0] code);
      int tag;
      tag = ring_post(1'b0, NODE_ID, address, 8'h00);
      ring_collect(tag, data, code);
    endtask

    task automatic ring_write(bit [7:0] address, bit [7:0] data, output bit [7:0] code);
      int tag;
      bit [7:0] echo;
      tag = ring_post(1'b1, NODE_ID, address, data);
      ring_collect(tag, echo, code);
    endtask

    task automatic expect_read(bit [7:0] address, bit [7:0] value, bit [7:0] expected_code = CODE_OK);
      bit [7:0] data;
      bit [7:0] code;
      ring_read(address, data, code);
      if (code != expected_code || data != value)
        fail($sformatf("ring read of %h: expected %h code %h, got %h code %h", address, value, expected_code, data, code));
    endtask

    task automatic expect_write(bit [7:0] address, bit [7:0] value, bit [7:0] expected_code = CODE_OK);
      bit [7:0] code;
      ring_write(address, value, code);
      if (code != expected_code)
        fail($sformatf("ring write of %h to %h: expected code %h, got %h", value, address, expected_code, code));
    endtask

    // CONFIGURATION ACCESS
    // Without write_rate, UPDATE_RATE keeps the value that it holds
    task automatic program_config(model_config_t value, bit write_rate = 1);
      expect_write(ADDRESS_T_REF_L, value.t_ref[7:0]);
      expect_write(ADDRESS_T_REF_H, value.t_ref[15:8]);
      expect_write(ADDRESS_EDGE_L, value.edge_threshold[7:0]);
      expect_write(ADDRESS_EDGE_H, value.edge_threshold[15:8]);
      expect_write(ADDRESS_MOTION_L, value.motion_threshold[7:0]);
      expect_write(ADDRESS_MOTION_H, value.motion_threshold[15:8]);
      if (write_rate) expect_write(ADDRESS_UPDATE_RATE, {2'b00, value.update_rate});
      expect_write(ADDRESS_CONTROL, {6'b000000, value.motion_bypass, value.update_en});
    endtask

    task automatic read_status(output bit [7:0] value);
      bit [7:0] code;
      ring_read(ADDRESS_STATUS, value, code);
      if (code != CODE_OK) fail($sformatf("STATUS read gives code %h", code));
    endtask

    // Waits until no transfer is pending and then long enough for the last one to land
    task automatic settle_config();
      bit [7:0] value;
      int polls;
      polls = 0;
      do begin
        read_status(value);
        polls++;
      end while (value[STATUS_TRANSFER_PENDING] && polls < 200);
      if (value[STATUS_TRANSFER_PENDING]) fail("configuration transfer stays pending");
      wait_cycles(100);
    endtask

    // Reads every configuration register and checks it against what was written
    task automatic check_config_readback();
      for (int address = ADDRESS_CONTROL; address <= ADDRESS_MOTION_H; address++) begin
        expect_read(8'(address), staged[address]);
      end
    endtask

    // Reads of UPDATE_RATE and VERSION, sent at once
    task automatic check_first_reads(string when);
      int rate_tag;
      int version_tag;
      bit [7:0] data;
      bit [7:0] code;
      rate_tag = ring_post(1'b0, NODE_ID, ADDRESS_UPDATE_RATE, 8'h00);
      version_tag = ring_post(1'b0, NODE_ID, ADDRESS_VERSION, 8'h00);
      ring_collect(rate_tag, data, code);
      if (code != CODE_OK || data != RESET_UPDATE_RATE)
        fail($sformatf("UPDATE_RATE reads %h code %h in the first packet %s, expected %h", data, code, when,
                       RESET_UPDATE_RATE));
      ring_collect(version_tag, data, code);
      if (code != CODE_OK || data != MAP_VERSION)
        fail($sformatf("VERSION reads %h code %h in the second packet %s, expected %h", data, code, when,
                       MAP_VERSION));
    endtask

    task automatic check_status(bit [7:0] expected, bit [7:0] mask = 8'hFF);
      bit [7:0] value;
      read_status(value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("STATUS reads %h, expected %h under mask %h", value, expected, mask));
    endtask

    task automatic check_idle_status();
      wait_cycles(600);
      check_status(expected_errors(), 8'hF3);
      expect_read(ADDRESS_FRAME_COUNT, 8'(frames_completed));
    endtask

    // A long rst_n: the fields copied from the core read 0 a few ring_clk cycles after it is asserted
    task automatic check_status_in_reset();
      @(posedge clk);
      #(2.0);
      rst_n = 1'b0;
      core_reset_effects();
      wait_ring_cycles(6);
      check_status(8'h01, 8'hF1);
      expect_read(ADDRESS_BIST_FAIL_L, 8'h00);
      expect_read(ADDRESS_BIST_FAIL_H, 8'h00);
      expect_read(ADDRESS_BIST_STATUS, 8'h00);
      expect_read(ADDRESS_FRAME_COUNT, 8'h00);

      // PART is not copied from the core, so it answers as outside reset
      expect_read(ADDRESS_PART, PART_READ_DATA, PART_READ_CODE);
      expect_write(ADDRESS_PART, 8'h5A, CODE_BAD_ADDRESS);
      check_status(8'h01, 8'hF1);
      rst_n = 1'b1;
      transferred_config = staged_config();
      settle_config();
      check_idle_status();
    endtask

    // TABLE ACCESS
    // A request is retried while it is refused or the core is busy
    task automatic table_request(bit [7:0] address, bit [7:0] data, output longint request_cycle, output bit accepted);
      int tag;
      bit [7:0] echo;
      bit [7:0] code;
      int attempts;
      attempts = 0;
      accepted = 0;
      request_cycle = cycle;
      while (!accepted && attempts < 20000) begin
        tag = ring_post(1'b1, NODE_ID, address, data);
        ring_collect(tag, echo, code);
        request_cycle = ring_start_cycle[tag];
        ring_start_cycle.delete(tag);
        attempts++;
        if (code == CODE_OK) begin
          accepted = 1;
        end else if (code != CODE_REFUSED && code != CODE_BUSY) begin
          fail($sformatf("table request %h to %h: code %h", data, address, code));
          return;
        end
      end
      if (!accepted) fail($sformatf("table request %h to %h refused %0d times", data, address, attempts));
    endtask

    task automatic table_wait_done(output longint seen_cycle);
      bit [7:0] value;
      bit [7:0] code;
      int polls;
      polls = 0;
      do begin
        ring_read(ADDRESS_TABLE_CMD, value, code);
        if (code != CODE_OK) fail($sformatf("TABLE_CMD read gives code %h", code));
        polls++;
      end while (value[0] && polls < 40000);
      if (value[0]) fail("table operation stays pending");
      seen_cycle = cycle;
    endtask

    task automatic table_set_address(int line, int column, output longint request_cycle, output longint seen_cycle);
      bit accepted;
      expect_write(ADDRESS_TABLE_ADDR_L, 8'(column));
      table_request(ADDRESS_TABLE_ADDR_H, 8'(line), request_cycle, accepted);
      table_wait_done(seen_cycle);
    endtask

    task automatic table_write_word(int line, int column, shortint value);
      longint request_cycle;
      longint seen_cycle;
      bit accepted;
      table_set_address(line, column, request_cycle, seen_cycle);
      expect_write(ADDRESS_TABLE_DATA_L, value[7:0]);
      table_request(ADDRESS_TABLE_DATA_H, value[15:8], request_cycle, accepted);
      table_wait_done(seen_cycle);
      if (accepted) add_table_event(EVENT_WRITE, seen_cycle, request_cycle, line, column, value);

      // the written value is now the prefetched one
      expect_read(ADDRESS_TABLE_CMD, 8'h02);
      expect_read(ADDRESS_TABLE_DATA_L, value[7:0]);
      expect_read(ADDRESS_TABLE_DATA_H, value[15:8]);
    endtask

    task automatic table_read_word(int line, int column, output shortint value);
      longint request_cycle;
      longint seen_cycle;
      bit [7:0] low;
      bit [7:0] high;
      bit [7:0] code;
      int polls;
      table_set_address(line, column, request_cycle, seen_cycle);
      polls = 0;
      do begin
        ring_read(ADDRESS_TABLE_DATA_L, low, code);
        if (code == CODE_NOT_READY && low != 8'h00) fail($sformatf("NOT_READY read gives data %h", low));
        polls++;
      end while (code == CODE_NOT_READY && polls < 100);
      if (code != CODE_OK) fail($sformatf("TABLE_DATA_L read after the prefetch gives code %h", code));
      check_status(8'h04, 8'h06);
      ring_read(ADDRESS_TABLE_DATA_H, high, code);
      if (code != CODE_OK) fail($sformatf("TABLE_DATA_H read after the prefetch gives code %h", code));
      value = {high, low};
      add_table_event(EVENT_READ, seen_cycle, request_cycle, line, column, value);
    endtask

    task automatic table_fill_value(shortint value);
      longint request_cycle;
      longint seen_cycle;
      bit accepted;
      bit [7:0] command;
      bit [7:0] code;
      expect_write(ADDRESS_TABLE_DATA_L, value[7:0]);
      table_request(ADDRESS_TABLE_DATA_H, value[15:8], request_cycle, accepted);
      table_wait_done(seen_cycle);
      if (accepted) add_table_event(EVENT_WRITE, seen_cycle, request_cycle, table_line_mirror, table_column_mirror, value);
      table_request(ADDRESS_TABLE_CMD, 8'h01, request_cycle, accepted);
      table_wait_done(seen_cycle);
      if (accepted) add_table_event(EVENT_FILL, seen_cycle, request_cycle, 0, 0, value);
      ring_read(ADDRESS_TABLE_CMD, command, code);
      if (code != CODE_OK || command[1]) fail($sformatf("TABLE_CMD after a fill reads %h code %h", command, code));
    endtask

    // A beat that waited at the input through a fill is taken in the first input slot from FILL_ACCEPT_FIRST edges
    // after the fill's last write into a bank; every slot edge lies a multiple of four edges after another
    function automatic void check_fill_accept(longint accept_edge, string what);
      if (last_bank_write < 0 || accept_edge < last_bank_write + FILL_ACCEPT_FIRST ||
          accept_edge > last_bank_write + FILL_ACCEPT_FIRST + 3)
        fail($sformatf("%s that waited through a fill accepted at edge %0d, %0d edges after the fill's last write at %0d, not in the first slot from %0d",
                       what, accept_edge, accept_edge - last_bank_write, last_bank_write, FILL_ACCEPT_FIRST));
    endfunction

    // STATUS COPY LAG
    // After a core reset a stray beat sets ERR_STRAY at the edge that accepts it. The beat is placed in the
    // first ring_clk period of a STATUS read, so that this read's data byte is taken at the third ring_clk edge
    // after the change, and two more reads take theirs at the seventh and the twelfth.
    task automatic check_status_lag(int changes);
      int shown_seventh;
      shown_seventh = 0;
      for (int change = 0; change < changes; change++) begin
        longint slot_edge;
        longint accept_edge;
        longint first_edge;
        int tags [3];
        int strays_before;
        bit placed;

        core_reset_pulse();
        settle_config();
        if (ring_queue.size() > 0 || ring_flight.size() > 0) fail("bench: the ring is busy before the status lag check");

        // after a wait that moves the change through the handshake's cycle, an input slot edge, and then a
        // ring_clk edge after which one comes in the second to fourth clk edge
        wait_ring_cycles(change);
        while (s_axis_tready !== 1'b1) @(negedge clk);
        slot_edge = cycle + 1;
        placed = 0;
        while (!placed) begin
          @(posedge ring_clk);
          #(1.0);
          accept_edge = cycle + 2;
          while ((accept_edge - slot_edge) % 4 != 0) accept_edge++;
          placed = ring_position == 0 && accept_edge <= cycle + 4 && 1.0 + (accept_edge - cycle) * period_ns < 40.0;
        end
        first_edge = ring_cycle;
        strays_before = strays_taken;
        tags[0] = ring_post(1'b0, NODE_ID, ADDRESS_STATUS, 8'h00);
        source_push({12{16'hC3C3}}, 1'b0, 1'b0, int'(accept_edge - cycle - 2));

        // the other reads start after the fourth and the ninth edge
        wait (ring_cycle == first_edge + 4);
        #(1.0);
        tags[1] = ring_post(1'b0, NODE_ID, ADDRESS_STATUS, 8'h00);
        wait (ring_cycle == first_edge + 9);
        #(1.0);
        tags[2] = ring_post(1'b0, NODE_ID, ADDRESS_STATUS, 8'h00);

        for (int read = 0; read < 3; read++) begin
          bit [7:0] value;
          bit [7:0] code;
          longint taken;
          ring_collect(tags[read], value, code);
          taken = ring_start_edge[tags[read]] + 3 - first_edge;
          ring_start_edge.delete(tags[read]);
          if (code != CODE_OK) fail($sformatf("STATUS read in the status lag check gives code %h", code));
          if (read == 0 && (strays_taken != strays_before + 1 || last_stray_cycle != accept_edge))
            fail($sformatf("bench: the stray beat of the status lag check is not taken at edge %0d", accept_edge));
          if (taken <= STATUS_HIDDEN_LAST && value[7])
            fail($sformatf("STATUS reads %h with ERR_STRAY in a read taken at ring_clk edge %0d after the beat that set it",
                           value, taken));
          if (taken >= STATUS_SHOWN_FIRST && !value[7])
            fail($sformatf("STATUS reads %h without ERR_STRAY in a read taken at ring_clk edge %0d after the beat that set it",
                           value, taken));
          if (read == 1 && value[7]) shown_seventh++;
        end
      end
      $display("status lag: ERR_STRAY shown at the seventh ring_clk edge after %0d of %0d changes", shown_seventh, changes);
    endtask

    // SCENE
    function automatic bit [47:0] scene_pixel(int scene, int frame, int line, int column);
      bit [31:0] fixed;
      bit [31:0] varying;
      int raw;
      int gain;
      int coupling;

      fixed = hash(seed + 11, line, column, 0);
      varying = hash(seed + frame * 131, line, column, 1);
      gain = 13107 + int'(fixed[15:0] % 16'd6554);
      coupling = int'(fixed[31:21]) - 1024;

      if (scene == SCENE_FLAT || scene == SCENE_HOT) begin
        raw = 9000;
      end else begin
        raw = 10000 + 6 * ((line * 7 + column * 3) % 97) + ((line / 24 + column / 32) % 2) * 1500;
      end
      raw += noise(seed + 12, line, column, 0, 60);
      raw += noise(seed + frame * 131, line, column, 2, 20);

      if (scene == SCENE_MOVING) begin
        int top;
        int left;
        top = (20 + 24 * frame) % 150;
        left = (30 + 40 * frame) % 200;
        if (line >= top && line < top + 40 && column >= left && column < left + 48) raw += 3000;
      end

      if (scene == SCENE_HOT) begin
        if ((line == 15 && column == 240) || (line == 15 && column == 255) || (line == 31 && column == 236)) raw = 30000;
        if ((line == 31 && column == 255) || (line == 63 && column == 240) || (line == 63 && column == 255)) raw = 30000;
        if (line == 100 && column == 100) raw = 65535;
        if (line == 120 && column == 50) gain = 0;
      end

      // Any value at all, now and then, for the ends of the arithmetic
      if (scene == SCENE_TEXTURE && varying[31:24] == 8'hA5) begin
        return {varying[15:0], hash(seed, frame, line, column + 1000)};
      end

      return pixel(clamp_raw(raw), 16'(gain), 16'(coupling));
    endfunction

    function automatic bit [15:0] frame_temperature(int frame);
      return 16'(20500 + 250 * frame);
    endfunction

    // line_gap: idle cycles before every line after the first
    function automatic void queue_frame(int scene, int frame, int line_gap = 0, int first_gap = 0);
      source_push({176'h0, frame_temperature(frame)}, 1'b1, 1'b0, first_gap);
      for (int line = 0; line < LINES; line++) begin
        for (int beat = 0; beat < BEATS; beat++) begin
          bit [191:0] data;
          for (int k = 0; k < 4; k++) data[48*k +: 48] = scene_pixel(scene, frame, line, 4 * beat + k);
          source_push(data, 1'b0, beat == BEATS - 1, (beat == 0 && line > 0) ? line_gap : 0);
        end
      end
    endfunction

    task automatic wait_headers(int count, int limit_cycles = 200000);
      longint limit;
      limit = cycle + limit_cycles;
      while (headers_taken < count && cycle < limit) @(negedge clk);
      if (headers_taken < count) fail($sformatf("header %0d not accepted", count));
    endtask

    task automatic wait_frames_done(int limit_cycles = 400000);
      longint limit;
      limit = cycle + limit_cycles;
      while ((source_queue.size() > 0 || in_frame || output_frames.size() > 0) && cycle < limit) @(negedge clk);
      if (source_queue.size() > 0 || in_frame || output_frames.size() > 0)
        fail($sformatf("frames not done: %0d beats unsent, %0d frames without all outputs", source_queue.size(),
                       output_frames.size()));
    endtask

    task automatic wait_output_beats(int count, int limit_cycles = 200000);
      longint limit;
      limit = cycle + limit_cycles;
      while ((output_frames.size() == 0 || output_frames[0].out_data.size() < count) && cycle < limit) @(negedge clk);
    endtask

    // Asserted just after a clk edge, the release exactly length_ns later. With next_frame, that
    // frame's header waits at the input from the assertion on. With read_first, the ring is idle at the
    // release and reads of UPDATE_RATE and VERSION start in the next ring_clk cycle.
    task automatic core_reset_pulse(real length_ns = RESET_NS, int next_frame = -1, bit read_first = 0);
      @(posedge clk);
      #(2.0);
      rst_n = 1'b0;
      core_reset_effects();
      if (next_frame >= 0) queue_frame(SCENE_TEXTURE, next_frame);
      #(0.5);
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid does not fall at once with rst_n");
      if (s_axis_tready !== 1'b0) fail("s_axis_tready does not fall at once with rst_n");
      #(length_ns - 0.5);
      rst_n = 1'b1;
      transferred_config = staged_config();
      if (read_first) begin
        if (ring_position != 0 || ring_queue.size() > 0) fail("bench: the ring is busy at the release of rst_n");
        check_first_reads("after rst_n");
      end
    endtask

    // Asserted just after a ring_clk edge. With send_first, a write of CONTROL starts in the first
    // ring_clk cycle after the release; the node ignores the ring until its third edge, so that
    // packet must be lost. With read_first instead, reads of UPDATE_RATE and VERSION start at that
    // third edge, the first at which the node serves a packet.
    task automatic ring_reset_pulse(bit send_first, real length_ns = RESET_NS, bit read_first = 0);
      ring_packet_t packet;
      @(posedge ring_clk);
      #(3.0);
      ring_rst_n = 1'b0;
      ring_hold = 1;
      ring_relaxed = 1;
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      ring_position = 0;
      ring_mark_lost();
      staged_reset();
      #(length_ns);
      ring_rst_n = 1'b1;
      transferred_config = RESET_CONFIG;

      // The driver puts a byte out 2 ns after an edge, so the first byte driven after the second edge
      // is sampled at the third
      if (read_first) begin
        repeat (2) @(posedge ring_clk);
        #(1.0);
        ring_mark_lost();
        ring_relaxed = 0;
        ring_hold = 0;
        check_first_reads("after ring_rst_n");
        return;
      end

      if (send_first) begin
        packet.bytes = {8'h00, 8'h03, ADDRESS_CONTROL, 1'b1, NODE_ID};
        packet.length = 4;
        packet.tag = ring_next_tag++;
        ring_current = packet;
        ring_flight.push_back(packet);
        ring_in_valid = 1'b1;
        ring_in_data = packet.bytes[7:0];
        ring_position = 1;
      end
      ring_hold = 0;
      wait_ring_cycles(8);
      ring_mark_lost();
      ring_relaxed = 0;
    endtask

    task automatic start_up();
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      test_mode = 1'b0;
      test_scan_en = 1'b0;
      test_scan_in = 8'h00;
      test_bist_en = 1'b0;
      staged_reset();
      transferred_config = RESET_CONFIG;
      #(1.0);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(250.0);

      // A second pulse, so that every synchronized reset falls once more after a random start
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      #(200.0);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(10.0);
      monitors_on = 1;
      ring_checking = 1;
      #(240.0);
      @(posedge ring_clk);
      #(3.0);
      ring_rst_n = 1'b1;
      @(posedge clk);
      #(1.0);
      rst_n = 1'b1;
      wait_ring_cycles(6);
    endtask

    // BIST
    task automatic run_bist();
      bit [7:0] code;
      bit [7:0] echo;
      longint limit;
      int tag;

      bist_wanted = 1;
      wait (test_bist_en === 1'b1);
      bist_outputs_free = 1;
      add_plain_event(EVENT_BIST, cycle);
      wait_cycles(3);
      bist_running = 1;

      // a pixel beat offered during the BIST must wait, and is a stray after it
      source_push({12{16'h2468}}, 1'b0, 1'b0, 0);

      wait_ring_cycles(20);
      tag = ring_post(1'b1, NODE_ID, ADDRESS_TABLE_CMD, 8'h01);
      ring_collect(tag, echo, code);
      if (code != CODE_BUSY) fail($sformatf("fill request during the BIST gives code %h, not BUSY", code));
      expect_read(ADDRESS_BIST_STATUS, 8'h00);
      expect_read(ADDRESS_PART, PART_READ_DATA, PART_READ_CODE);

      // a commit during the BIST is staged and answered BUSY
      ring_write(ADDRESS_T_REF_L, 8'h20, code);
      if (code != CODE_OK && code != CODE_BUSY) fail($sformatf("T_REF_L write during the BIST gives code %h", code));
      expect_write(ADDRESS_T_REF_H, 8'h4F, CODE_BUSY);

      limit = cycle + 600000;
      while (test_bist_done !== 1'b1 && cycle < limit) @(negedge clk);
      if (test_bist_done !== 1'b1) fail("test_bist_done does not rise");
      if (bist_done_edge < 0) bist_done_edge = cycle;
      $display("memory BIST done in its cycle %0d, fail %b", bist_done_edge - bist_start_edge + 1, test_bist_fail);
      if (bist_done_edge - bist_start_edge + 1 != BIST_DONE_CYCLES)
        fail($sformatf("test_bist_done rises in cycle %0d of the BIST, not %0d", bist_done_edge - bist_start_edge + 1,
                       BIST_DONE_CYCLES));
      if (test_bist_fail !== 1'b0) fail("test_bist_fail is high on fault-free memories");

      wait_ring_cycles(30);
      expect_read(ADDRESS_BIST_FAIL_L, 8'h00);
      expect_read(ADDRESS_BIST_FAIL_H, 8'h00);
      expect_read(ADDRESS_BIST_STATUS, 8'h01);
      wait_cycles(50);
      if (test_bist_done !== 1'b1 || test_bist_fail !== 1'b0) fail("BIST result does not stay while test_bist_en is high");

      bist_wanted = 0;
      wait (test_bist_en === 1'b0);
      bist_running = 0;
      wait_cycles(10);
      bist_outputs_free = 0;
      bist_start_edge = -1;
      if (test_bist_done !== 1'b0) fail("test_bist_done stays high after test_bist_en falls");
      if (strays_taken != 1) fail($sformatf("the beat offered during the BIST is taken %0d times", strays_taken));
      wait_ring_cycles(30);
      expect_read(ADDRESS_BIST_FAIL_L, 8'h00);
      expect_read(ADDRESS_BIST_FAIL_H, 8'h00);
    endtask

    // BIST WITH A FAULTY MACRO
    // Fail bits as BIST_FAIL_H and BIST_FAIL_L read them: the part's banks from bit 0, then the line buffers and
    // the motion macro at bits 12 to 15, which make up the last group. Bits of banks that the part lacks belong
    // to no group.
    function automatic bit [15:0] group_macros(int group);
      bit [15:0] macros;
      macros = '0;
      for (int macro = 0; macro < 16; macro++) begin
        if (macro < PART_OFFSET_BANKS && macro / 2 == group) macros[macro] = 1'b1;
        if (macro >= 12 && group == BIST_GROUPS - 1) macros[macro] = 1'b1;
      end
      return macros;
    endfunction

    // Every group before another is a bank group
    function automatic longint group_start(int group);
      return group * BIST_BANK_GROUP_CYCLES;
    endfunction

    function automatic longint group_cycles(int group);
      return group < BIST_GROUPS - 1 ? BIST_BANK_GROUP_CYCLES : BIST_SMALL_GROUP_CYCLES;
    endfunction

    task automatic wait_until_cycle(longint target);
      while (cycle < target) @(negedge clk);
    endtask

    task automatic expect_fail_bits(bit [15:0] expected, string when);
      bit [7:0] low;
      bit [7:0] high;
      bit [7:0] code_low;
      bit [7:0] code_high;
      ring_read(ADDRESS_BIST_FAIL_L, low, code_low);
      ring_read(ADDRESS_BIST_FAIL_H, high, code_high);
      if (code_low != CODE_OK || code_high != CODE_OK || {high, low} != expected)
        fail($sformatf("BIST fail bits %h (codes %h %h) %s, expected %h", {high, low}, code_high, code_low, when,
                       expected));
    endtask

    // One bit of one macro's read data is stuck while test_bist_en is high. fail_mask gives the fail bits that
    // this BIST must leave, previous_mask those that the last one left. The ring copy of the fail bits lags the
    // core, so they are read in the middle of each group's march, far from the cycles at which they change.
    // With phase_reference set, the BIST starts four cycles off that start edge, modulo eight, so that its
    // length is seen not to depend on the cycle at which it starts.
    task automatic run_faulty_bist(string macro_path, int bit_index, bit stuck_value, bit [15:0] fail_mask,
                                   bit [15:0] previous_mask, longint phase_reference, output longint start_edge);
      bit [15:0] tested;
      bit [7:0] status;
      bit [7:0] code;
      longint limit;

      nuc_fault_pkg::fault_path = macro_path;
      nuc_fault_pkg::fault_bit = bit_index;
      nuc_fault_pkg::fault_value = stuck_value;
      nuc_fault_pkg::fault_taken = 0;
      nuc_fault_pkg::fault_changes++;
      wait_cycles(2);
      if (nuc_fault_pkg::fault_taken != 1)
        fail($sformatf("bench: the fault for %s reached %0d macros, not one", macro_path, nuc_fault_pkg::fault_taken));

      if (phase_reference >= 0) begin
        while ((cycle + 2 - phase_reference) % 8 != 4) @(negedge clk);
      end
      bist_wanted = 1;
      wait (test_bist_en === 1'b1);
      start_edge = bist_start_edge;
      bist_outputs_free = 1;
      add_plain_event(EVENT_BIST, cycle);
      wait_cycles(3);
      bist_running = 1;
      if (phase_reference >= 0 && (start_edge - phase_reference) % 8 == 0)
        fail("bench: the second BIST starts in the same phase of eight as the first");

      // each group clears its own fail bits as it starts, and its march finds the stuck bit
      tested = '0;
      for (int group = 0; group < BIST_GROUPS; group++) begin
        tested |= group_macros(group);
        wait_until_cycle(start_edge + group_start(group) + group_cycles(group) / 2);
        expect_fail_bits((previous_mask & ~tested) | (fail_mask & tested),
                         $sformatf("in the march of group %0d", group));
        ring_read(ADDRESS_BIST_STATUS, status, code);
        if (code != CODE_OK || status[0])
          fail($sformatf("BIST_STATUS reads %h code %h before the BIST is done", status, code));
      end

      limit = cycle + 2 * BIST_SMALL_GROUP_CYCLES;
      while (test_bist_done !== 1'b1 && cycle < limit) @(negedge clk);
      if (test_bist_done !== 1'b1) fail("test_bist_done does not rise");
      if (bist_done_edge < 0) bist_done_edge = cycle;
      $display("memory BIST with %s bit %0d stuck at %b done in its cycle %0d, fail %b", macro_path, bit_index,
               stuck_value, bist_done_edge - start_edge + 1, test_bist_fail);
      if (bist_done_edge - start_edge + 1 != BIST_DONE_CYCLES)
        fail($sformatf("test_bist_done rises in cycle %0d of the BIST, not %0d", bist_done_edge - start_edge + 1,
                       BIST_DONE_CYCLES));
      if (test_bist_fail !== (|fail_mask))
        fail($sformatf("test_bist_fail is %b in the first cycle of test_bist_done, not %b", test_bist_fail, |fail_mask));

      // the result stays while test_bist_en is high
      bist_result_fail = |fail_mask;
      bist_result_held = 1;
      wait_ring_cycles(30);
      expect_fail_bits(fail_mask, "after the BIST");
      expect_read(ADDRESS_BIST_STATUS, {6'b000000, |fail_mask, 1'b1});
      wait_cycles(50);

      // and clears once it falls; the fail bits stay readable
      bist_wanted = 0;
      wait (test_bist_en === 1'b0);
      bist_result_held = 0;
      bist_running = 0;
      wait_cycles(10);
      if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0)
        fail($sformatf("test_bist_done %b and test_bist_fail %b 10 cycles after test_bist_en falls", test_bist_done,
                       test_bist_fail));
      bist_outputs_free = 0;
      bist_start_edge = -1;
      nuc_fault_pkg::fault_path = "";
      nuc_fault_pkg::fault_changes++;
      wait_ring_cycles(30);
      expect_read(ADDRESS_BIST_STATUS, 8'h00);
      expect_fail_bits(fail_mask, "after test_bist_en falls");
    endtask

    // TESTS
    task automatic test_workload();
      bit [7:0] value;
      start_up();
      program_config(make_config(1, 1, 24, 20000, 600, 64));
      table_fill_value(16'sd64);
      table_write_word(0, 0, 16'sd32767);
      table_write_word(15, 255, -16'sd32768);
      table_write_word(16, 0, 16'sd1234);
      table_write_word(191, 255, -16'sd5000);
      table_write_word(100, 128, 16'sd20000);
      settle_config();

      measure_latency = 1;
      queue_frame(SCENE_TEXTURE, 1);
      queue_frame(SCENE_TEXTURE, 2);
      queue_frame(SCENE_TEXTURE, 3);
      wait_headers(1);
      wait_cycles(3000);
      read_status(value);
      if (!value[STATUS_FRAME]) fail($sformatf("STATUS %h does not show a frame in progress", value));
      wait_frames_done();
      drain_timeline(20000);

      $display("FIGURE latency_cycles %0d", max_latency);
      $display("FIGURE frame_cycles %0d", frame_interval_max);
      if (max_latency > 13) fail($sformatf("latency %0d cycles is over the specification's 13", max_latency));
      check_idle_status();
    endtask

    // UPDATE_RATE is never written, so the second frame's update runs at the reset rate and the third
    // frame's output shows it
    task automatic test_partial();
      start_up();
      program_config(make_config(0, 1, RESET_UPDATE_RATE, 20000, 600, 64), 0);
      table_fill_value(-16'sd100);
      table_write_word(37, 77, 16'sd3000);
      settle_config();
      check_config_readback();

      queue_frame(SCENE_TEXTURE, 1);
      queue_frame(SCENE_TEXTURE, 2);
      queue_frame(SCENE_TEXTURE, 3);
      wait_headers(1);
      wait_cycles(2000);
      expect_write(ADDRESS_CONTROL, 8'h03);
      if (transferred_config.update_rate != RESET_UPDATE_RATE[5:0])
        fail("bench: the update of the partial run does not take the reset rate");
      wait_headers(2);
      wait_cycles(2000);
      expect_write(ADDRESS_CONTROL, 8'h00);
      wait_frames_done();
      drain_timeline(20000);
      if (writes_by_frame[1] != LINES * BEATS)
        fail($sformatf("bench: the second frame of the partial run writes back %0d words", writes_by_frame[1]));
      check_idle_status();
    endtask

    task automatic test_idle();
      start_up();
      program_config(make_config(1, 1, 40, 20000, 600, 64));
      table_fill_value(16'sd0);
      settle_config();

      queue_frame(SCENE_TEXTURE, 1);
      wait_frames_done();
      wait_cycles(20000);
      queue_frame(SCENE_TEXTURE, 2, 100, 0);
      wait_frames_done();
      wait_cycles(20000);
      drain_timeline(20000);
      check_idle_status();

      // test_mode high, scan off, while the engine is idle and the ring quiet: the reset synchronizers pass
      // rst_n straight through and the ring node runs on clk, so no state changes, and the engine runs on after
      test_mode = 1'b1;
      wait_cycles(300);
      test_mode = 1'b0;
      wait_ring_cycles(8);
      check_idle_status();
      queue_frame(SCENE_TEXTURE, 3);
      wait_frames_done();
      drain_timeline(20000);
      check_idle_status();
    endtask

    task automatic test_stalls();
      start_up();
      program_config(make_config(1, 1, 63, 20000, 900, 64));
      table_fill_value(16'sd10);
      settle_config();

      source_stall_percent = 30;
      sink_ready_percent = 60;
      queue_frame(SCENE_TEXTURE, 1);
      queue_frame(SCENE_TEXTURE, 2);
      wait_frames_done(800000);
      sink_ready_percent = 100;
      source_stall_percent = 0;
      drain_timeline(20000);
      check_idle_status();
    endtask

    // rst_n at a given time after the start of a T_REF_H commit packet
    task automatic reset_during_commit(int step);
      int tag_low;
      int tag_high;
      bit [7:0] data;
      bit [7:0] code;
      bit [15:0] t_ref;
      t_ref = 16'(18000 + 311 * step);
      tag_low = ring_post(1'b1, NODE_ID, ADDRESS_T_REF_L, t_ref[7:0]);
      tag_high = ring_post(1'b1, NODE_ID, ADDRESS_T_REF_H, t_ref[15:8]);
      fork
        begin
          #(160.0 + 37.0 * step);
          core_reset_pulse();
        end
        begin
          ring_collect(tag_low, data, code);
          if (code != CODE_OK) fail($sformatf("T_REF_L write gives code %h", code));
          ring_collect(tag_high, data, code);
          if (code != CODE_OK && code != CODE_BUSY) fail($sformatf("T_REF_H write gives code %h", code));
        end
      join
      wait_ring_cycles(8);
      settle_config();
      check_config_readback();

      queue_frame(SCENE_TEXTURE, 40 + step);
      wait_headers(headers_taken + 1, 20000);
      wait_output_beats(128, 20000);
    endtask

    // ring_rst_n at a given time after the start of a T_REF_H commit packet; then a frame runs on
    // the reset values that the ring reads back
    task automatic ring_reset_during_commit(int step);
      int tag_low;
      int tag_high;
      bit [7:0] data;
      bit [7:0] code;
      bit [15:0] t_ref;
      t_ref = 16'(25000 + 97 * step);
      tag_low = ring_post(1'b1, NODE_ID, ADDRESS_T_REF_L, t_ref[7:0]);
      tag_high = ring_post(1'b1, NODE_ID, ADDRESS_T_REF_H, t_ref[15:8]);
      fork
        begin
          #(160.0 + 43.0 * step);
          ring_reset_pulse(0);
        end
        begin
          ring_collect(tag_low, data, code);
          if (code != CODE_OK && code != CODE_LOST) fail($sformatf("T_REF_L write gives code %h", code));
          ring_collect(tag_high, data, code);
          if (code != CODE_OK && code != CODE_LOST) fail($sformatf("T_REF_H write gives code %h", code));
        end
      join
      settle_config();
      check_config_readback();

      queue_frame(SCENE_TEXTURE, 60 + step);
      wait_headers(headers_taken + 1, 20000);
      wait_output_beats(128, 20000);
      core_reset_pulse();
      settle_config();
    endtask

    // rst_n while a table read or write waits in the node or the core
    task automatic reset_during_table(bit write, int delay_ns);
      longint request_cycle;
      bit accepted;
      bit [7:0] value;
      bit [7:0] code;
      shortint read_value;
      shortint new_value;
      int line;
      int column;

      line = write ? 50 : 60;
      column = 20 + delay_ns / 10;
      new_value = 16'(1000 + delay_ns);
      expect_write(ADDRESS_TABLE_ADDR_L, 8'(column));
      if (write) begin
        longint seen_cycle;
        table_request(ADDRESS_TABLE_ADDR_H, 8'(line), request_cycle, accepted);
        table_wait_done(seen_cycle);
        expect_write(ADDRESS_TABLE_DATA_L, new_value[7:0]);
        table_request(ADDRESS_TABLE_DATA_H, new_value[15:8], request_cycle, accepted);
        add_table_event(EVENT_UNSURE_WRITE, cycle, request_cycle, line, column, new_value);
      end else begin
        table_request(ADDRESS_TABLE_ADDR_H, 8'(line), request_cycle, accepted);
      end
      #(delay_ns);
      core_reset_pulse();
      wait_ring_cycles(6);
      ring_read(ADDRESS_TABLE_CMD, value, code);
      if (code != CODE_OK || value[0]) fail($sformatf("TABLE_CMD reads %h code %h after rst_n, not idle", value, code));
      settle_config();
      table_read_word(line, column, read_value);
    endtask

    task automatic test_resets();
      bit [7:0] value;
      bit [7:0] code;
      int tag;
      int headers_before;
      int first_frame;

      start_up();
      program_config(make_config(0, 0, 16, 20000, 600, 64));
      table_fill_value(16'sd256);
      table_write_word(2, 9, -16'sd700);
      settle_config();

      // rst_n alone mid-frame, a header waiting at the release
      queue_frame(SCENE_TEXTURE, 1);
      wait_output_beats(30 * BEATS);
      core_reset_pulse(RESET_NS, 2);
      wait_headers(2, 20000);
      wait_output_beats(10 * BEATS, 20000);
      check_config_readback();

      // rst_n swept over a T_REF commit and its transfer (review R3)
      for (int step = 0; step < 16; step++) reset_during_commit(step);

      // long rst_n: commits staged and BUSY, table requests BUSY and not applied
      @(posedge clk);
      #(2.0);
      rst_n = 1'b0;
      core_reset_effects();
      wait_ring_cycles(6);
      check_status(8'h01, 8'hF1);
      ring_write(ADDRESS_T_REF_L, 8'h34, code);
      if (code != CODE_OK && code != CODE_BUSY) fail($sformatf("T_REF_L write during core reset gives code %h", code));
      expect_write(ADDRESS_T_REF_H, 8'h4E, CODE_BUSY);
      expect_write(ADDRESS_CONTROL, 8'h00, CODE_BUSY);
      ring_write(ADDRESS_TABLE_ADDR_L, 8'd9, code);
      if (code != CODE_OK && code != CODE_BUSY) fail($sformatf("TABLE_ADDR_L write during core reset gives code %h", code));
      expect_write(ADDRESS_TABLE_ADDR_H, 8'd2, CODE_BUSY);
      expect_write(ADDRESS_TABLE_DATA_H, 8'h11, CODE_BUSY);
      expect_write(ADDRESS_TABLE_CMD, 8'h01, CODE_BUSY);
      expect_write(ADDRESS_TABLE_ADDR_H, 8'd200, CODE_BAD_ADDRESS);
      #(1000.0);
      rst_n = 1'b1;
      transferred_config = staged_config();
      settle_config();
      check_status(8'h00, 8'h03);
      check_config_readback();
      begin
        shortint read_value;
        table_read_word(2, 9, read_value);
        table_read_word(0, 0, read_value);
      end

      // rst_n swept over table reads and writes
      for (int step = 0; step < 8; step++) reset_during_table(0, 40 * step);
      for (int step = 0; step < 8; step++) reset_during_table(1, 40 * step + 7);

      // ring_rst_n alone mid-frame, with traffic, and a packet in the first cycle after it
      program_config(make_config(1, 1, 48, 19000, 700, 64));
      settle_config();
      queue_frame(SCENE_TEXTURE, 3);
      wait_output_beats(40 * BEATS, 60000);
      for (int count = 0; count < 6; count++) tag = ring_post(1'b0, NODE_ID, ADDRESS_STATUS, 8'h00);
      wait_ring_cycles(7);
      ring_reset_pulse(1);
      wait_ring_cycles(2);
      for (int address = ADDRESS_CONTROL; address <= ADDRESS_MOTION_H; address++) expect_read(8'(address), staged[address]);
      expect_read(ADDRESS_TABLE_ADDR_L, 8'h00);
      expect_read(ADDRESS_TABLE_ADDR_H, 8'h00);
      wait_frames_done();
      check_idle_status();

      // ring_rst_n while a table write is on its way to the core (review S2)
      for (int delay = 0; delay < 3; delay++) begin
        longint request_cycle;
        bit accepted;
        longint seen_cycle;
        shortint read_value;
        expect_write(ADDRESS_TABLE_ADDR_L, 8'(100 + delay));
        table_request(ADDRESS_TABLE_ADDR_H, 8'd70, request_cycle, accepted);
        table_wait_done(seen_cycle);
        expect_write(ADDRESS_TABLE_DATA_L, 8'(delay));
        table_request(ADDRESS_TABLE_DATA_H, 8'h05, request_cycle, accepted);
        add_table_event(EVENT_UNSURE_WRITE, cycle, request_cycle, 70, 100 + delay, 16'(16'h0500 + delay));
        wait_ring_cycles(delay);
        ring_reset_pulse(0);
        wait_cycles(200);
        table_read_word(70, 100 + delay, read_value);
      end

      // ring_rst_n swept over a T_REF commit and its transfer
      for (int step = 0; step < 8; step++) ring_reset_during_commit(step);

      // the frame after the ring reset runs on reset values
      queue_frame(SCENE_TEXTURE, 4);
      wait_output_beats(20 * BEATS, 60000);

      // both resets, overlapping, with accesses in the first cycle after each
      headers_before = headers_taken;
      fork
        core_reset_pulse(RESET_NS, 5);
        begin
          #(45.0);
          ring_reset_pulse(1);
        end
      join
      staged_reset();
      transferred_config = RESET_CONFIG;
      wait_ring_cycles(2);
      check_config_readback();
      expect_read(ADDRESS_CONTROL, 8'h00);
      wait_headers(headers_before + 1, 20000);
      wait_output_beats(12 * BEATS, 20000);

      // rst_n once more, ring_rst_n released first
      fork
        begin
          #(20.0);
          core_reset_pulse(RESET_NS + 100.0);
        end
        ring_reset_pulse(0);
      join
      staged_reset();
      transferred_config = RESET_CONFIG;
      settle_config();
      check_status(8'h00, 8'hFF);
      expect_read(ADDRESS_FRAME_COUNT, 8'h00);
      drain_timeline(20000);

      // update on and UPDATE_RATE at its reset value through rst_n alone, ring_rst_n alone and both
      // together. Each frame's output shows the write-back of the frame before it, and the table
      // reads show that of the last one. Each reset waits for the write-back of the last lines,
      // which it would cut short.
      expect_write(ADDRESS_CONTROL, 8'h03);
      settle_config();
      first_frame = frames_started;
      queue_frame(SCENE_TEXTURE, 6);
      wait_frames_done();
      check_idle_status();

      core_reset_pulse(RESET_NS, 7, 1);
      wait_frames_done();
      check_idle_status();
      settle_config();
      check_config_readback();

      ring_reset_pulse(0, RESET_NS, 1);
      settle_config();
      check_config_readback();
      expect_write(ADDRESS_CONTROL, 8'h03);
      settle_config();
      queue_frame(SCENE_TEXTURE, 8);
      wait_frames_done();
      check_idle_status();

      fork
        core_reset_pulse();
        ring_reset_pulse(0, RESET_NS, 1);
      join
      staged_reset();
      transferred_config = RESET_CONFIG;
      settle_config();
      check_config_readback();
      expect_write(ADDRESS_CONTROL, 8'h03);
      settle_config();
      queue_frame(SCENE_TEXTURE, 9);
      wait_frames_done();
      for (int position = 0; position < 16; position++) begin
        shortint read_value;
        table_read_word(position * 12 + 5, position * 16 + 3, read_value);
      end
      drain_timeline(20000);
      for (int index = first_frame; index < first_frame + 4; index++) begin
        if (!writes_by_frame.exists(index) || writes_by_frame[index] != LINES * BEATS)
          fail($sformatf("bench: frame %0d does not write back every word at the reset rate", index));
      end
    endtask

    task automatic test_ring();
      int tags [$];
      bit [7:0] data;
      bit [7:0] code;
      bit [7:0] reset_values [0:19];

      start_up();
      settle_config();

      // every register at full ring rate, against its reset value
      reset_values = '{8'h4E, MAP_VERSION, 8'h00, RESET_UPDATE_RATE, 8'h00, 8'h00, 8'h00, 8'h01, 8'h40, 8'h00,
                       8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      for (int address = 0; address < 20; address++) tags.push_back(ring_post(1'b0, NODE_ID, 8'(address), 8'h00));
      for (int address = 0; address < 20; address++) begin
        bit [7:0] expected_code;
        ring_collect(tags[address], data, code);
        expected_code = (address == ADDRESS_TABLE_DATA_L || address == ADDRESS_TABLE_DATA_H) ? CODE_NOT_READY : CODE_OK;
        if (data != reset_values[address] || code != expected_code)
          fail($sformatf("register %h after reset reads %h code %h, expected %h code %h", address, data, code,
                         reset_values[address], expected_code));
      end
      tags.delete();

      // unmapped and read-only addresses; PART is unmapped in nuc and read-only in nuc_compact
      expect_read(ADDRESS_PART, PART_READ_DATA, PART_READ_CODE);
      expect_read(8'h7F, 8'h00, CODE_BAD_ADDRESS);
      expect_read(8'hFF, 8'h00, CODE_BAD_ADDRESS);
      expect_write(ADDRESS_PART, 8'h55, CODE_BAD_ADDRESS);
      expect_read(ADDRESS_PART, PART_READ_DATA, PART_READ_CODE);
      expect_write(8'hC3, 8'h55, CODE_BAD_ADDRESS);
      foreach (reset_values[address]) begin
        if (address == ADDRESS_ID || address == ADDRESS_VERSION || address >= ADDRESS_STATUS)
          expect_write(8'(address), 8'hA5, CODE_BAD_ADDRESS);
      end
      expect_read(ADDRESS_ID, 8'h4E);
      expect_read(ADDRESS_VERSION, MAP_VERSION);
      expect_read(ADDRESS_BIST_STATUS, 8'h00);
      expect_write(ADDRESS_TABLE_ADDR_H, 8'd192, CODE_BAD_ADDRESS);
      expect_write(ADDRESS_TABLE_ADDR_H, 8'd255, CODE_BAD_ADDRESS);
      expect_read(ADDRESS_TABLE_ADDR_H, 8'h00);
      expect_read(ADDRESS_TABLE_CMD, 8'h00);

      // packets for other nodes pass unchanged, whatever their status byte
      tags.push_back(ring_post(1'b1, 7'h20, ADDRESS_CONTROL, 8'h03));
      tags.push_back(ring_post(1'b0, 7'h22, ADDRESS_ID, 8'h77, 8'h01));
      tags.push_back(ring_post(1'b1, 7'h00, ADDRESS_T_REF_H, 8'h12, 8'h05));
      tags.push_back(ring_post(1'b0, 7'h7F, ADDRESS_STATUS, 8'h00));
      tags.push_back(ring_post(1'b1, 7'h61, ADDRESS_CONTROL, 8'h01));
      foreach (tags[position]) ring_collect(tags[position], data, code);
      tags.delete();
      expect_read(ADDRESS_CONTROL, 8'h00);
      expect_read(ADDRESS_T_REF_H, 8'h00);

      // a cut packet of two bytes, then a full one
      tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_CONTROL, 8'h03, 8'h00, 2));
      foreach (tags[position]) ring_collect(tags[position], data, code);
      tags.delete();
      wait_ring_cycles(2);
      expect_read(ADDRESS_CONTROL, 8'h00);

      // a low byte reads back before its high byte commits; rate bits 7:6 read 0
      expect_write(ADDRESS_T_REF_L, 8'h9A);
      expect_read(ADDRESS_T_REF_L, 8'h9A);
      expect_write(ADDRESS_UPDATE_RATE, 8'hFF);
      expect_read(ADDRESS_UPDATE_RATE, 8'h3F);
      expect_write(ADDRESS_UPDATE_RATE, RESET_UPDATE_RATE);

      // commits in consecutive packets at full ring rate, several rounds in a row (review R9)
      for (int round = 0; round < 6; round++) begin
        model_config_t value;
        value = make_config(round % 2, round == 5 ? 1 : 0, 7 * round + 20, 15000 + 977 * round,
                            300 + 111 * round, 40 + round);
        tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_MOTION_L, value.motion_threshold[7:0]));
        tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_MOTION_H, value.motion_threshold[15:8]));
        tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_CONTROL, {6'b000000, value.motion_bypass, value.update_en}));
        tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_T_REF_L, value.t_ref[7:0]));
        tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_T_REF_H, value.t_ref[15:8]));
        tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_EDGE_L, value.edge_threshold[7:0]));
        tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_EDGE_H, value.edge_threshold[15:8]));
        tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_UPDATE_RATE, {2'b00, value.update_rate}));
      end
      foreach (tags[position]) begin
        ring_collect(tags[position], data, code);
        if (code != CODE_OK) fail($sformatf("burst write %0d gives code %h", position, code));
      end
      tags.delete();
      settle_config();
      check_config_readback();

      table_fill_value(16'sd0);
      settle_config();
      queue_frame(SCENE_TEXTURE, 1);
      queue_frame(SCENE_TEXTURE, 2);
      wait_headers(1);
      wait_cycles(1000);

      // the same mid-frame: the next header takes the last values
      for (int round = 0; round < 3; round++) begin
        model_config_t value;
        value = make_config(1, round == 2 ? 1 : 0, 60 - round, 21000 + 500 * round, 2000 - 300 * round, 10 + round);
        tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_T_REF_L, value.t_ref[7:0]));
        tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_T_REF_H, value.t_ref[15:8]));
        tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_MOTION_L, value.motion_threshold[7:0]));
        tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_MOTION_H, value.motion_threshold[15:8]));
        tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_CONTROL, {6'b000000, value.motion_bypass, value.update_en}));
        tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_UPDATE_RATE, {2'b00, value.update_rate}));
        tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_EDGE_L, value.edge_threshold[7:0]));
        tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_EDGE_H, value.edge_threshold[15:8]));
      end
      foreach (tags[position]) begin
        ring_collect(tags[position], data, code);
        if (code != CODE_OK) fail($sformatf("burst write %0d gives code %h", position, code));
      end
      tags.delete();
      check_config_readback();
      wait_frames_done();

      // offsets written back under the last set
      for (int position = 0; position < 12; position++) begin
        shortint read_value;
        table_read_word(7 * position + 3, 21 * position + 5, read_value);
      end
      drain_timeline(20000);
      check_idle_status();
    endtask

    task automatic test_table();
      int tags [$];
      bit [7:0] data;
      bit [7:0] code;
      shortint written [int];
      shortint read_value;

      start_up();
      program_config(make_config(1, 1, 32, 20000, 800, 64));
      table_fill_value(-16'sd20);

      // single writes and reads in the gap
      table_write_word(0, 0, 16'sd111);
      table_write_word(15, 255, 16'sd222);
      table_write_word(16, 0, -16'sd333);
      table_write_word(191, 255, 16'sd32767);
      table_write_word(191, 0, -16'sd32768);
      table_read_word(15, 255, read_value);
      table_read_word(191, 0, read_value);
      table_read_word(1, 1, read_value);

      // the last and first words on each side of every bank boundary of either part, all written before any is
      // read back, so that an address that reaches the wrong bank or word shows; the frames then read them
      for (int line = 31; line < LINES; line += 32) begin
        table_write_word(line, 252, 16'(-1000 - 37 * line));
        table_write_word(line, 254, 16'(700 + 41 * line));
        if (line + 1 < LINES) table_write_word(line + 1, 0, 16'(-300 - 53 * line));
        if (line + 1 < LINES) table_write_word(line + 1, 3, 16'(1500 + 29 * line));
      end
      for (int line = 31; line < LINES; line += 32) begin
        table_read_word(line, 252, read_value);
        table_read_word(line, 254, read_value);
        if (line + 1 < LINES) table_read_word(line + 1, 0, read_value);
        if (line + 1 < LINES) table_read_word(line + 1, 3, read_value);
      end

      // a TABLE_DATA read in the packet right after TABLE_ADDR_H, in the gap
      expect_write(ADDRESS_TABLE_ADDR_L, 8'd9);
      tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_TABLE_ADDR_H, 8'd9));
      tags.push_back(ring_post(1'b0, NODE_ID, ADDRESS_TABLE_DATA_L, 8'h00));
      tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_TABLE_ADDR_H, 8'd10));
      ring_collect(tags[0], data, code);
      if (code != CODE_OK) fail($sformatf("TABLE_ADDR_H in the gap gives code %h", code));
      ring_collect(tags[1], data, code);
      if (!(code == CODE_NOT_READY && data == 8'h00) && code != CODE_OK)
        fail($sformatf("TABLE_DATA_L right after TABLE_ADDR_H gives %h code %h", data, code));
      ring_collect(tags[2], data, code);
      if (code != CODE_REFUSED && code != CODE_OK) fail($sformatf("second prefetch gives code %h", code));
      tags.delete();
      begin
        longint seen_cycle;
        table_wait_done(seen_cycle);
      end
      settle_config();

      // requests racing frames, retried at full packet rate (review R8)
      queue_frame(SCENE_TEXTURE, 1);
      queue_frame(SCENE_TEXTURE, 2);
      queue_frame(SCENE_TEXTURE, 3);
      wait_headers(1);
      wait_cycles(500);

      expect_write(ADDRESS_TABLE_ADDR_L, 8'd40);
      tags.push_back(ring_post(1'b1, NODE_ID, ADDRESS_TABLE_ADDR_H, 8'd40));
      tags.push_back(ring_post(1'b0, NODE_ID, ADDRESS_TABLE_DATA_L, 8'h00));
      ring_collect(tags[0], data, code);
      if (code != CODE_OK) fail($sformatf("TABLE_ADDR_H mid-frame gives code %h", code));
      ring_collect(tags[1], data, code);
      if (code != CODE_NOT_READY || data != 8'h00) fail($sformatf("TABLE_DATA_L mid-frame gives %h code %h", data, code));
      tags.delete();
      expect_read(ADDRESS_TABLE_CMD, 8'h01);
      check_status(8'h12, 8'h16);
      expect_write(ADDRESS_TABLE_ADDR_L, 8'd41);
      expect_write(ADDRESS_TABLE_ADDR_H, 8'd99, CODE_REFUSED);
      expect_read(ADDRESS_TABLE_ADDR_H, 8'd40);
      expect_write(ADDRESS_TABLE_DATA_H, 8'h44, CODE_REFUSED);
      expect_write(ADDRESS_TABLE_CMD, 8'h01, CODE_REFUSED);
      expect_write(ADDRESS_TABLE_ADDR_L, 8'd40);
      begin
        longint seen_cycle;
        table_wait_done(seen_cycle);
      end

      for (int position = 0; position < 6; position++) begin
        int line;
        int column;
        shortint value;
        line = (37 * position + 5) % LINES;
        column = (101 * position + 17) % COLUMNS;
        value = 16'(1000 * position - 2500);
        table_write_word(line, column, value);
        written[line * COLUMNS + column] = value;
        if (position % 2 == 1) table_read_word(line, column, read_value);
      end
      wait_frames_done();

      // a fill in the gap holds off a header that is already waiting
      table_fill_value(16'sd77);
      begin
        longint request_cycle;
        longint seen_cycle;
        bit accepted;
        expect_write(ADDRESS_TABLE_DATA_L, 8'h34);
        table_request(ADDRESS_TABLE_DATA_H, 8'h12, request_cycle, accepted);
        table_wait_done(seen_cycle);
        add_table_event(EVENT_WRITE, seen_cycle, request_cycle, table_line_mirror, table_column_mirror, 16'h1234);
        table_request(ADDRESS_TABLE_CMD, 8'h01, request_cycle, accepted);
        queue_frame(SCENE_TEXTURE, 4);
        table_wait_done(seen_cycle);
        add_table_event(EVENT_FILL, seen_cycle, request_cycle, 0, 0, 16'h1234);
        wait_headers(4, 100000);
        $display("header after the fill request: %0d cycles", header_cycles[3] - request_cycle);
        if (header_cycles[3] < request_cycle + 12288)
          fail($sformatf("header accepted %0d cycles after the fill request, while the fill of 12,288 cycles runs",
                         header_cycles[3] - request_cycle));
        check_fill_accept(header_cycles[3], "header");
      end
      wait_headers(4, 100000);
      wait_frames_done();

      // read back
      foreach (written[entry]) table_read_word(entry / COLUMNS, entry % COLUMNS, read_value);
      table_read_word(0, 0, read_value);
      table_read_word(191, 255, read_value);

      // a stray beat waiting through a fill, until the fill has ended in each phase of the input slot
      begin
        bit [3:0] phases;
        int fills;
        phases = '0;
        fills = 0;
        for (int attempt = 0; attempt < 16 && phases != 4'hF; attempt++) begin
          longint request_cycle;
          longint seen_cycle;
          longint limit;
          bit accepted;
          int strays_before;
          wait_ring_cycles(1 + 3 * attempt);
          expect_write(ADDRESS_TABLE_DATA_L, 8'(40 + attempt));
          table_request(ADDRESS_TABLE_DATA_H, 8'h00, request_cycle, accepted);
          table_wait_done(seen_cycle);
          add_table_event(EVENT_WRITE, seen_cycle, request_cycle, table_line_mirror, table_column_mirror, 16'(40 + attempt));
          table_request(ADDRESS_TABLE_CMD, 8'h01, request_cycle, accepted);

          // the beat comes once the fill writes, so that it cannot be taken ahead of the fill
          limit = cycle + 2000;
          while (last_bank_write < request_cycle && cycle < limit) @(negedge clk);
          strays_before = strays_taken;
          source_push({12{16'h5A5A}}, 1'b0, 1'b0, 0);
          table_wait_done(seen_cycle);
          add_table_event(EVENT_FILL, seen_cycle, request_cycle, 0, 0, 16'(40 + attempt));
          limit = cycle + 2000;
          while (strays_taken == strays_before && cycle < limit) @(negedge clk);
          if (strays_taken == strays_before) fail("the beat that waited through a fill is not accepted");
          else begin
            longint offset;
            check_fill_accept(last_stray_cycle, "stray beat");
            offset = last_stray_cycle - last_bank_write - FILL_ACCEPT_FIRST;
            if (offset >= 0 && offset < 4) phases[offset] = 1'b1;
          end
          fills++;
        end
        $display("%0d fills ended in input slot phases %b", fills, phases);
        if (phases != 4'hF) fail($sformatf("bench: the fills ended in slot phases %b only", phases));
      end
      table_read_word(0, 0, read_value);
      table_read_word(191, 255, read_value);
      drain_timeline(20000);
    endtask

    task automatic test_malformed();
      start_up();
      program_config(make_config(1, 1, 32, 20000, 600, 64));
      table_fill_value(16'sd5);
      settle_config();

      // the lag of the status copy, then a core reset clears ERR_STRAY again
      check_status_lag(24);
      core_reset_pulse();
      settle_config();
      strays_taken = 0;

      // pixel beats before any header
      for (int count = 0; count < 5; count++) source_push({12{16'h1234}}, 1'b0, count == 4, 0);
      wait_cycles(100);
      if (strays_taken != 5) fail($sformatf("%0d of 5 stray beats accepted", strays_taken));
      check_idle_status();
      core_reset_pulse();
      settle_config();
      check_idle_status();

      // header inside a frame: right after the header, and on line 100
      queue_frame(SCENE_TEXTURE, 1);
      source_queue[1].user = 1'b1;
      source_queue[1 + 100 * BEATS + 5].user = 1'b1;
      wait_frames_done();
      check_idle_status();

      // tlast missing on line 3, misplaced on line 7, and a 193rd line
      strays_taken = 0;
      queue_frame(SCENE_TEXTURE, 2);
      source_queue[1 + 3 * BEATS + 63].last = 1'b0;
      source_queue[1 + 7 * BEATS + 10].last = 1'b1;
      for (int beat = 0; beat < BEATS; beat++) source_push({12{16'h0F0F}}, 1'b0, beat == BEATS - 1, 0);
      wait_frames_done();
      wait_cycles(2000);
      if (strays_taken != 64) fail($sformatf("%0d of 64 beats of line 193 accepted as strays", strays_taken));
      drain_timeline(20000);
      check_idle_status();

      // error bits and the frame count read 0 while the core is in reset
      if (frames_completed == 0 || expected_errors() == 8'h00) fail("bench: no frame count or error bit to clear");
      check_status_in_reset();
    endtask

    task automatic test_motion();
      shortint read_value;

      start_up();
      program_config(make_config(1, 0, 48, 20000, 700, 30));
      table_fill_value(16'sd0);
      settle_config();

      // four maintained frames: the gates open in the third where the scene was still in the
      // second, and in the fourth where it was still in the third
      for (int frame = 1; frame <= 6; frame++) queue_frame(SCENE_MOVING, frame);
      wait_headers(4, 300000);
      wait_cycles(1000);
      expect_write(ADDRESS_CONTROL, 8'h00);

      // a frozen frame clears the count, so the frame after it has no open gate (review S4)
      wait_headers(5, 100000);
      wait_cycles(1000);
      expect_write(ADDRESS_CONTROL, 8'h01);
      wait_frames_done();

      for (int position = 0; position < 24; position++) begin
        table_read_word((position * 8 + 3) % LINES, (position * 41 + 2) % COLUMNS, read_value);
      end
      drain_timeline(20000);

      if (gates_by_frame.num() != 6) fail($sformatf("%0d of 6 frames checked", gates_by_frame.num()));
      if (gates_by_frame[0] != 0 || gates_by_frame[1] != 0 || gates_by_frame[5] != 0)
        fail("bench: the model opens a gate in a frame that must have none");
      for (int frame = 2; frame <= 3; frame++) begin
        if (gates_by_frame[frame] < 100 || gates_by_frame[frame] > 760)
          fail($sformatf("bench: the moving scene opens %0d gates in frame %0d", gates_by_frame[frame], frame));
      end
      if (gate_pattern[2] == gate_pattern[3])
        fail("bench: the third and fourth frames open the same gates, so their flags are not told apart");
      check_idle_status();
    endtask

    task automatic test_bist();
      shortint read_value;
      start_up();
      program_config(make_config(1, 0, 40, 20000, 700, 64));
      table_fill_value(16'sd3);
      settle_config();

      queue_frame(SCENE_TEXTURE, 1);
      queue_frame(SCENE_TEXTURE, 2);
      wait_frames_done();
      wait_cycles(400);

      run_bist();

      // zeros in every bank, which held 3 before the BIST; steps of 16 lines reach every bank of either part
      for (int bank = 0; bank < 12; bank++) begin
        table_read_word(16 * bank, 0, read_value);
        table_read_word(16 * bank + 7, 20 * bank + 9, read_value);
        table_read_word(16 * bank + 15, 255, read_value);
      end

      table_fill_value(-16'sd9);
      settle_config();
      queue_frame(SCENE_TEXTURE, 3);
      wait_frames_done();
      for (int position = 0; position < 16; position++) table_read_word(position * 12 + 4, position * 15 + 1, read_value);
      drain_timeline(20000);
      check_idle_status();

      // the frame count and BIST fields read 0 while the core is in reset
      if (frames_completed == 0) fail("bench: no frame count to clear");
      check_status_in_reset();
    endtask

    task automatic test_bist_fault();
      shortint read_value;
      longint first_start;
      longint second_start;
      longint third_start;
      start_up();
      program_config(make_config(1, 0, 40, 20000, 700, 64));
      table_fill_value(16'sd5);
      settle_config();
      queue_frame(SCENE_TEXTURE, 1);
      wait_frames_done();
      wait_cycles(400);

      // one bank (nuc: bank 3, in the second group; nuc_compact: bank 5, the last, in the third), then the
      // motion macro, in the last group
      run_faulty_bist($sformatf("g_bank[%0d].u_bank.u_sram.u_macro", FAULT_BANK), 37, 1'b1, 16'(1 << FAULT_BANK),
                      16'h0000, -1, first_start);
      run_faulty_bist("u_motion.u_macro", 9, 1'b0, 16'h8000, 16'(1 << FAULT_BANK), first_start, second_start);

      // then a line buffer, in the last group too, which clears the motion macro's bit
      run_faulty_bist("u_lb_odd.u_macro", 21, 1'b1, 16'h2000, 16'h8000, second_start, third_start);

      // every bank passed the later BISTs, so the table reads 0
      for (int bank = 0; bank < 12; bank += 3) table_read_word(16 * bank + 5, 17 * bank + 3, read_value);
      drain_timeline(20000);
      check_idle_status();

      // the fail bits read 0 in core reset and take their reset value after it
      check_status_in_reset();
      expect_fail_bits(16'h0000, "after core reset");
    endtask

    task automatic test_hot_pixels();
      shortint read_value;
      start_up();
      program_config(make_config(1, 1, 63, 20000, 16'hFFFF, 64));
      table_fill_value(16'sd0);
      table_write_word(100, 100, 16'sd30000);
      table_write_word(120, 50, -16'sd32000);
      settle_config();

      queue_frame(SCENE_HOT, 1);
      queue_frame(SCENE_HOT, 2, 60, 0);
      wait_frames_done();

      // the tail of lines 15, 31 and 63 and the pixels around each hot one (review R1). Lines 31 and 63 end a
      // bank in both parts.
      for (int column = 224; column < 256; column++) table_read_word(15, column, read_value);
      for (int column = 228; column < 256; column++) table_read_word(31, column, read_value);
      for (int column = 238; column < 256; column++) begin
        table_read_word(14, column, read_value);
        table_read_word(16, column, read_value);
      end
      for (int column = 234; column < 239; column++) begin
        table_read_word(30, column, read_value);
        table_read_word(32, column, read_value);
      end
      for (int column = 252; column < 256; column++) begin
        table_read_word(30, column, read_value);
        table_read_word(32, column, read_value);
      end
      for (int column = 224; column < 256; column++) table_read_word(63, column, read_value);
      for (int column = 238; column < 256; column++) begin
        table_read_word(62, column, read_value);
        table_read_word(64, column, read_value);
      end
      table_read_word(100, 100, read_value);
      table_read_word(120, 50, read_value);
      drain_timeline(20000);
      check_idle_status();
    endtask

  endclass

  // WATCHDOG
  initial begin : watchdog
    longint limit_ns;
    limit_ns = 6000000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
    finish_test();
  end

  bench_sequences sequences;

  // The part's figures in this bench against those that the model derives from its bank count and depth
  function automatic void check_part_figures();
    bit mapped;
    bit [7:0] value;
    if (model.bist_done_edges() + 1 != BIST_DONE_CYCLES || model.bist_groups() != BIST_GROUPS)
      fail($sformatf("bench: the model's BIST takes %0d groups and %0d edges", model.bist_groups(),
                     model.bist_done_edges()));
    for (int group = 0; group < BIST_GROUPS; group++) begin
      if (model.bist_group_macros(group) != sequences.group_macros(group) ||
          model.bist_group_start(group) != sequences.group_start(group) ||
          model.bist_group_cycles(group) != sequences.group_cycles(group))
        fail($sformatf("bench: BIST group %0d differs from the model's", group));
    end
    if (model.bank_fail_bit(FAULT_BANK) != 16'(1 << FAULT_BANK) || model.bank_of(LINES - 1) != PART_OFFSET_BANKS - 1)
      fail("bench: the model's banks differ from the part's");
    model.part_answer(mapped, value);
    if ((mapped ? CODE_OK : CODE_BAD_ADDRESS) != PART_READ_CODE || value != PART_READ_DATA)
      fail("bench: the model's PART answer differs from the part's");
  endfunction

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new(PART_OFFSET_BANKS, PART_BANK_LINES, PART_REGISTER);
    staged_reset();
    transferred_config = RESET_CONFIG;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    test_scan_in = 8'h00;
    test_bist_en = 1'b0;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (staged_config() != RESET_CONFIG) fail("bench: the register reset values differ from the model's");
    sequences = new();
    check_part_figures();

    case (test_name)
      "workload": sequences.test_workload();
      "partial": sequences.test_partial();
      "idle": sequences.test_idle();
      "stalls": sequences.test_stalls();
      "resets": sequences.test_resets();
      "ring": sequences.test_ring();
      "table": sequences.test_table();
      "malformed": sequences.test_malformed();
      "motion": sequences.test_motion();
      "bist": sequences.test_bist();
      "bist_fault": sequences.test_bist_fault();
      "hot_pixels": sequences.test_hot_pixels();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d frames and %0d table reads checked against the model", frames_checked, table_reads_checked);
    foreach (answer_codes[code]) $display("ring answers with code %02h: %0d", 8'(code), answer_codes[code]);
    if (frames_checked == 0) fail("no frame was checked");
    finish_test();
  end

endmodule

// FAULTY MACRO VIEWS
// These stand in for the kit's views of every macro type in every run (the 2048x64 serves nuc_compact
// alone): the kit's behavioural core, with one bit of the read data stuck in the instance that
// nuc_fault_pkg names. A force from the bench would have to name the macro through dut, which sign-off does not
// allow and whose names differ between the RTL and the flat netlists. The end of the instance path is alike in
// all of them (g_bank[3].u_bank.u_sram.u_macro in the RTL, u_g_bank[3].u_bank.u_sram.u_macro in a netlist,
// behind u_nuc in nuc_compact), so each instance finds out from its own path whether it is the faulty one.
module nuc_tb_stuck_bit #(
  parameter int WIDTH = 64,
  parameter bit COUNTED = 1'b1  // clear on the second read port of a two-port macro
) (
  input  logic [WIDTH-1:0] clean,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] stuck_mask = '0;
  logic [WIDTH-1:0] stuck_value = '0;

  always @(nuc_fault_pkg::fault_changes) begin
    stuck_mask = '0;
    stuck_value = '0;
    if (nuc_fault_pkg::fault_path != "" && nuc_fault_pkg::path_has($sformatf("%m"), nuc_fault_pkg::fault_path)) begin
      stuck_mask[nuc_fault_pkg::fault_bit] = 1'b1;
      stuck_value[nuc_fault_pkg::fault_bit] = nuc_fault_pkg::fault_value;
      if (COUNTED) nuc_fault_pkg::fault_taken++;
      $display("read data bit %0d stuck at %b in %m", nuc_fault_pkg::fault_bit, nuc_fault_pkg::fault_value);
    end
  end

  assign read_data = (clean & ~stuck_mask) | (stuck_value & stuck_mask);

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  wire [63:0] core_read_data;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(10)
  ) u_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(core_read_data),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  nuc_tb_stuck_bit #(
    .WIDTH(64)
  ) u_stuck (
    .clean(core_read_data),
    .read_data(A_DOUT)
  );

  // CLOCK EDGES
  int view_index;

  initial view_index = nuc_fault_pkg::bank_views++;

  always @(posedge A_CLK or posedge A_BIST_CLK) nuc_fault_pkg::bank_clocked[view_index] = 1'b1;

  // WRITES AND BIST ENABLE
  real clock_time = -1.0;

  always @(posedge A_CLK or posedge A_BIST_CLK) begin
    clock_time = $realtime;
    if (A_BIST_EN === 1'b0 && A_MEN === 1'b1 && A_WEN === 1'b1) nuc_fault_pkg::bank_written = 1'b1;
  end

  always @(A_BIST_EN) if ($realtime != clock_time) nuc_fault_pkg::bist_enable_stray = $sformatf("%m");

  string view_path;

  initial view_path = $sformatf("%m");

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b0 && {A_BIST_MEN, A_BIST_WEN, A_BIST_REN} !== 3'b000)
      nuc_fault_pkg::bist_port_stray = view_path;
  end

endmodule

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [10:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [10:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  wire [63:0] core_read_data;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(11)
  ) u_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(core_read_data),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  nuc_tb_stuck_bit #(
    .WIDTH(64)
  ) u_stuck (
    .clean(core_read_data),
    .read_data(A_DOUT)
  );

  // CLOCK EDGES
  int view_index;

  initial view_index = nuc_fault_pkg::bank_views++;

  always @(posedge A_CLK or posedge A_BIST_CLK) nuc_fault_pkg::bank_clocked[view_index] = 1'b1;

  // WRITES AND BIST ENABLE
  real clock_time = -1.0;

  always @(posedge A_CLK or posedge A_BIST_CLK) begin
    clock_time = $realtime;
    if (A_BIST_EN === 1'b0 && A_MEN === 1'b1 && A_WEN === 1'b1) nuc_fault_pkg::bank_written = 1'b1;
  end

  always @(A_BIST_EN) if ($realtime != clock_time) nuc_fault_pkg::bist_enable_stray = $sformatf("%m");

  string view_path;

  initial view_path = $sformatf("%m");

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b0 && {A_BIST_MEN, A_BIST_WEN, A_BIST_REN} !== 3'b000)
      nuc_fault_pkg::bist_port_stray = view_path;
  end

endmodule

module RM_IHPSG13_1P_1024x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  wire [15:0] core_read_data;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(16),
    .P_ADDR_WIDTH(10)
  ) u_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(core_read_data),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  nuc_tb_stuck_bit #(
    .WIDTH(16)
  ) u_stuck (
    .clean(core_read_data),
    .read_data(A_DOUT)
  );

  // CLOCK EDGES AND BIST ENABLE
  real clock_time = -1.0;

  always @(posedge A_CLK or posedge A_BIST_CLK) begin
    nuc_fault_pkg::update_clocked = 1'b1;
    clock_time = $realtime;
    if (A_BIST_EN !== 1'b1 && A_MEN !== 1'b0) nuc_fault_pkg::update_accessed = 1'b1;
  end

  always @(A_BIST_EN) if ($realtime != clock_time) nuc_fault_pkg::bist_enable_stray = $sformatf("%m");

  string view_path;

  initial view_path = $sformatf("%m");

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b0 && {A_BIST_MEN, A_BIST_WEN, A_BIST_REN} !== 3'b000)
      nuc_fault_pkg::bist_port_stray = view_path;
  end

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  wire [31:0] core_read_a;
  wire [31:0] core_read_b;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) u_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(core_read_a),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK),
    .B_MEN(B_MEN),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_ADDR(B_ADDR),
    .B_DLY(B_DLY),
    .B_DIN(B_DIN),
    .B_DOUT(core_read_b),
    .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM)
  );

  // The stuck bit is a bit of the array, so both read ports show it
  nuc_tb_stuck_bit #(
    .WIDTH(32)
  ) u_stuck_a (
    .clean(core_read_a),
    .read_data(A_DOUT)
  );

  nuc_tb_stuck_bit #(
    .WIDTH(32),
    .COUNTED(1'b0)
  ) u_stuck_b (
    .clean(core_read_b),
    .read_data(B_DOUT)
  );

  // CLOCK EDGES AND BIST ENABLES
  real clock_time = -1.0;

  always @(posedge A_CLK or posedge A_BIST_CLK or posedge B_CLK or posedge B_BIST_CLK) begin
    nuc_fault_pkg::update_clocked = 1'b1;
    clock_time = $realtime;
    if ((A_BIST_EN !== 1'b1 && A_MEN !== 1'b0) || (B_BIST_EN !== 1'b1 && B_MEN !== 1'b0))
      nuc_fault_pkg::update_accessed = 1'b1;
  end

  always @(A_BIST_EN or B_BIST_EN) if ($realtime != clock_time) nuc_fault_pkg::bist_enable_stray = $sformatf("%m");

  string view_path;

  initial view_path = $sformatf("%m");

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b0 && {A_BIST_MEN, A_BIST_WEN, A_BIST_REN} !== 3'b000)
      nuc_fault_pkg::bist_port_stray = view_path;
  end

  always @(posedge B_BIST_CLK) begin
    if (B_BIST_EN === 1'b0 && {B_BIST_MEN, B_BIST_WEN, B_BIST_REN} !== 3'b000)
      nuc_fault_pkg::bist_port_stray = view_path;
  end

endmodule
