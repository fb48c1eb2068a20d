// Line buffers of corrected pixels and offsets, and the 3-line window of the update steps.
module nuc_line_buffer
  import nuc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   pixel_valid,
  input  logic [LANES-1:0][15:0] pixel,
  input  logic [7:0]             pixel_line,          // 192 is the flush line below the frame
  input  logic [7:0]             pixel_column,

  output logic                   step_valid,
  output logic [LANES+1:0][15:0] step_top,
  output logic [LANES+1:0][15:0] step_middle,
  output logic [LANES+1:0][15:0] step_bottom,
  output logic [7:0]             step_line,
  output logic [7:0]             step_column,         // column of the first centre
  output logic                   step_cut_top,
  output logic                   step_cut_bottom,
  output logic                   step_cut_left,
  output logic                   step_cut_right,

  input  logic                   offset_valid,
  input  logic [63:0]            offset_word,
  input  logic [7:0]             offset_line,
  input  logic [5:0]             offset_beat,
  input  logic                   offset_read,
  input  logic [7:0]             offset_read_address,
  output logic [31:0]            offset_read_data,

  input  logic                   bist_enable,
  input  logic                   bist_write,
  input  logic                   bist_read,
  input  logic [9:0]             bist_address,
  input  logic                   bist_data,
  input  logic                   bist_clear,
  output logic [2:0]             bist_fail            // lb_offset, lb_odd, lb_even
);

  localparam int LAST_COLUMN = 256 - LANES;
  localparam logic [7:0] FLUSH_LINE = 8'(LINES);

  typedef struct packed {
    logic [LANES-1:0][15:0] pixel;
    logic [7:0]             line;
    logic [7:0]             column;
  } group_t;

  logic                     valid_2;
  logic                     valid_3;
  logic                     valid_4;
  group_t                   group_2;
  group_t                   group_3;
  group_t                   group_4;

  logic [1:0]               read_enable;
  logic [1:0][7:0]          read_address;
  logic [1:0][31:0]         read_data;
  logic [1:0][31:0]         read_capture;
  logic [1:0]               write_enable;
  logic [1:0][7:0]          write_address;
  logic [1:0][31:0]         write_data;

  logic [LANES-1:0][15:0]   arrive_top;
  logic [LANES-1:0][15:0]   arrive_middle;
  logic [LANES:0][15:0]     window_top;
  logic [LANES:0][15:0]     window_middle;
  logic [LANES:0][15:0]     window_bottom;
  logic [7:0]               window_line;
  logic                     end_pending;
  logic                     fire_group;
  logic                     fire_end;
  logic [7:0]               center_line;

  logic                     offset_write_enable;
  logic [7:0]               offset_write_address;
  logic [31:0]              offset_write_data;
  logic                     offset_high_pending;
  logic [31:0]              offset_high_data;
  logic [7:0]               offset_high_address;
  logic                     offset_read_enable;
  logic [7:0]               offset_read_port;
  logic [31:0]              offset_read_raw;

  // PIXEL DELAY TO THE READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_2 <= pixel_valid;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    group_2.pixel <= pixel;
    group_2.line <= pixel_line;
    group_2.column <= pixel_column;
    group_3 <= group_2;
    group_4 <= group_3;
  end

  // PIXEL LINE MACROS
  // The registers in front of the macros have no reset, so that their pins change only at clock edges, also
  // when a reset asserts. This clock runs during the core reset, in which their inputs are idle.
  // Macro 0 holds even columns and macro 1 odd ones, one word {line y-2, line y-1} a column. With
  // two lanes each macro serves its own lane; with one, the column's parity picks the macro.
  // Each column is written three cycles after its read, so a read never meets a write of its address.
  for (genvar side = 0; side < 2; side++) begin : g_side
    localparam int LANE = (LANES == 2) ? side : 0;

    assign read_capture[side] = read_data[side];

    always_ff @(posedge clk) begin
      read_enable[side] <= pixel_valid & ((LANES == 2) | (pixel_column[0] == side[0]));
      write_enable[side] <= valid_4 & (group_4.line != FLUSH_LINE) & ((LANES == 2) | (group_4.column[0] == side[0]));
      read_address[side] <= {1'b0, pixel_column[7:1]};
      write_address[side] <= {1'b0, group_4.column[7:1]};
      write_data[side] <= {read_capture[side][15:0], group_4.pixel[LANE]};
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      arrive_top[lane] = read_capture[group_4.column[0] ^ lane[0]][31:16];
      arrive_middle[lane] = read_capture[group_4.column[0] ^ lane[0]][15:0];
    end
  end

  // WINDOW
  // A step takes the stored columns and the first arriving one. The last step of a line fires
  // one cycle after the line's last group, whether or not the next line has begun.
  assign fire_group = valid_4 & (group_4.column != 8'd0) & (group_4.line != 8'd0);
  assign fire_end = end_pending;
  assign center_line = fire_end ? window_line - 8'd1 : group_4.line - 8'd1;

  always_ff @(posedge clk) begin
    if (valid_4) begin
      window_top <= {arrive_top, window_top[LANES]};
      window_middle <= {arrive_middle, window_middle[LANES]};
      window_bottom <= {group_4.pixel, window_bottom[LANES]};
      window_line <= group_4.line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
    end else begin
      end_pending <= valid_4 & (group_4.column == 8'(LAST_COLUMN)) & (group_4.line != 8'd0);
    end
  end

  assign step_valid = fire_group | fire_end;
  assign step_top = {arrive_top[0], window_top};
  assign step_middle = {arrive_middle[0], window_middle};
  assign step_bottom = {group_4.pixel[0], window_bottom};
  assign step_line = center_line;
  assign step_column = fire_end ? 8'(LAST_COLUMN) : group_4.column - 8'(LANES);
  assign step_cut_top = (center_line == 8'd0);
  assign step_cut_bottom = (center_line == FLUSH_LINE - 8'd1);
  assign step_cut_left = ~fire_end & (group_4.column == 8'(LANES));
  assign step_cut_right = fire_end;

  // OFFSET WORD WRITES
  // The 64-bit word goes in as two halves on consecutive cycles, into the half of the line's parity.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_high_pending <= 1'b0;
    end else begin
      offset_high_pending <= offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    offset_write_enable <= offset_valid | offset_high_pending;
    offset_high_address <= {offset_line[0], offset_beat, 1'b1};
    offset_high_data <= offset_word[63:32];
    if (offset_valid) begin
      offset_write_address <= {offset_line[0], offset_beat, 1'b0};
      offset_write_data <= offset_word[31:0];
    end else begin
      offset_write_address <= offset_high_address;
      offset_write_data <= offset_high_data;
    end
  end

  // OFFSET WORD READS
  always_ff @(posedge clk) begin
    offset_read_enable <= offset_read;
    offset_read_port <= offset_read_address;
  end

  assign offset_read_data = offset_read_raw;

  // HAZARDS
  // A read and a write of one address in the same cycle return undefined data.
  for (genvar side = 0; side < 2; side++) begin : g_collision
    assert property (@(posedge clk) disable iff (!rst_n)
      !(read_enable[side] && write_enable[side] && read_address[side] == write_address[side]));
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(offset_read_enable && offset_write_enable && offset_read_port == offset_write_address));

  assert property (@(posedge clk) disable iff (!rst_n) !(offset_valid && offset_high_pending));

  // MACROS
  nuc_sram_2p256x32 u_lb_even (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(write_enable[0]),
    .write_address(write_address[0]),
    .write_data(write_data[0]),
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .read_data(read_data[0]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  nuc_sram_2p256x32 u_lb_odd (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(write_enable[1]),
    .write_address(write_address[1]),
    .write_data(write_data[1]),
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .read_data(read_data[1]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  nuc_sram_2p256x32 u_lb_offset (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(offset_write_enable),
    .write_address(offset_write_address),
    .write_data(offset_write_data),
    .read_enable(offset_read_enable),
    .read_address(offset_read_port),
    .read_data(offset_read_raw),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2])
  );

endmodule
