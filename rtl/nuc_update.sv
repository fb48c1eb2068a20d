// Offset update of one pixel from its 3x3 window, in five pipeline stages.
module nuc_update (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [15:0]      center,
  input  logic [7:0][15:0] neighbour,
  input  logic [7:0]       neighbour_valid,
  input  logic [15:0]      edge_threshold,
  input  logic [5:0]       update_rate,
  input  logic [15:0]      random,          // LFSR state, three cycles after in_valid
  input  logic [15:0]      offset,          // stored offset, four cycles after in_valid
  output logic             out_valid,
  output logic [15:0]      new_offset
);

  localparam int STAGES = 5;

  logic [STAGES:1]          valid;
  logic [16:0]              upper_bound;
  logic [15:0]              lower_bound;
  logic [7:0]               take;
  logic [3:0]               count_next;
  logic [7:0][15:0]         taken;
  logic [3:0][16:0]         pair_sum_1;
  logic [15:0]              center_1;
  logic [3:0]               count_1;
  logic [20:0]              reciprocal;
  logic [19:0]              residual_2;
  logic [25:0]              factor_2;
  logic [32:0]              product_low_3;
  logic [30:0]              product_high_3;
  logic [43:0]              rounded_sum;
  logic [15:0]              delta_4;
  logic [16:0]              offset_sum;

  // VALID CHAIN
  // Stage registers load every cycle, and the chain marks those that hold a step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  // STAGE 1: NEIGHBOURS WITHIN THE EDGE THRESHOLD, PAIR SUMS
  assign upper_bound = {1'b0, center} + {1'b0, edge_threshold};
  assign lower_bound = (center > edge_threshold) ? center - edge_threshold : 16'd0;

  always_comb begin
    count_next = '0;
    for (int index = 0; index < 8; index++) begin
      take[index] = neighbour_valid[index]
                    & ({1'b0, neighbour[index]} <= upper_bound)
                    & (neighbour[index] >= lower_bound);
      taken[index] = take[index] ? neighbour[index] : 16'd0;
      count_next = count_next + {3'b000, take[index]};
    end
  end

  always_ff @(posedge clk) begin
    center_1 <= center;
    count_1 <= count_next;
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum_1[pair] <= {1'b0, taken[2*pair]} + {1'b0, taken[2*pair+1]};
    end
  end

  // STAGE 2: RESIDUAL AND RECIPROCAL TIMES RATE
  always_comb begin
    case (count_1)
      4'd1: reciprocal = 21'd1048576;
      4'd2: reciprocal = 21'd524288;
      4'd3: reciprocal = 21'd349525;
      4'd4: reciprocal = 21'd262144;
      4'd5: reciprocal = 21'd209715;
      4'd6: reciprocal = 21'd174763;
      4'd7: reciprocal = 21'd149797;
      4'd8: reciprocal = 21'd131072;
      default: reciprocal = 21'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    residual_2 <= (count_1[0] ? {4'd0, center_1} : 20'd0)
                  + (count_1[1] ? {3'd0, center_1, 1'd0} : 20'd0)
                  + (count_1[2] ? {2'd0, center_1, 2'd0} : 20'd0)
                  + (count_1[3] ? {1'd0, center_1, 3'd0} : 20'd0)
                  - {3'd0, pair_sum_1[0]} - {3'd0, pair_sum_1[1]} - {3'd0, pair_sum_1[2]} - {3'd0, pair_sum_1[3]};
    factor_2 <= {5'd0, reciprocal} * {20'd0, update_rate};
  end

  // STAGE 3: RESIDUAL TIMES FACTOR, TWO HALVES
  // d * (recip[k] * rate) is exactly the specification's scaled, and |scaled| < 2^42 fits in 44 bits.
  always_ff @(posedge clk) begin
    product_low_3 <= $signed(residual_2) * $signed({1'b0, factor_2[12:0]});
    product_high_3 <= $signed(residual_2) * $signed({1'b0, factor_2[25:13]});
  end

  // STAGE 4: STOCHASTIC ROUNDING
  assign rounded_sum = {{11{product_low_3[32]}}, product_low_3} + {product_high_3, 13'd0} + {16'd0, random, 12'd0};

  always_ff @(posedge clk) begin
    delta_4 <= rounded_sum[43:28];
  end

  // STAGE 5: SATURATING OFFSET SUM
  assign offset_sum = {offset[15], offset} + {delta_4[15], delta_4};

  always_ff @(posedge clk) begin
    if (!offset_sum[16] && offset_sum[15]) begin
      new_offset <= 16'h7fff;
    end else if (offset_sum[16] && !offset_sum[15]) begin
      new_offset <= 16'h8000;
    end else begin
      new_offset <= offset_sum[15:0];
    end
  end

  assign out_valid = valid[STAGES];

endmodule
