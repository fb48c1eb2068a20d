// Offset bank tile: one 2048x64 macro with its clock gate, access registers and read capture.
module nuc_offset_bank_2048 #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,
  input  logic        gate_enable,

  // BROADCAST ACCESS
  input  logic        request_select,
  input  logic        request_read,
  input  logic        request_write,
  input  logic [10:0] request_address,
  input  logic [63:0] request_data,
  input  logic [3:0]  request_mask,
  output logic [63:0] read_data,

  // BIST
  input  logic        bist_active,
  input  logic [2:0]  bist_group,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [10:0] bist_address,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        tile_clock;
  logic        access_enable;
  logic        access_write;
  logic [10:0] access_address;
  logic [63:0] access_data;
  logic [3:0]  access_mask;
  logic [63:0] access_bit_mask;
  logic        bist_enable;

  nuc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_scan_en),
    .gated_clk(tile_clock)
  );

  // ACCESS REGISTERS (edge 1)
  // No reset, so that the macro's pins change only at clock edges, also when a reset asserts. The tile's clock
  // runs during the core reset, in which no request is selected, so these load an idle access. The address, data
  // and mask load at every edge from request registers that no reset changes, so a request that a reset cuts
  // reaches the macro whole or not at all.
  always_ff @(posedge tile_clock) begin
    access_enable <= request_select & (request_read | request_write);
    access_write <= request_select & request_write;
    access_address <= request_address;
    access_data <= request_data;
    access_mask <= request_mask;
  end

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_mask
    assign access_bit_mask[16 * pixel +: 16] = {16{access_mask[pixel]}};
  end

  // MACRO (edge 2, read capture inside the wrapper at edge 3)
  assign bist_enable = bist_active & (bist_group == 3'(INDEX / 2));

  nuc_sram_1p2048x64 u_sram (
    .clk(tile_clock),
    .rst_n(rst_n),
    .enable(access_enable),
    .write(access_write),
    .address(access_address),
    .write_data(access_data),
    .write_mask(access_bit_mask),
    .read_data(read_data),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) request_select && request_write |-> gate_enable);
  assert property (@(posedge clk) disable iff (!rst_n) access_write |-> access_enable && gate_enable);
  assert property (@(posedge clk) disable iff (!rst_n) request_select && request_read |-> gate_enable);
  assert property (@(posedge clk) disable iff (!rst_n) access_enable |-> gate_enable);
  assert property (@(posedge clk) disable iff (!rst_n) !(request_select && request_read && request_write));
  assert property (@(posedge clk) !rst_n |-> !request_select);

endmodule
