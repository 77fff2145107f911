// Pile-up and efficiency correction of one bin per cycle.
// The first stage forms h * N, eight stages of a restoring divider then take
// two quotient bits each against S, and two stages multiply by the factor.
// We catch a quotient of 0xFFFF or more from the top twelve product bits and
// the final quotient, so the divider only ever holds a remainder below S.
// A positive S never exceeds N, which is why a 16-bit divisor is enough.
module rgs_lane
  import rgs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic        [11:0] in_count,
  input  logic signed [18:0] in_survival,
  input  logic        [15:0] in_shots,
  input  logic        [15:0] in_factor,
  output logic               out_valid,
  output logic        [15:0] out_value,
  output logic               out_nodata_hit
);

  localparam int LANE_LATENCY = 11;
  localparam int DIVIDE_STAGES = LANE_LATENCY - 3;

  // One restoring step, valid while the remainder is below the divisor
  function automatic logic [16:0] divide_step(
    input logic [15:0] remainder,
    input logic        next_bit,
    input logic [15:0] divisor
  );
    logic [16:0] shifted;
    logic [16:0] difference;
    shifted = {remainder, next_bit};
    difference = shifted - {1'b0, divisor};
    if (difference[16])
      return {1'b0, shifted[15:0]};
    return {1'b1, difference[15:0]};
  endfunction

  // Product
  logic        survival_positive;
  logic        product_valid;
  logic        product_positive;
  logic [27:0] product;
  logic [15:0] product_divisor;
  logic [15:0] product_factor;

  assign survival_positive = !in_survival[18] && (in_survival[17:0] != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_positive <= 1'b0;
      product <= '0;
      product_divisor <= '0;
      product_factor <= '0;
      out_nodata_hit <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_positive <= survival_positive;
      product <= in_count * in_shots;
      product_divisor <= in_survival[15:0];
      product_factor <= in_factor;
      out_nodata_hit <= in_valid && !survival_positive && (in_count != '0);
    end
  end

  // Divider
  // bits holds the dividend bits still to come at the top and the quotient
  // bits found so far at the bottom, so it stays 16 bits wide throughout.
  logic        stage_valid     [DIVIDE_STAGES];
  logic        stage_positive  [DIVIDE_STAGES];
  logic        stage_overflow  [DIVIDE_STAGES];
  logic [15:0] stage_remainder [DIVIDE_STAGES-1];
  logic [15:0] stage_bits      [DIVIDE_STAGES];
  logic [15:0] stage_divisor   [DIVIDE_STAGES-1];
  logic [15:0] stage_factor    [DIVIDE_STAGES];

  for (genvar s = 0; s < DIVIDE_STAGES; s++) begin : g_divide
    logic        valid_in;
    logic        positive_in;
    logic        overflow_in;
    logic [15:0] remainder_in;
    logic [15:0] bits_in;
    logic [15:0] divisor_in;
    logic [15:0] factor_in;
    logic [16:0] first;
    logic        second_bit;

    if (s == 0) begin : g_first
      assign valid_in = product_valid;
      assign positive_in = product_positive;
      assign overflow_in = {4'b0, product[27:16]} >= product_divisor;
      assign remainder_in = {4'b0, product[27:16]};
      assign bits_in = product[15:0];
      assign divisor_in = product_divisor;
      assign factor_in = product_factor;
    end else begin : g_next
      assign valid_in = stage_valid[s-1];
      assign positive_in = stage_positive[s-1];
      assign overflow_in = stage_overflow[s-1];
      assign remainder_in = stage_remainder[s-1];
      assign bits_in = stage_bits[s-1];
      assign divisor_in = stage_divisor[s-1];
      assign factor_in = stage_factor[s-1];
    end

    assign first = divide_step(remainder_in, bits_in[15], divisor_in);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
        stage_positive[s] <= 1'b0;
        stage_overflow[s] <= 1'b0;
        stage_bits[s] <= '0;
        stage_factor[s] <= '0;
      end else begin
        stage_valid[s] <= valid_in;
        stage_positive[s] <= positive_in;
        stage_overflow[s] <= overflow_in;
        stage_bits[s] <= {bits_in[13:0], first[16], second_bit};
        stage_factor[s] <= factor_in;
      end
    end

    // The last stage passes on only the quotient
    if (s < DIVIDE_STAGES - 1) begin : g_carry
      logic [16:0] second;

      assign second = divide_step(first[15:0], bits_in[14], divisor_in);
      assign second_bit = second[16];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_remainder[s] <= '0;
          stage_divisor[s] <= '0;
        end else begin
          stage_remainder[s] <= second[15:0];
          stage_divisor[s] <= divisor_in;
        end
      end
    end else begin : g_last
      assign second_bit = {first[15:0], bits_in[14]} >= {1'b0, divisor_in};
    end
  end

  // Factor, partial products
  logic [15:0] quotient;
  logic [15:0] corrected;
  logic        partial_valid;
  logic        partial_positive;
  logic [23:0] partial_low;
  logic [23:0] partial_high;

  assign quotient = stage_bits[DIVIDE_STAGES-1];
  assign corrected = (stage_overflow[DIVIDE_STAGES-1] || (&quotient)) ? VALUE_MAX : quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_positive <= 1'b0;
      partial_low <= '0;
      partial_high <= '0;
    end else begin
      partial_valid <= stage_valid[DIVIDE_STAGES-1];
      partial_positive <= stage_positive[DIVIDE_STAGES-1];
      partial_low <= corrected * stage_factor[DIVIDE_STAGES-1][7:0];
      partial_high <= corrected * stage_factor[DIVIDE_STAGES-1][15:8];
    end
  end

  // Factor, sum and saturation
  logic [19:0] scaled_value;
  logic [11:0] fraction_unused;

  assign {scaled_value, fraction_unused} = {8'b0, partial_low} + {partial_high, 8'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_value <= '0;
    end else begin
      out_valid <= partial_valid;
      if (!partial_positive)
        out_value <= NO_DATA;
      else if (scaled_value > 20'(VALUE_MAX))
        out_value <= VALUE_MAX;
      else
        out_value <= scaled_value[15:0];
    end
  end

endmodule
