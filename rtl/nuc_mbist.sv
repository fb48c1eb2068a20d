// March C- sequencer that tests the macros through their BIST ports, a bank pair at a time, then the small macros.
module nuc_mbist
  import nuc_pkg::*;
#(
  parameter int OFFSET_BANKS = 12,
  parameter int BANK_LINES = 16,
  localparam int ADDRESS_BITS = $clog2(BANK_LINES * BEATS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    bist_request,
  input  logic                    engine_idle,
  output logic                    bist_active,
  output logic [2:0]              bist_group,
  output logic                    bist_write,
  output logic                    bist_read,
  output logic [ADDRESS_BITS-1:0] bist_address,
  output logic                    bist_data,
  output logic                    bist_clear,
  input  logic [15:0]             bist_fail_bits,
  output logic                    bist_done,
  output logic                    bist_fail
);

  localparam logic [2:0] LAST_GROUP = 3'(OFFSET_BANKS / 2);
  localparam logic [ADDRESS_BITS-1:0] BANK_LAST_ADDRESS = ADDRESS_BITS'(BANK_LINES * BEATS - 1);
  localparam logic [ADDRESS_BITS-1:0] SMALL_LAST_ADDRESS = ADDRESS_BITS'(1023);
  localparam logic [3:0] SETTLE_LAST = 4'd7;
  localparam logic [3:0] CLEAR_CYCLE = 4'd6;
  localparam logic [3:0] DRAIN_LAST = 4'd7;

  // March C- elements in order
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_ZERO_ONE = 3'd1;
  localparam logic [2:0] UP_ONE_ZERO = 3'd2;
  localparam logic [2:0] DOWN_ZERO_ONE = 3'd3;
  localparam logic [2:0] DOWN_ONE_ZERO = 3'd4;
  localparam logic [2:0] READ_ZERO = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    MARCH,
    DRAIN,
    DONE
  } state_t;

  state_t     state;
  logic [3:0] count;
  logic [2:0] element;
  logic       second_op;
  logic       pace;
  logic       two_ops;
  logic       descending;
  logic       element_end;
  logic       address_end;

  logic [ADDRESS_BITS-1:0] last_address;

  // OPERATION DECODE
  // The last group, the small macros, marches over 1024 addresses whatever the bank depth.
  assign last_address = (bist_group == LAST_GROUP) ? SMALL_LAST_ADDRESS : BANK_LAST_ADDRESS;
  assign two_ops = (element != WRITE_ZERO) & (element != READ_ZERO);
  assign descending = (element == DOWN_ZERO_ONE) | (element == DOWN_ONE_ZERO);
  assign address_end = descending ? (bist_address == '0) : (bist_address == last_address);
  assign element_end = address_end & (second_op | ~two_ops);

  assign bist_active = (state != IDLE);
  assign bist_clear = (state == SETTLE) & (count == CLEAR_CYCLE);
  assign bist_write = (state == MARCH) & pace & ((element == WRITE_ZERO) | (two_ops & second_op));
  assign bist_read = (state == MARCH) & pace & ((element == READ_ZERO) | (two_ops & ~second_op));

  always_comb begin
    case (element)
      UP_ZERO_ONE: bist_data = second_op;
      DOWN_ZERO_ONE: bist_data = second_op;
      UP_ONE_ZERO: bist_data = ~second_op;
      DOWN_ONE_ZERO: bist_data = ~second_op;
      default: bist_data = 1'b0;
    endcase
  end

  // PACE
  // One operation every other cycle keeps a pair of banks at the access rate of one bank, below the macro
  // power of a full-load frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pace <= 1'b0;
    end else begin
      pace <= (state == MARCH) & ~pace;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      bist_group <= '0;
      element <= WRITE_ZERO;
      second_op <= 1'b0;
      bist_address <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          bist_done <= 1'b0;
          bist_fail <= 1'b0;
          if (bist_request & engine_idle) begin
            state <= SETTLE;
            count <= '0;
            bist_group <= '0;
          end
        end

        SETTLE: begin
          count <= count + 4'd1;
          element <= WRITE_ZERO;
          second_op <= 1'b0;
          bist_address <= '0;
          if (!bist_request) begin
            state <= DRAIN;
            count <= '0;
          end else if (count == SETTLE_LAST) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          if (!bist_request) begin
            state <= DRAIN;
            count <= '0;
          end else if (pace) begin
            second_op <= two_ops & ~second_op;
            if (element_end & (element == READ_ZERO)) begin
              state <= DRAIN;
              count <= '0;
            end else if (element_end) begin
              element <= element + 3'd1;
              if ((element == UP_ONE_ZERO) | (element == DOWN_ZERO_ONE)) begin
                bist_address <= last_address;
              end else begin
                bist_address <= '0;
              end
            end else if (second_op | ~two_ops) begin
              if (descending) begin
                bist_address <= bist_address - ADDRESS_BITS'(1);
              end else begin
                bist_address <= bist_address + ADDRESS_BITS'(1);
              end
            end
          end
        end
        DRAIN: begin
          count <= count + 4'd1;
          if (count == DRAIN_LAST) begin
            count <= '0;
            if (!bist_request) begin
              state <= IDLE;
            end else if (bist_group == LAST_GROUP) begin
              state <= DONE;
              bist_done <= 1'b1;
              bist_fail <= |bist_fail_bits;
            end else begin
              state <= SETTLE;
              bist_group <= bist_group + 3'd1;
            end
          end
        end

        DONE: begin
          if (!bist_request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
