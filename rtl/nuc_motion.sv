// Motion gate: 8x8 block means against the previous frame's, and the per-block update gate.
module nuc_motion
  import nuc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_scan_en,
  input  config_t                active_config,
  input  logic                   frame_start,
  input  logic                   bist_active,

  input  logic                   pixel_valid,
  input  logic [LANES-1:0][15:0] pixel,
  input  logic [7:0]             pixel_line,
  input  logic [7:0]             pixel_column,

  input  logic                   gate_advance,        // first step of a write-back line that starts a block row
  input  logic [4:0]             gate_block,
  output logic                   gate_open,

  input  logic                   bist_enable,
  input  logic                   bist_write,
  input  logic                   bist_read,
  input  logic [9:0]             bist_address,
  input  logic                   bist_data,
  input  logic                   bist_clear,
  output logic                   bist_fail
);

  localparam logic [2:0] BLOCK_LAST_GROUP = 3'(8 - LANES);
  localparam logic [9:0] FLAG_BASE = 10'd768;
  localparam logic [9:0] FLAG_HALF = 10'd48;

  logic              group_valid;
  logic [16:0]       group_sum;
  logic [7:0]        group_line;
  logic [7:0]        group_column;
  logic [16:0]       pixel_sum;

  logic              line_sum_done;
  logic [18:0]       line_sum;
  logic [7:0]        line_sum_line;
  logic [4:0]        line_sum_block;
  logic              flag_request;
  logic [4:0]        flag_request_row;

  logic              clk_block;
  logic [31:0][21:0] block_sum;
  logic [21:0]       block_total;
  logic [15:0]       mean;
  logic [4:0]        mean_block;
  logic [4:0]        mean_row;

  logic [1:0]        maintained_count;
  logic              frame_parity;
  logic              gate_allowed;
  logic [31:0]       flags_row;
  logic [31:0]       flags_next;
  logic [31:0]       flags_current;
  logic              moved;

  logic              port_enable;
  logic              port_write;
  logic [9:0]        port_address;
  logic [15:0]       port_write_data;
  logic [15:0]       port_read_data;
  logic [15:0]       read_capture;
  logic              mean_request;
  logic [2:0]        mean_read_stage;
  logic [3:0]        flag_read_stage;
  logic [1:0]        flag_write_stage;

  // GROUP SUMS
  always_comb begin
    pixel_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pixel_sum = pixel_sum + {1'b0, pixel[lane]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= pixel_valid & active_config.update_en;
    end
  end

  always_ff @(posedge clk) begin
    group_sum <= pixel_sum;
    group_line <= pixel_line;
    group_column <= pixel_column;
  end

  // LINE SUMS OF EACH BLOCK
  // The block row's flags are fetched halfway along its first line, well clear of the mean updates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_sum_done <= 1'b0;
      flag_request <= 1'b0;
      flag_request_row <= '0;
    end else begin
      line_sum_done <= group_valid & (group_column[2:0] == BLOCK_LAST_GROUP);
      flag_request <= group_valid & (group_column == 8'd128) & (group_line[2:0] == 3'd0);
      flag_request_row <= group_line[7:3];
    end
  end

  always_ff @(posedge clk) begin
    line_sum_line <= group_line;
    line_sum_block <= group_column[7:3];
    if (group_valid) begin
      line_sum <= (group_column[2:0] == 3'd0) ? 19'(group_sum) : line_sum + 19'(group_sum);
    end
  end

  // BLOCK SUMS
  // The 32 sums rotate by one at every block end, so block 0 is at the head when each line starts. They and the
  // block's mean change only at a block end, at most one cycle in four, so they take a clock gated by it.
  assign block_total = ((line_sum_line[2:0] == 3'd0) ? 22'd0 : block_sum[0]) + 22'(line_sum);

  nuc_clock_gate u_clock_gate_block (
    .clk(clk),
    .enable(line_sum_done),
    .test_enable(test_scan_en),
    .gated_clk(clk_block)
  );

  always_ff @(posedge clk_block) begin
    block_sum <= {block_total, block_sum[31:1]};
    mean <= block_total[21:6];
    mean_block <= line_sum_block;
    mean_row <= line_sum_line[7:3];
  end

  // MAINTAINED FRAMES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maintained_count <= '0;
      frame_parity <= 1'b0;
      gate_allowed <= 1'b0;
    end else if (bist_active) begin
      maintained_count <= '0;
      gate_allowed <= 1'b0;
    end else if (frame_start) begin
      if (active_config.update_en) begin
        maintained_count <= (maintained_count == 2'd2) ? 2'd2 : maintained_count + 2'd1;
        frame_parity <= ~frame_parity;
        gate_allowed <= (maintained_count == 2'd2);
      end else begin
        maintained_count <= '0;
        gate_allowed <= 1'b0;
      end
    end
  end

  // MACRO PORT
  // A block end reads its old mean one cycle later and writes the new one three cycles after that.
  // Block ends are at least four cycles apart, the two flag writes follow the last block end, and
  // the two flag reads come halfway along another line, so no two accesses meet.
  assign moved = ({1'b0, mean} > {1'b0, read_capture} + {1'b0, active_config.motion_threshold})
                 | ({1'b0, read_capture} > {1'b0, mean} + {1'b0, active_config.motion_threshold});

  assign mean_request = line_sum_done & (line_sum_line[2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_read_stage <= '0;
      flag_read_stage <= '0;
      flag_write_stage <= '0;
    end else begin
      mean_read_stage <= {mean_read_stage[1:0], mean_request};
      flag_read_stage <= {flag_read_stage[2:0], flag_request};
      flag_write_stage <= {flag_write_stage[0], mean_read_stage[2] & (mean_block == 5'd31)};
    end
  end

  // The port registers have no reset, so that the macro's pins change only at clock edges, also when a reset
  // asserts. This clock runs during the core reset, in which no access is requested.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_row <= '0;
    end else if (mean_read_stage[2]) begin
      flags_row[mean_block] <= moved;
    end
  end

  always_ff @(posedge clk) begin
    port_enable <= mean_request | flag_request | flag_read_stage[0] | mean_read_stage[2] | (|flag_write_stage);
    port_write <= mean_read_stage[2] | (|flag_write_stage);
    if (mean_read_stage[2]) begin
      port_address <= {mean_row, mean_block};
      port_write_data <= mean;
    end else if (flag_write_stage[0]) begin
      port_address <= FLAG_BASE + (frame_parity ? FLAG_HALF : 10'd0) + {4'd0, mean_row, 1'b0};
      port_write_data <= flags_row[15:0];
    end else if (flag_write_stage[1]) begin
      port_address <= port_address + 10'd1;
      port_write_data <= flags_row[31:16];
    end else if (mean_request) begin
      port_address <= {line_sum_line[7:3], line_sum_block};
    end else if (flag_request) begin
      port_address <= FLAG_BASE + (frame_parity ? 10'd0 : FLAG_HALF) + {4'd0, flag_request_row, 1'b0};
    end else if (flag_read_stage[0]) begin
      port_address <= port_address + 10'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    {3'd0, mean_request} + {3'd0, flag_request} + {3'd0, flag_read_stage[0]} + {3'd0, mean_read_stage[2]}
    + {3'd0, flag_write_stage[0]} + {3'd0, flag_write_stage[1]} <= 4'd1);

  // The wrapper's capture register loads every cycle and the macro holds its read data until the next read.
  assign read_capture = port_read_data;

  // GATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_next <= '0;
      flags_current <= '0;
    end else begin
      if (flag_read_stage[2]) begin
        flags_next[15:0] <= read_capture;
      end
      if (flag_read_stage[3]) begin
        flags_next[31:16] <= read_capture;
      end
      if (gate_advance) begin
        flags_current <= flags_next;
      end
    end
  end

  assign gate_open = active_config.motion_bypass | (gate_allowed & ~flags_current[gate_block]);

  // MACRO
  nuc_sram_1p1024x16 u_motion (
    .clk(clk),
    .rst_n(rst_n),
    .enable(port_enable),
    .write(port_write),
    .address(port_address),
    .write_data(port_write_data),
    .write_mask(16'hffff),
    .read_data(port_read_data),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

endmodule
