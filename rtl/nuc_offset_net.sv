// Offset network: broadcast of bank accesses and AND-OR return of the selected tile's read data.
module nuc_offset_net
  import nuc_pkg::*;
#(
  parameter int OFFSET_BANKS = 12,
  parameter int BANK_LINES = 16,
  localparam int ADDRESS_BITS = $clog2(BANK_LINES * BEATS),
  localparam int BANK_BITS = 8 - $clog2(BANK_LINES)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // REQUEST (edge 0, from the sequencer)
  input  logic                          request_read,
  input  logic                          request_write,
  input  logic                          request_table,
  input  logic [OFFSET_BANKS-1:0]       request_select,
  input  logic [BANK_BITS-1:0]          request_bank,
  input  logic [ADDRESS_BITS-1:0]       request_address,
  input  logic [63:0]                   request_data,
  input  logic [3:0]                    request_mask,

  // TILES
  output logic [OFFSET_BANKS-1:0]       tile_select,
  output logic                          tile_read,
  output logic                          tile_write,
  output logic [ADDRESS_BITS-1:0]       tile_address,
  output logic [63:0]                   tile_data,
  output logic [3:0]                    tile_mask,
  input  logic [OFFSET_BANKS-1:0][63:0] tile_read_data,

  // RETURN (edge 4)
  output logic                          return_frame_valid,
  output logic                          return_table_valid,
  output logic [63:0]                   return_word,
  output logic [7:0]                    return_line,
  output logic [5:0]                    return_beat
);

  logic                    read_tile;
  logic                    table_tile;
  logic [BANK_BITS-1:0]    bank_tile;
  logic [ADDRESS_BITS-1:0] address_tile;
  logic [OFFSET_BANKS-1:0] select_tile;

  logic                    read_macro;
  logic                    table_macro;
  logic [BANK_BITS-1:0]    bank_macro;
  logic [ADDRESS_BITS-1:0] address_macro;
  logic [OFFSET_BANKS-1:0] select_macro;

  logic                    read_capture;
  logic                    table_capture;
  logic [BANK_BITS-1:0]    bank_capture;
  logic [ADDRESS_BITS-1:0] address_capture;
  logic [OFFSET_BANKS-1:0] select_capture;

  logic [63:0]             gathered;

  // BROADCAST
  // Address, data and mask are registered at each tile, not here.
  assign tile_select = request_select;
  assign tile_read = request_read;
  assign tile_write = request_write;
  assign tile_address = request_address;
  assign tile_data = request_data;
  assign tile_mask = request_mask;

  // READ SELECT PIPELINE (edges 1 to 3)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tile <= 1'b0;
      select_tile <= '0;
      read_macro <= 1'b0;
      select_macro <= '0;
      read_capture <= 1'b0;
      select_capture <= '0;
    end else begin
      read_tile <= request_read;
      select_tile <= request_read ? request_select : '0;
      read_macro <= read_tile;
      select_macro <= select_tile;
      read_capture <= read_macro;
      select_capture <= select_macro;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_tile <= 1'b0;
      bank_tile <= '0;
      address_tile <= '0;
    end else if (request_read) begin
      table_tile <= request_table;
      bank_tile <= request_bank;
      address_tile <= request_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_macro <= 1'b0;
      bank_macro <= '0;
      address_macro <= '0;
    end else if (read_tile) begin
      table_macro <= table_tile;
      bank_macro <= bank_tile;
      address_macro <= address_tile;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_capture <= 1'b0;
      bank_capture <= '0;
      address_capture <= '0;
    end else if (read_macro) begin
      table_capture <= table_macro;
      bank_capture <= bank_macro;
      address_capture <= address_macro;
    end
  end

  // AND-OR RETURN (edge 4)
  always_comb begin
    gathered = '0;
    for (int bank = 0; bank < OFFSET_BANKS; bank++) begin
      gathered = gathered | (tile_read_data[bank] & {64{select_capture[bank]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_frame_valid <= 1'b0;
      return_table_valid <= 1'b0;
    end else begin
      return_frame_valid <= read_capture & !table_capture;
      return_table_valid <= read_capture & table_capture;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_word <= '0;
      return_line <= '0;
      return_beat <= '0;
    end else if (read_capture) begin
      return_word <= gathered;
      return_line <= {bank_capture, address_capture[ADDRESS_BITS-1:6]};
      return_beat <= address_capture[5:0];
    end
  end

endmodule
