// Gain of each job and scaling of its four lane values.
// B is summed from the first four lane beats of a job, then a serial divider
// forms A * 4096 / B two bits per cycle while the lane values wait in a delay
// line. The clamp products G(prev) * STEP are built serially from the job's own
// beats, while beat_settings still belongs to the job, so we keep no copy of
// the settings. Each pixel keeps its last gain and its last tail sum A.
module rgs_gain
  import rgs_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           beat_valid,
  input  beat_info_t                     beat_info,
  input  settings_t                      beat_settings,
  input  logic                           lane_valid,
  input  logic [N_LANES-1:0][15:0]       lane_value,
  output logic                           bin_valid,
  output logic [N_LANES-1:0][15:0]       bin_value,
  output bin_info_t                      bin_info
);

  // Job sequence
  // B is complete at lane beat 4, the divide takes eight cycles and the clamp
  // one more, so the lane values wait 13 cycles for their gain.
  localparam int DELAY = 13;
  localparam logic [3:0] HOLD_INDEX = 4'd8;
  localparam logic [3:0] DIVIDE_INDEX = 4'd4;
  localparam logic [3:0] CLAMP_INDEX = 4'd12;

  // Per-pixel gain and tail sum
  logic [15:0] pixel_gain        [PIXELS];
  logic [19:0] pixel_tail        [PIXELS];
  logic        pixel_tail_nodata [PIXELS];
  logic [15:0] previous_gain;
  logic [19:0] previous_tail;
  logic        previous_tail_nodata;

  assign previous_gain = pixel_gain[beat_info.pixel];
  assign previous_tail = pixel_tail[beat_info.pixel];
  assign previous_tail_nodata = pixel_tail_nodata[beat_info.pixel];

  // Clamp products, two multiplier bits per beat
  // The products are shifted right two bits per step and the dropped bits of
  // the last two steps are kept, which leaves G(prev) * STEP / 4096 exactly.
  logic [17:0] gain_single;
  logic [17:0] gain_double;
  logic [15:0] step_down;
  logic [15:0] step_up;
  logic [1:0]  down_digit;
  logic [1:0]  up_digit;
  logic [15:0] down_base;
  logic [15:0] up_base;
  logic [17:0] down_sum;
  logic [17:0] up_sum;
  logic [15:0] down_product;
  logic [15:0] up_product;
  logic [3:0]  down_fraction;
  logic [3:0]  up_fraction;

  assign gain_single = {2'b0, previous_gain};
  assign gain_double = {1'b0, previous_gain, 1'b0};
  assign step_down = beat_settings.step_down;
  assign step_up = beat_settings.step_up;
  assign down_digit = step_down[2*beat_info.index[2:0] +: 2];
  assign up_digit = step_up[2*beat_info.index[2:0] +: 2];
  assign down_base = (beat_info.index[2:0] == 3'd0) ? 16'd0 : down_product;
  assign up_base = (beat_info.index[2:0] == 3'd0) ? 16'd0 : up_product;
  assign down_sum = {2'b0, down_base} + (down_digit[0] ? gain_single : '0) + (down_digit[1] ? gain_double : '0);
  assign up_sum = {2'b0, up_base} + (up_digit[0] ? gain_single : '0) + (up_digit[1] ? gain_double : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_product <= '0;
      up_product <= '0;
      down_fraction <= '0;
      up_fraction <= '0;
    end else begin
      down_product <= down_sum[17:2];
      up_product <= up_sum[17:2];
      down_fraction <= {down_sum[1:0], down_fraction[3:2]};
      up_fraction <= {up_sum[1:0], up_fraction[3:2]};
    end
  end

  // Clamp limits
  logic [19:0] step_low;
  logic [19:0] step_high;
  logic [19:0] low_limit;
  logic [15:0] high_limit;
  logic [15:0] low_bound;
  logic        tail_enough;

  assign step_low = {down_product, down_fraction};
  assign step_high = {up_product, up_fraction};
  assign low_limit = (step_low > 20'(beat_settings.gain_min)) ? step_low : 20'(beat_settings.gain_min);
  assign high_limit = (step_high < 20'(beat_settings.gain_max)) ? step_high[15:0] : beat_settings.gain_max;
  assign low_bound = (low_limit > 20'(high_limit)) ? high_limit : low_limit[15:0];
  assign tail_enough = !previous_tail_nodata && (previous_tail >= beat_settings.min_count);

  // Job register
  // It loads at beat 8 of a job and holds until beat 8 of the next, which
  // covers the divide and clamp for a lane latency of 5 to 12 cycles.
  logic        hold_load;
  logic        hold_clock;
  logic        hold_buffer;
  logic [2:0]  hold_gate;
  logic [2:0]  hold_pixel;
  logic [15:0] hold_previous_gain;
  logic [19:0] hold_tail;
  logic        hold_tail_enough;
  logic [19:0] hold_min_count;
  logic [15:0] hold_low;
  logic [15:0] hold_high;

  assign hold_load = beat_valid && (beat_info.index == HOLD_INDEX);

  rgs_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      hold_buffer <= 1'b0;
      hold_gate <= '0;
      hold_pixel <= '0;
      hold_previous_gain <= '0;
      hold_tail <= '0;
      hold_tail_enough <= 1'b0;
      hold_min_count <= '0;
      hold_low <= '0;
      hold_high <= '0;
    end else begin
      hold_buffer <= beat_info.buffer;
      hold_gate <= beat_info.gate;
      hold_pixel <= beat_info.pixel;
      hold_previous_gain <= previous_gain;
      hold_tail <= previous_tail;
      hold_tail_enough <= tail_enough;
      hold_min_count <= beat_settings.min_count;
      hold_low <= low_bound;
      hold_high <= high_limit;
    end
  end

  // tile_end comes with the job's last beat
  logic hold_tile_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold_tile_end <= 1'b0;
    else if (beat_valid && (beat_info.index == 4'd15))
      hold_tile_end <= beat_info.tile_end;
  end

  // Lane beat index
  // Lane values always come in whole jobs of 16 beats, so a free-running count
  // gives the beat index within the job.
  logic [3:0] lane_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lane_index <= '0;
    else if (lane_valid)
      lane_index <= lane_index + 4'd1;
  end

  // Divide and clamp strobes
  // They are decoded a beat early and registered, so the divider and the
  // clock gate enables do not hang on the lanes' valid wire.
  logic divide_start;
  logic clamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_start <= 1'b0;
      clamp <= 1'b0;
    end else begin
      divide_start <= lane_valid && (lane_index == DIVIDE_INDEX - 4'd1);
      clamp <= lane_valid && (lane_index == CLAMP_INDEX - 4'd1);
    end
  end

  // Head sum B
  logic        head_load;
  logic        head_clock;
  logic [17:0] lane_total;
  logic        lane_nodata;
  logic [19:0] head_sum;
  logic        head_nodata;

  always_comb begin
    lane_total = '0;
    lane_nodata = 1'b0;
    for (int j = 0; j < N_LANES; j++) begin
      lane_total = lane_total + 18'(lane_value[j]);
      lane_nodata = lane_nodata || (lane_value[j] == NO_DATA);
    end
  end

  assign head_load = lane_valid && (lane_index < DIVIDE_INDEX);

  rgs_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      head_sum <= '0;
      head_nodata <= 1'b0;
    end else if (lane_index == 4'd0) begin
      head_sum <= 20'(lane_total);
      head_nodata <= lane_nodata;
    end else begin
      head_sum <= head_sum + 20'(lane_total);
      head_nodata <= head_nodata || lane_nodata;
    end
  end

  // Divider
  // A * 4096 / B reaches 0x10000 exactly when A / 16 >= B, and otherwise the
  // remainder starts below B. bits holds the dividend bits still to come at
  // the top and the quotient bits found so far at the bottom.
  function automatic logic [20:0] divide_step(
    input logic [19:0] remainder,
    input logic        next_bit,
    input logic [19:0] divisor
  );
    logic [20:0] shifted;
    logic [20:0] difference;
    shifted = {remainder, next_bit};
    difference = shifted - {1'b0, divisor};
    if (difference[20])
      return {1'b0, shifted[19:0]};
    return {1'b1, difference[19:0]};
  endfunction

  logic [19:0] divide_remainder;
  logic [15:0] divide_bits;
  logic        divide_overflow;
  logic [19:0] remainder_in;
  logic [15:0] bits_in;
  logic [20:0] first_step;
  logic [20:0] second_step;

  assign remainder_in = divide_start ? {4'b0, hold_tail[19:4]} : divide_remainder;
  assign bits_in = divide_start ? {hold_tail[3:0], 12'b0} : divide_bits;
  assign first_step = divide_step(remainder_in, bits_in[15], head_sum);
  assign second_step = divide_step(first_step[19:0], bits_in[14], head_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_remainder <= '0;
      divide_bits <= '0;
      divide_overflow <= 1'b0;
    end else begin
      divide_remainder <= second_step[19:0];
      divide_bits <= {bits_in[13:0], first_step[20], second_step[20]};
      if (divide_start)
        divide_overflow <= {4'b0, hold_tail[19:4]} >= head_sum;
    end
  end

  // Clamp
  logic [15:0] raw_gain;
  logic [15:0] clamped_gain;
  logic        head_enough;
  logic [15:0] next_gain;

  assign raw_gain = divide_overflow ? 16'hFFFF : divide_bits;
  assign head_enough = !head_nodata && (head_sum >= hold_min_count) && (head_sum != '0);

  always_comb begin
    if (raw_gain > hold_high)
      clamped_gain = hold_high;
    else if (raw_gain < hold_low)
      clamped_gain = hold_low;
    else
      clamped_gain = raw_gain;
  end

  always_comb begin
    if (hold_gate == 3'd0)
      next_gain = GAIN_ONE;
    else if (hold_tail_enough && head_enough)
      next_gain = clamped_gain;
    else
      next_gain = hold_previous_gain;
  end

  // Gain of the job in scaling
  logic        scale_clock;
  logic [15:0] scale_gain;
  logic        scale_buffer;
  logic [2:0]  scale_gate;
  logic [2:0]  scale_pixel;
  logic        scale_tile_end;

  rgs_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (clamp),
    .test_enable (scan_en),
    .gated_clk   (scale_clock)
  );

  always_ff @(posedge scale_clock or negedge rst_n) begin
    if (!rst_n) begin
      scale_gain <= '0;
      scale_buffer <= 1'b0;
      scale_gate <= '0;
      scale_pixel <= '0;
      scale_tile_end <= 1'b0;
    end else begin
      scale_gain <= next_gain;
      scale_buffer <= hold_buffer;
      scale_gate <= hold_gate;
      scale_pixel <= hold_pixel;
      scale_tile_end <= hold_tile_end;
    end
  end

  // Scaling sequence
  logic       scale_active;
  logic [3:0] scale_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_active <= 1'b0;
      scale_index <= '0;
    end else begin
      scale_active <= clamp || (scale_active && (scale_index != 4'd15));
      scale_index <= clamp ? 4'd0 : scale_index + 4'd1;
    end
  end

  // Lane delay line
  logic [N_LANES-1:0][15:0] delay_line [DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY; i++)
        delay_line[i] <= '0;
    end else begin
      delay_line[0] <= lane_value;
      for (int i = 1; i < DELAY; i++)
        delay_line[i] <= delay_line[i-1];
    end
  end

  // Scaling, one multiplier per lane
  for (genvar j = 0; j < N_LANES; j++) begin : g_scale
    logic [15:0] value;
    logic [23:0] partial_low;
    logic [23:0] partial_high;
    logic        partial_nodata;
    logic [19:0] scaled_value;
    logic [11:0] fraction_unused;

    assign value = delay_line[DELAY-1][j];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_low <= '0;
        partial_high <= '0;
        partial_nodata <= 1'b0;
      end else begin
        partial_low <= value * scale_gain[7:0];
        partial_high <= value * scale_gain[15:8];
        partial_nodata <= value == NO_DATA;
      end
    end

    assign {scaled_value, fraction_unused} = {8'b0, partial_low} + {partial_high, 8'b0};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        bin_value[j] <= '0;
      else if (partial_nodata)
        bin_value[j] <= NO_DATA;
      else if (scaled_value > 20'(VALUE_MAX))
        bin_value[j] <= VALUE_MAX;
      else
        bin_value[j] <= scaled_value[15:0];
    end
  end

  // Bin position
  logic       partial_valid;
  logic [3:0] partial_index;
  logic       partial_buffer;
  logic [2:0] partial_gate;
  logic [2:0] partial_pixel;
  logic       partial_tile_end;
  logic [7:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_index <= '0;
      partial_buffer <= 1'b0;
      partial_gate <= '0;
      partial_pixel <= '0;
      partial_tile_end <= 1'b0;
    end else begin
      partial_valid <= scale_active;
      partial_index <= scale_index;
      partial_buffer <= scale_buffer;
      partial_gate <= scale_gate;
      partial_pixel <= scale_pixel;
      partial_tile_end <= scale_tile_end;
    end
  end

  assign word = 8'd25 * 8'(partial_pixel) + 8'd3 * 8'(partial_gate) + 8'(partial_index[3:2]);

  // Tail flags ride along for the sum A of bins 48 to 63
  logic       output_tail;
  logic [2:0] output_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_info <= '0;
      output_tail <= 1'b0;
      output_pixel <= '0;
    end else begin
      bin_valid <= partial_valid;
      bin_info.buffer <= partial_buffer;
      bin_info.word <= word;
      bin_info.field <= partial_index[1:0];
      bin_info.overlap <= (partial_gate != 3'd0) && (partial_index[3:2] == 2'd0);
      bin_info.job_end <= partial_index == 4'd15;
      bin_info.tile_end <= partial_tile_end && (partial_index == 4'd15);
      output_tail <= partial_index[3:2] == 2'd3;
      output_pixel <= partial_pixel;
    end
  end

  // Tail sum A
  logic        tail_load;
  logic        tail_clock;
  logic [17:0] bin_total;
  logic        bin_nodata;
  logic [19:0] tail_total;
  logic        tail_nodata_total;
  logic [19:0] tail_sum;
  logic        tail_nodata;

  always_comb begin
    bin_total = '0;
    bin_nodata = 1'b0;
    for (int j = 0; j < N_LANES; j++) begin
      bin_total = bin_total + 18'(bin_value[j]);
      bin_nodata = bin_nodata || (bin_value[j] == NO_DATA);
    end
  end

  assign tail_total = ((bin_info.field == 2'd0) ? 20'd0 : tail_sum) + 20'(bin_total);
  assign tail_nodata_total = ((bin_info.field != 2'd0) && tail_nodata) || bin_nodata;
  assign tail_load = bin_valid && output_tail;

  rgs_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge tail_clock or negedge rst_n) begin
    if (!rst_n) begin
      tail_sum <= '0;
      tail_nodata <= 1'b0;
    end else begin
      tail_sum <= tail_total;
      tail_nodata <= tail_nodata_total;
    end
  end

  // Per-pixel registers, each on its own clock gate
  for (genvar p = 0; p < PIXELS; p++) begin : g_pixel
    logic gain_load;
    logic gain_clock;
    logic tail_store;
    logic tail_store_clock;
    logic [15:0] gain;
    logic [19:0] tail;
    logic        nodata;

    assign gain_load = clamp && (hold_pixel == 3'(p));
    assign tail_store = tail_load && bin_info.job_end && (output_pixel == 3'(p));

    rgs_clock_gate u_gain_gate (
      .clk         (clk),
      .enable      (gain_load),
      .test_enable (scan_en),
      .gated_clk   (gain_clock)
    );

    rgs_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_store),
      .test_enable (scan_en),
      .gated_clk   (tail_store_clock)
    );

    always_ff @(posedge gain_clock or negedge rst_n) begin
      if (!rst_n)
        gain <= '0;
      else
        gain <= next_gain;
    end

    always_ff @(posedge tail_store_clock or negedge rst_n) begin
      if (!rst_n) begin
        tail <= '0;
        nodata <= 1'b0;
      end else begin
        tail <= tail_total;
        nodata <= tail_nodata_total;
      end
    end

    assign pixel_gain[p] = gain;
    assign pixel_tail[p] = tail;
    assign pixel_tail_nodata[p] = nodata;
  end

endmodule
