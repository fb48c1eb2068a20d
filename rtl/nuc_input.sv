// Pixel stream input with header decode, credit check and pixel sequencing to the lanes.
module nuc_input
  import nuc_pkg::*;
#(
  parameter int LANES = 2,
  parameter int FIFO_DEPTH = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_scan_en,

  // PIXEL STREAM
  input  logic [191:0]        s_axis_tdata,
  input  logic                s_axis_tvalid,
  input  logic                s_axis_tuser,
  input  logic                s_axis_tlast,
  output logic                s_axis_tready,

  // SEQUENCER
  input  logic                accept_window,   // next cycle is an open phase-0 slot
  input  logic                frame_active,
  input  logic                last_beat,       // next pixel beat ends its line
  output logic                accept_header,
  output logic                accept_pixel,

  // CONFIGURATION
  input  config_t             core_config,
  output config_t             active_config,
  output logic                frame_start,
  output logic signed [16:0]  drift,

  // OUTPUT CREDIT
  input  logic                output_taken,

  // LANES
  output logic [191:0]        beat_data,
  output logic                pixel_valid,
  output logic [1:0]          pixel_sub,

  // ERRORS
  output logic                err_header,
  output logic                err_line,
  output logic                err_stray
);

  localparam int SUBS = 4 / LANES;

  logic        accept;
  logic        accept_stray;
  logic [3:0]  beats_in_use;
  logic [3:0]  beats_after_accept;
  logic        credit_ok;
  logic [16:0] temperature;
  logic [16:0] reference;
  logic        reset_open;
  logic        header_slot;
  logic        header_clock;
  logic        beat_clock;

  // GATES IN RESET
  // Every gate below is also open through reset, so that its registers see clock edges while cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  // DECODE
  assign accept = s_axis_tvalid & s_axis_tready;
  assign accept_header = accept & !frame_active & s_axis_tuser;
  assign accept_stray = accept & !frame_active & !s_axis_tuser;
  assign accept_pixel = accept & frame_active;

  // CREDIT
  // Output transfers of this cycle are left out of the check, so the credit is conservative by one cycle.
  assign beats_after_accept = beats_in_use + {3'd0, accept_pixel};
  assign credit_ok = beats_after_accept < 4'(FIFO_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_in_use <= '0;
    end else if (accept_pixel != output_taken) begin
      if (accept_pixel) begin
        beats_in_use <= beats_in_use + 4'd1;
      end else begin
        beats_in_use <= beats_in_use - 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= accept_window & credit_ok;
    end
  end

  // HEADER
  assign temperature = {1'b0, s_axis_tdata[15:0]};
  assign reference = {1'b0, core_config.t_ref};

  // The gate opens in every slot that could take a header, and the stream's valid and user flags only
  // steer the multiplexer, so no input port reaches the gate's latch.
  assign header_slot = (s_axis_tready & !frame_active) | reset_open;

  nuc_clock_gate u_clock_gate_header (
    .clk(clk),
    .enable(header_slot),
    .test_enable(test_scan_en),
    .gated_clk(header_clock)
  );

  always_ff @(posedge header_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_config <= '0;
      drift <= '0;
    end else if (accept_header) begin
      active_config <= core_config;
      drift <= $signed(temperature - reference);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= accept_header;
    end
  end

  // BEAT REGISTER
  // Loads in every open slot, accepted or not; only pixel_valid marks a beat.
  nuc_clock_gate u_clock_gate_beat (
    .clk(clk),
    .enable(s_axis_tready | reset_open),
    .test_enable(test_scan_en),
    .gated_clk(beat_clock)
  );

  always_ff @(posedge beat_clock or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
    end else if (s_axis_tready) begin
      beat_data <= s_axis_tdata;
    end
  end

  // PIXEL SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_sub <= '0;
    end else if (accept_pixel) begin
      pixel_valid <= 1'b1;
      pixel_sub <= '0;
    end else if (pixel_valid && pixel_sub != 2'(SUBS - 1)) begin
      pixel_sub <= pixel_sub + 2'd1;
    end else begin
      pixel_valid <= 1'b0;
    end
  end

  // ERRORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_header <= 1'b0;
      err_line <= 1'b0;
      err_stray <= 1'b0;
    end else begin
      if (accept_pixel && s_axis_tuser) begin
        err_header <= 1'b1;
      end
      if (accept_pixel && s_axis_tlast != last_beat) begin
        err_line <= 1'b1;
      end
      if (accept_stray) begin
        err_stray <= 1'b1;
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) beats_in_use <= 4'(FIFO_DEPTH));

endmodule
