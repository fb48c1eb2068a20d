// Single-port 2048x64 SRAM macro with its BIST input stage and read compare.
module nuc_sram_1p2048x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [10:0] bist_address,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int WIDTH = 64;
  localparam int GROUPS = WIDTH / 8;

  logic              test_enable;
  logic              test_write;
  logic              test_read;
  logic [10:0]       test_address;
  logic              test_data;
  logic              test_clear;
  logic [WIDTH-1:0]  macro_read_data;
  logic              read_armed;
  logic              read_expected;
  logic              compare_armed;
  logic              compare_expected;
  logic [GROUPS-1:0] group_mismatch;

  // BIST INPUT STAGE
  // The registers in front of the macro have no reset, so that its pins change only at clock edges, also when a
  // reset asserts. This clock runs during the core reset, in which the BIST inputs are idle. A group ends with
  // idle drain cycles on a running clock, so the BIST port is off again before any functional access.
  always_ff @(posedge clk) begin
    test_enable <= bist_enable;
    test_write <= bist_enable & bist_write;
    test_read <= bist_enable & bist_read;
    test_address <= bist_address;
    test_data <= bist_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_clear <= 1'b0;
    end else begin
      test_clear <= bist_enable & bist_clear;
    end
  end

  // MACRO
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(enable & write),
    .A_REN(enable & ~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_read_data),
    .A_BM(write_mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(test_enable),
    .A_BIST_MEN(test_write | test_read),
    .A_BIST_WEN(test_write),
    .A_BIST_REN(test_read),
    .A_BIST_ADDR(test_address),
    .A_BIST_DIN({WIDTH{test_data}}),
    .A_BIST_BM({WIDTH{1'b1}})
  );

  // READ CAPTURE
  // The macro's read data arrives late in the cycle, so it goes straight into this register, which the callers
  // use as their read stage and the BIST compares from.
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // READ COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_armed <= 1'b0;
      read_expected <= 1'b0;
      compare_armed <= 1'b0;
      compare_expected <= 1'b0;
      group_mismatch <= '0;
      bist_fail <= 1'b0;
    end else begin
      read_armed <= test_read;
      read_expected <= test_data;
      compare_armed <= read_armed;
      compare_expected <= read_expected;
      for (int group = 0; group < GROUPS; group++) begin
        group_mismatch[group] <= compare_armed & (|(read_data[group*8 +: 8] ^ {8{compare_expected}}));
      end
      if (test_clear) begin
        bist_fail <= 1'b0;
      end else if (|group_mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
