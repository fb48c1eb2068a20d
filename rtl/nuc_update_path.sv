// Offset update path: line buffers, update lanes, LFSR, motion gate and write-back words.
module nuc_update_path
  import nuc_pkg::*;
#(
  parameter int LANES = 2,
  parameter int OFFSET_BANKS = 12
) (
  input  logic                   clk_update,
  input  logic                   clk_motion,
  input  logic                   rst_n,
  input  logic                   test_scan_en,
  input  config_t                active_config,
  input  logic                   frame_start,
  input  logic                   corr_valid,
  input  logic [LANES-1:0][15:0] corr_pixel,
  input  logic [7:0]             corr_line,
  input  logic [7:0]             corr_column,
  input  logic                   offset_valid,
  input  logic [63:0]            offset_word,
  input  logic [7:0]             offset_line,
  input  logic [5:0]             offset_beat,
  input  logic                   flush_start,
  output logic                   flush_done,
  output logic                   wb_valid,
  output logic                   wb_write,
  output logic [7:0]             wb_line,
  output logic [5:0]             wb_beat,
  output logic [63:0]            wb_word,
  input  logic                   bist_active,
  input  logic [2:0]             bist_group,
  input  logic                   bist_write,
  input  logic                   bist_read,
  input  logic [9:0]             bist_address,
  input  logic                   bist_data,
  input  logic                   bist_clear,
  output logic [3:0]             bist_fail
);

  localparam int STAGES = 5;
  localparam int RANDOM_STAGE = 3;
  localparam int LAST_COLUMN = 256 - LANES;
  localparam logic [7:0] FLUSH_LINE = 8'(LINES);
  localparam logic [15:0] LFSR_SEED = 16'hACE1;
  localparam logic [15:0] LFSR_MASK = 16'hB400;
  localparam logic [2:0] BIST_GROUP_UPDATE = 3'(OFFSET_BANKS / 2);

  typedef struct packed {
    logic [7:0] line;
    logic [7:0] column;
    logic       gate;
  } step_tag_t;

  logic                   flush_running;
  logic [7:0]             flush_column;
  logic                   group_valid;
  logic [LANES-1:0][15:0] group_pixel;
  logic [7:0]             group_line;
  logic [7:0]             group_column;

  logic                   step_valid;
  logic [LANES+1:0][15:0] step_top;
  logic [LANES+1:0][15:0] step_middle;
  logic [LANES+1:0][15:0] step_bottom;
  logic [7:0]             step_line;
  logic [7:0]             step_column;
  logic                   step_cut_top;
  logic                   step_cut_bottom;
  logic                   step_cut_left;
  logic                   step_cut_right;

  logic [STAGES-1:1]      stage_valid;
  logic [7:0]             first_line;
  logic [7:0]             first_column;
  step_tag_t [STAGES:2]   stage_tag;
  logic                   gate_advance;
  logic                   gate_open;
  logic                   offset_read;
  logic [7:0]             offset_read_address;
  logic [31:0]            offset_read_data;

  logic [15:0]            lfsr;
  logic [LANES:0][15:0]   lfsr_chain;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][15:0] lane_offset;
  logic [LANES-1:0][15:0] lane_result;
  logic [63-16*LANES:0]   word_low;
  logic                   last_write_back;
  logic                   update_bist;

  // INPUT AND FLUSH LINE
  // After the frame's last line a flush line of 256 columns below the frame moves line 191 out.
  always_ff @(posedge clk_update or negedge rst_n) begin
    if (!rst_n) begin
      flush_running <= 1'b0;
      flush_column <= '0;
    end else if (flush_start && active_config.update_en) begin
      flush_running <= 1'b1;
      flush_column <= 8'(LANES);
    end else if (flush_running) begin
      flush_running <= (flush_column != 8'(LAST_COLUMN));
      flush_column <= flush_column + 8'(LANES);
    end
  end

  always_ff @(posedge clk_update or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= (corr_valid | flush_start | flush_running) & active_config.update_en;
    end
  end

  always_ff @(posedge clk_update) begin
    group_pixel <= corr_pixel;
    group_line <= (flush_start | flush_running) ? FLUSH_LINE : corr_line;
    group_column <= flush_running ? flush_column : (flush_start ? 8'd0 : corr_column);
  end

  // LINE BUFFERS AND WINDOW
  assign update_bist = bist_active & (bist_group == BIST_GROUP_UPDATE);

  nuc_line_buffer #(
    .LANES(LANES)
  ) u_line_buffer (
    .clk(clk_update),
    .rst_n(rst_n),
    .pixel_valid(group_valid),
    .pixel(group_pixel),
    .pixel_line(group_line),
    .pixel_column(group_column),
    .step_valid(step_valid),
    .step_top(step_top),
    .step_middle(step_middle),
    .step_bottom(step_bottom),
    .step_line(step_line),
    .step_column(step_column),
    .step_cut_top(step_cut_top),
    .step_cut_bottom(step_cut_bottom),
    .step_cut_left(step_cut_left),
    .step_cut_right(step_cut_right),
    .offset_valid(offset_valid),
    .offset_word(offset_word),
    .offset_line(offset_line),
    .offset_beat(offset_beat),
    .offset_read(offset_read),
    .offset_read_address(offset_read_address),
    .offset_read_data(offset_read_data),
    .bist_enable(update_bist),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2:0])
  );

  // STEP TAGS
  // The gate flags advance at the first step of a block row and are looked up one stage later.
  assign gate_advance = step_valid & (step_column == 8'd0) & (step_line[2:0] == 3'd0);

  always_ff @(posedge clk_update or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:1], step_valid};
    end
  end

  always_ff @(posedge clk_update) begin
    first_line <= step_line;
    first_column <= step_column;
    stage_tag[2].line <= first_line;
    stage_tag[2].column <= first_column;
    stage_tag[2].gate <= gate_open;
    for (int stage = 3; stage <= STAGES; stage++) begin
      stage_tag[stage] <= stage_tag[stage-1];
    end
  end

  // OFFSET READ FOR THE LANES
  // The word lands in its capture register three cycles later, when the lanes add it.
  assign offset_read = stage_valid[1];
  assign offset_read_address = {first_line[0], first_column[7:1]};

  // UPDATE LFSR
  // Lane 0 takes the state after one step and lane 1 after two, as in raster order.
  assign lfsr_chain[0] = lfsr;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lfsr
    assign lfsr_chain[lane+1] = (lfsr_chain[lane] >> 1) ^ (lfsr_chain[lane][0] ? LFSR_MASK : 16'h0000);
  end

  always_ff @(posedge clk_update or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= LFSR_SEED;
    end else if (stage_valid[RANDOM_STAGE]) begin
      lfsr <= lfsr_chain[LANES];
    end
  end

  // UPDATE LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0][15:0] neighbour;
    logic [7:0]       neighbour_valid;

    assign neighbour[0] = step_top[lane];
    assign neighbour[1] = step_top[lane+1];
    assign neighbour[2] = step_top[lane+2];
    assign neighbour[3] = step_middle[lane];
    assign neighbour[4] = step_middle[lane+2];
    assign neighbour[5] = step_bottom[lane];
    assign neighbour[6] = step_bottom[lane+1];
    assign neighbour[7] = step_bottom[lane+2];

    assign neighbour_valid[0] = ~step_cut_top & ~(step_cut_left & (lane == 0));
    assign neighbour_valid[1] = ~step_cut_top;
    assign neighbour_valid[2] = ~step_cut_top & ~(step_cut_right & (lane == LANES - 1));
    assign neighbour_valid[3] = ~(step_cut_left & (lane == 0));
    assign neighbour_valid[4] = ~(step_cut_right & (lane == LANES - 1));
    assign neighbour_valid[5] = ~step_cut_bottom & ~(step_cut_left & (lane == 0));
    assign neighbour_valid[6] = ~step_cut_bottom;
    assign neighbour_valid[7] = ~step_cut_bottom & ~(step_cut_right & (lane == LANES - 1));

    if (LANES == 2) begin : g_pair
      assign lane_offset[lane] = offset_read_data[16*lane +: 16];
    end else begin : g_single
      assign lane_offset[lane] = stage_tag[STAGES-1].column[0] ? offset_read_data[31:16] : offset_read_data[15:0];
    end

    nuc_update u_update (
      .clk(clk_update),
      .rst_n(rst_n),
      .in_valid(step_valid),
      .center(step_middle[lane+1]),
      .neighbour(neighbour),
      .neighbour_valid(neighbour_valid),
      .edge_threshold(active_config.edge_threshold),
      .update_rate(active_config.update_rate),
      .random(lfsr_chain[lane+1]),
      .offset(lane_offset[lane]),
      .out_valid(lane_valid[lane]),
      .new_offset(lane_result[lane])
    );
  end

  // WRITE-BACK WORDS
  if (LANES == 2) begin : g_word_pair
    always_ff @(posedge clk_update) begin
      if (lane_valid[0] && stage_tag[STAGES].column[1] == 1'b0) begin
        word_low <= lane_result;
      end
    end
  end else begin : g_word_single
    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      always_ff @(posedge clk_update) begin
        if (lane_valid[0] && stage_tag[STAGES].column[1:0] == 2'(slot)) begin
          word_low[16*slot +: 16] <= lane_result;
        end
      end
    end
  end

  assign wb_valid = lane_valid[0] & (stage_tag[STAGES].column[1:0] == 2'(4 - LANES));
  assign wb_write = wb_valid & stage_tag[STAGES].gate;
  assign wb_line = stage_tag[STAGES].line;
  assign wb_beat = stage_tag[STAGES].column[7:2];
  assign wb_word = {lane_result, word_low};

  // FLUSH DONE
  // In a frame without update the clock of this path is stopped, so the flush ends at once.
  always_ff @(posedge clk_update or negedge rst_n) begin
    if (!rst_n) begin
      last_write_back <= 1'b0;
    end else begin
      last_write_back <= wb_valid & (wb_line == 8'(LINES - 1)) & (wb_beat == 6'(BEATS - 1));
    end
  end

  assign flush_done = active_config.update_en ? last_write_back : flush_start;

  // MOTION GATE
  nuc_motion #(
    .LANES(LANES)
  ) u_motion (
    .clk(clk_motion),
    .rst_n(rst_n),
    .test_scan_en(test_scan_en),
    .active_config(active_config),
    .frame_start(frame_start),
    .bist_active(bist_active),
    .pixel_valid(corr_valid),
    .pixel(corr_pixel),
    .pixel_line(corr_line),
    .pixel_column(corr_column),
    .gate_advance(gate_advance),
    .gate_block(first_column[7:3]),
    .gate_open(gate_open),
    .bist_enable(update_bist),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3])
  );

endmodule
