// Shutterless non-uniformity correction engine.
module nuc
  import nuc_pkg::*;
#(
  parameter int         LANES = 1,
  parameter logic [6:0] NODE_ID = 7'h21,
  parameter int         OFFSET_BANKS = 12,
  parameter int         BANK_LINES = 16,
  parameter bit         PART_REGISTER = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  // PIXEL STREAM IN
  input  logic [191:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // CORRECTED STREAM OUT
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // TEST
  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic [7:0]   test_scan_in,
  output logic [7:0]   test_scan_out,
  input  logic         test_bist_en,
  output logic         test_bist_done,
  output logic         test_bist_fail
);

  localparam int BANK_WORDS = BANK_LINES * BEATS;
  localparam int ADDRESS_BITS = $clog2(BANK_WORDS);
  localparam int BANK_BITS = 8 - $clog2(BANK_LINES);

  // TABLE SHAPE
  // The BIST pairs the banks, and a tile exists for 1024 and 2048 words only.
  if (OFFSET_BANKS * BANK_LINES != LINES || OFFSET_BANKS % 2 != 0 || (BANK_WORDS != 1024 && BANK_WORDS != 2048))
  begin : g_shape
    $error("nuc: %0d banks of %0d lines do not form the offset table", OFFSET_BANKS, BANK_LINES);
  end

  // CLOCKS AND RESETS
  logic core_rst_n;
  logic gate_reset_stage;
  logic gate_rst_n;
  logic ring_clock;
  logic ring_core_rst_n;
  logic clk_lanes;
  logic clk_update;
  logic clk_motion;

  // RING SIDE
  config_t        ring_config;
  logic           ring_commit;
  logic           ring_transfer_pending;
  logic           ring_table_request;
  table_request_t ring_table;
  logic           ring_table_pending;
  logic           ring_table_done;
  logic [15:0]    ring_table_rdata;
  status_t        ring_status;
  logic           ring_core_in_reset;

  // CORE SIDE
  config_t        core_config;
  logic           core_config_valid;
  logic           core_table_request;
  table_request_t core_table;
  logic           core_table_done;
  logic [15:0]    core_table_rdata;
  status_t        core_status;

  // BIST
  logic                    bist_active;
  logic [2:0]              bist_group;
  logic                    bist_write;
  logic                    bist_read;
  logic [ADDRESS_BITS-1:0] bist_address;
  logic                    bist_data;
  logic                    bist_clear;
  logic [MACROS-1:0]       bist_fail_bits;
  logic [OFFSET_BANKS-1:0] bank_bist_fail;
  logic [3:0]              update_bist_fail;
  logic                    engine_idle;

  // INPUT AND SEQUENCER
  config_t                 active_config;
  logic                    frame_start;
  logic signed [16:0]      drift;
  logic                    accept_window;
  logic                    accept_header;
  logic                    accept_pixel;
  logic                    frame_active;
  logic                    last_beat;
  logic                    output_taken;
  logic [191:0]            beat_data;
  logic                    pixel_valid;
  logic [1:0]              pixel_sub;
  logic                    err_header;
  logic                    err_line;
  logic                    err_stray;
  logic [OFFSET_BANKS-1:0] bank_enable;
  logic                    lanes_enable;
  logic                    update_enable;
  logic                    motion_enable;

  // OFFSET TABLE
  logic                          request_read;
  logic                          request_write;
  logic                          request_table;
  logic [OFFSET_BANKS-1:0]       request_select;
  logic [BANK_BITS-1:0]          request_bank;
  logic [ADDRESS_BITS-1:0]       request_address;
  logic [63:0]                   request_data;
  logic [3:0]                    request_mask;
  logic [OFFSET_BANKS-1:0]       tile_select;
  logic                          tile_read;
  logic                          tile_write;
  logic [ADDRESS_BITS-1:0]       tile_address;
  logic [63:0]                   tile_data;
  logic [3:0]                    tile_mask;
  logic [OFFSET_BANKS-1:0][63:0] tile_read_data;
  logic                          return_frame_valid;
  logic                          return_table_valid;
  logic [63:0]                   return_word;
  logic [7:0]                    return_line;
  logic [5:0]                    return_beat;

  // CORRECTED PIXELS AND WRITE-BACK
  logic [LANES-1:0]              lane_valid;
  logic [LANES-1:0][15:0]        corrected_pixel;
  logic [7:0]                    corrected_line;
  logic [7:0]                    corrected_column;
  logic                          flush_start;
  logic                          flush_done;
  logic                          wb_valid;
  logic                          wb_write;
  logic [7:0]                    wb_line;
  logic [5:0]                    wb_beat;
  logic [63:0]                   wb_word;

  // CLOCKS AND RESETS
  nuc_reset_sync u_reset_sync_core (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_rst_n)
  );

  // The gates of the macro clocks take the core reset with its assertion synchronized as well, so that a reset
  // never changes a macro's clock between edges.
  always_ff @(posedge clk) begin
    gate_reset_stage <= core_rst_n;
    gate_rst_n <= gate_reset_stage;
  end

  nuc_clock_mux u_clock_mux_ring (
    .clock0(ring_clk),
    .clock1(clk),
    .select(test_mode),
    .clock(ring_clock)
  );

  nuc_reset_sync u_reset_sync_ring (
    .clk(ring_clock),
    .reset_in_n(ring_rst_n),
    .test_mode(test_mode),
    .reset_out_n(ring_core_rst_n)
  );

  nuc_clock_gate u_clock_gate_lanes (
    .clk(clk),
    .enable(lanes_enable),
    .test_enable(test_scan_en),
    .gated_clk(clk_lanes)
  );

  nuc_clock_gate u_clock_gate_update (
    .clk(clk),
    .enable(update_enable),
    .test_enable(test_scan_en),
    .gated_clk(clk_update)
  );

  nuc_clock_gate u_clock_gate_motion (
    .clk(clk),
    .enable(motion_enable),
    .test_enable(test_scan_en),
    .gated_clk(clk_motion)
  );

  // REGISTER RING
  nuc_ring_node #(
    .NODE_ID(NODE_ID),
    .PART_REGISTER(PART_REGISTER)
  ) u_ring_node (
    .ring_clk(ring_clock),
    .ring_rst_n(ring_core_rst_n),
    .test_scan_en(test_scan_en),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .staged_config(ring_config),
    .commit(ring_commit),
    .table_request(ring_table_request),
    .table_request_data(ring_table),
    .table_pending(ring_table_pending),
    .table_done(ring_table_done),
    .table_rdata(ring_table_rdata),
    .transfer_pending(ring_transfer_pending),
    .core_status(ring_status),
    .core_in_reset(ring_core_in_reset)
  );

  nuc_cdc u_cdc (
    .rst_n_pin(rst_n),
    .ring_rst_n_pin(ring_rst_n),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .ring_clk(ring_clock),
    .ring_rst_n(ring_core_rst_n),
    .ring_config(ring_config),
    .ring_commit(ring_commit),
    .ring_transfer_pending(ring_transfer_pending),
    .ring_table_request(ring_table_request),
    .ring_table(ring_table),
    .ring_table_pending(ring_table_pending),
    .ring_table_done(ring_table_done),
    .ring_table_rdata(ring_table_rdata),
    .ring_status(ring_status),
    .ring_core_in_reset(ring_core_in_reset),
    .clk(clk),
    .rst_n(core_rst_n),
    .core_config(core_config),
    .core_config_valid(core_config_valid),
    .core_table_request(core_table_request),
    .core_table(core_table),
    .core_table_done(core_table_done),
    .core_table_rdata(core_table_rdata),
    .core_status(core_status)
  );

  // MEMORY BIST
  // The small macros keep bits 12 to 15 whatever the bank count, and the bits of missing banks read 0.
  assign bist_fail_bits = {update_bist_fail, (MACROS - 4)'(bank_bist_fail)};

  nuc_mbist #(
    .OFFSET_BANKS(OFFSET_BANKS),
    .BANK_LINES(BANK_LINES)
  ) u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .bist_request(test_bist_en),
    .engine_idle(engine_idle),
    .bist_active(bist_active),
    .bist_group(bist_group),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail_bits(bist_fail_bits),
    .bist_done(test_bist_done),
    .bist_fail(test_bist_fail)
  );

  // STREAM INPUT
  nuc_input #(
    .LANES(LANES)
  ) u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_scan_en(test_scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .accept_window(accept_window),
    .frame_active(frame_active),
    .last_beat(last_beat),
    .accept_header(accept_header),
    .accept_pixel(accept_pixel),
    .core_config(core_config),
    .active_config(active_config),
    .frame_start(frame_start),
    .drift(drift),
    .output_taken(output_taken),
    .beat_data(beat_data),
    .pixel_valid(pixel_valid),
    .pixel_sub(pixel_sub),
    .err_header(err_header),
    .err_line(err_line),
    .err_stray(err_stray)
  );

  // FRAME SEQUENCER
  nuc_sequencer #(
    .LANES(LANES),
    .OFFSET_BANKS(OFFSET_BANKS),
    .BANK_LINES(BANK_LINES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .gate_rst_n(gate_rst_n),
    .test_scan_en(test_scan_en),
    .core_config_valid(core_config_valid),
    .frame_update_en(active_config.update_en),
    .s_axis_tready(s_axis_tready),
    .accept_header(accept_header),
    .accept_pixel(accept_pixel),
    .accept_window(accept_window),
    .frame_active(frame_active),
    .last_beat(last_beat),
    .request_read(request_read),
    .request_write(request_write),
    .request_table(request_table),
    .request_select(request_select),
    .request_bank(request_bank),
    .request_address(request_address),
    .request_data(request_data),
    .request_mask(request_mask),
    .return_table_valid(return_table_valid),
    .return_word(return_word),
    .bank_enable(bank_enable),
    .lanes_enable(lanes_enable),
    .update_enable(update_enable),
    .motion_enable(motion_enable),
    .corrected_valid(lane_valid[0]),
    .corrected_line(corrected_line),
    .corrected_column(corrected_column),
    .flush_start(flush_start),
    .flush_done(flush_done),
    .wb_valid(wb_valid),
    .wb_write(wb_write),
    .wb_line(wb_line),
    .wb_beat(wb_beat),
    .wb_word(wb_word),
    .core_table_request(core_table_request),
    .core_table(core_table),
    .core_table_done(core_table_done),
    .core_table_rdata(core_table_rdata),
    .bist_request(test_bist_en),
    .bist_active(bist_active),
    .bist_group(bist_group),
    .bist_done(test_bist_done),
    .bist_fail(test_bist_fail),
    .bist_fail_bits(bist_fail_bits),
    .engine_idle(engine_idle),
    .err_header(err_header),
    .err_line(err_line),
    .err_stray(err_stray),
    .core_status(core_status)
  );

  // OFFSET TABLE
  nuc_offset_net #(
    .OFFSET_BANKS(OFFSET_BANKS),
    .BANK_LINES(BANK_LINES)
  ) u_offset_net (
    .clk(clk_lanes),
    .rst_n(core_rst_n),
    .request_read(request_read),
    .request_write(request_write),
    .request_table(request_table),
    .request_select(request_select),
    .request_bank(request_bank),
    .request_address(request_address),
    .request_data(request_data),
    .request_mask(request_mask),
    .tile_select(tile_select),
    .tile_read(tile_read),
    .tile_write(tile_write),
    .tile_address(tile_address),
    .tile_data(tile_data),
    .tile_mask(tile_mask),
    .tile_read_data(tile_read_data),
    .return_frame_valid(return_frame_valid),
    .return_table_valid(return_table_valid),
    .return_word(return_word),
    .return_line(return_line),
    .return_beat(return_beat)
  );

  // A tile takes its SRAM wrapper as a plain instance, so the depth picks the tile. The 2048-word tiles stand one
  // scope down, so that nuc's tiles keep their names and both parts end their bank paths alike.
  for (genvar bank = 0; bank < ((BANK_WORDS == 1024) ? OFFSET_BANKS : 0); bank++) begin : g_bank
    nuc_offset_bank #(
      .INDEX(bank)
    ) u_bank (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_scan_en(test_scan_en),
      .gate_enable(bank_enable[bank]),
      .request_select(tile_select[bank]),
      .request_read(tile_read),
      .request_write(tile_write),
      .request_address(tile_address),
      .request_data(tile_data),
      .request_mask(tile_mask),
      .read_data(tile_read_data[bank]),
      .bist_active(bist_active),
      .bist_group(bist_group),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_address(bist_address),
      .bist_data(bist_data),
      .bist_clear(bist_clear),
      .bist_fail(bank_bist_fail[bank])
    );
  end

  if (BANK_WORDS == 2048) begin : g_bank_2048
    for (genvar bank = 0; bank < OFFSET_BANKS; bank++) begin : g_bank
      nuc_offset_bank_2048 #(
        .INDEX(bank)
      ) u_bank (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_scan_en(test_scan_en),
        .gate_enable(bank_enable[bank]),
        .request_select(tile_select[bank]),
        .request_read(tile_read),
        .request_write(tile_write),
        .request_address(tile_address),
        .request_data(tile_data),
        .request_mask(tile_mask),
        .read_data(tile_read_data[bank]),
        .bist_active(bist_active),
        .bist_group(bist_group),
        .bist_write(bist_write),
        .bist_read(bist_read),
        .bist_address(bist_address),
        .bist_data(bist_data),
        .bist_clear(bist_clear),
        .bist_fail(bank_bist_fail[bank])
      );
    end
  end

  // CORRECTION LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nuc_lane #(
      .LANES(LANES),
      .INDEX(lane)
    ) u_lane (
      .clk(clk_lanes),
      .rst_n(core_rst_n),
      .beat_data(beat_data),
      .pixel_valid(pixel_valid),
      .pixel_sub(pixel_sub),
      .drift(drift),
      .offset_word(return_word),
      .corrected_valid(lane_valid[lane]),
      .corrected_pixel(corrected_pixel[lane])
    );
  end

  // STREAM OUTPUT
  nuc_output #(
    .LANES(LANES)
  ) u_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_scan_en(test_scan_en),
    .frame_start(frame_start),
    .corrected_valid(lane_valid[0]),
    .corrected_pixel(corrected_pixel),
    .corrected_line(corrected_line),
    .corrected_column(corrected_column),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .output_taken(output_taken)
  );

  // UPDATE PATH
  nuc_update_path #(
    .LANES(LANES),
    .OFFSET_BANKS(OFFSET_BANKS)
  ) u_update_path (
    .clk_update(clk_update),
    .clk_motion(clk_motion),
    .rst_n(core_rst_n),
    .test_scan_en(test_scan_en),
    .active_config(active_config),
    .frame_start(frame_start),
    .corr_valid(lane_valid[0]),
    .corr_pixel(corrected_pixel),
    .corr_line(corrected_line),
    .corr_column(corrected_column),
    .offset_valid(return_frame_valid),
    .offset_word(return_word),
    .offset_line(return_line),
    .offset_beat(return_beat),
    .flush_start(flush_start),
    .flush_done(flush_done),
    .wb_valid(wb_valid),
    .wb_write(wb_write),
    .wb_line(wb_line),
    .wb_beat(wb_beat),
    .wb_word(wb_word),
    .bist_active(bist_active),
    .bist_group(bist_group),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address[9:0]),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(update_bist_fail)
  );

  // CHECKS
  // What an ungated unit sends into a gated one must meet an enabled gate.
  assert property (@(posedge clk) disable iff (!core_rst_n) frame_start |-> update_enable && motion_enable);
  assert property (@(posedge clk) disable iff (!core_rst_n) flush_start |-> update_enable);
  assert property (@(posedge clk) disable iff (!core_rst_n) pixel_valid |-> lanes_enable);
  assert property (@(posedge clk) disable iff (!core_rst_n) request_read |-> lanes_enable);
  assert property (@(posedge clk) disable iff (!core_rst_n)
    active_config.update_en && (lane_valid[0] || return_frame_valid) |-> update_enable && motion_enable);

  for (genvar lane = 1; lane < LANES; lane++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (!core_rst_n) lane_valid[lane] == lane_valid[0]);
  end

  // SCAN
  // Chain outputs are connected by scan stitching after placement.
  assign test_scan_out = '0;

endmodule
