// Correction lane: offset and substrate coupling removed, gain applied, rounded and clamped.
module nuc_lane #(
  parameter int LANES = 2,
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  // PIXELS
  input  logic [191:0]       beat_data,
  input  logic               pixel_valid,
  input  logic [1:0]         pixel_sub,
  input  logic signed [16:0] drift,

  // OFFSETS
  input  logic [63:0]        offset_word,

  // CORRECTED
  output logic               corrected_valid,
  output logic [15:0]        corrected_pixel
);

  logic [1:0]         position;
  logic [47:0]        pixel;

  logic               valid_select;
  logic [1:0]         sub_select;
  logic [15:0]        raw_select;
  logic [15:0]        gain_select;
  logic signed [15:0] coupling_select;

  logic               valid_partial;
  logic [1:0]         sub_partial;
  logic [15:0]        raw_partial;
  logic [15:0]        gain_partial;
  logic signed [24:0] coupling_low;
  logic signed [24:0] coupling_high;

  logic               valid_coupled;
  logic [1:0]         sub_coupled;
  logic [15:0]        raw_coupled;
  logic [15:0]        gain_coupled;
  logic signed [20:0] coupled_next;
  logic signed [20:0] coupled;

  logic               valid_remainder;
  logic [1:0]         sub_remainder;
  logic [15:0]        gain_remainder;
  logic signed [20:0] remainder;

  logic [1:0]         offset_position;
  logic signed [15:0] offset;
  logic               valid_difference;
  logic [15:0]        gain_difference;
  logic signed [20:0] difference;

  logic               valid_gain;
  logic signed [28:0] gain_low;
  logic signed [28:0] gain_high;

  logic               valid_product;
  logic signed [36:0] product;

  logic signed [22:0] rounded;

  // PIXEL SELECT (edge 1)
  assign position = 2'(INDEX) + 2'(LANES) * pixel_sub;
  assign pixel = beat_data[48 * position +: 48];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_select <= 1'b0;
      sub_select <= '0;
      raw_select <= '0;
      gain_select <= '0;
      coupling_select <= '0;
    end else begin
      valid_select <= pixel_valid;
      sub_select <= pixel_sub;
      raw_select <= pixel[15:0];
      gain_select <= pixel[31:16];
      coupling_select <= $signed(pixel[47:32]);
    end
  end

  // COUPLING PARTIAL PRODUCTS (edge 2)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_partial <= 1'b0;
      sub_partial <= '0;
      raw_partial <= '0;
      gain_partial <= '0;
      coupling_low <= '0;
      coupling_high <= '0;
    end else begin
      valid_partial <= valid_select;
      sub_partial <= sub_select;
      raw_partial <= raw_select;
      gain_partial <= gain_select;
      coupling_low <= 25'($signed({1'b0, coupling_select[7:0]}) * drift);
      coupling_high <= 25'($signed(coupling_select[15:8]) * drift);
    end
  end

  // COUPLING SUM (edge 3)
  assign coupled_next = 21'(((33'(coupling_high) <<< 8) + 33'(coupling_low)) >>> 12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_coupled <= 1'b0;
      sub_coupled <= '0;
      raw_coupled <= '0;
      gain_coupled <= '0;
      coupled <= '0;
    end else begin
      valid_coupled <= valid_partial;
      sub_coupled <= sub_partial;
      raw_coupled <= raw_partial;
      gain_coupled <= gain_partial;
      coupled <= coupled_next;
    end
  end

  // RAW MINUS COUPLING (edge 4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_remainder <= 1'b0;
      sub_remainder <= '0;
      gain_remainder <= '0;
      remainder <= '0;
    end else begin
      valid_remainder <= valid_coupled;
      sub_remainder <= sub_coupled;
      gain_remainder <= gain_coupled;
      remainder <= $signed({5'd0, raw_coupled}) - coupled;
    end
  end

  // OFFSET DIFFERENCE (edge 5)
  assign offset_position = 2'(INDEX) + 2'(LANES) * sub_remainder;
  assign offset = $signed(offset_word[16 * offset_position +: 16]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_difference <= 1'b0;
      gain_difference <= '0;
      difference <= '0;
    end else begin
      valid_difference <= valid_remainder;
      gain_difference <= gain_remainder;
      difference <= remainder - 21'(offset);
    end
  end

  // GAIN PARTIAL PRODUCTS (edge 6)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_gain <= 1'b0;
      gain_low <= '0;
      gain_high <= '0;
    end else begin
      valid_gain <= valid_difference;
      gain_low <= 29'(difference * $signed({1'b0, gain_difference[7:0]}));
      gain_high <= 29'(difference * $signed({1'b0, gain_difference[15:8]}));
    end
  end

  // GAIN SUM (edge 7)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
      product <= '0;
    end else begin
      valid_product <= valid_gain;
      product <= (37'(gain_high) <<< 8) + 37'(gain_low);
    end
  end

  // ROUND AND CLAMP (edge 8)
  assign rounded = 23'((product + 37'sd8192) >>> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_valid <= 1'b0;
      corrected_pixel <= '0;
    end else begin
      corrected_valid <= valid_product;
      if (rounded < 0) begin
        corrected_pixel <= 16'd0;
      end else if (rounded > 23'sd65535) begin
        corrected_pixel <= 16'hFFFF;
      end else begin
        corrected_pixel <= rounded[15:0];
      end
    end
  end

endmodule
