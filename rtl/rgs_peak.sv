// Peak engine
//
// The engine searches each stitched histogram of a finished tile buffer for up to three returns and sends one beat
// per return. Every pixel is read for its ambient level and then twice more per word for the symmetric filter, half a
// word each time, with the next pixel's ambient reads in the odd slots, so pixels follow every 100 cycles.
// Candidates pass the separation rule into a top-three list, and the kept targets are interpolated by a serial
// divider while the next pixel is filtered. A pixel's three places at the output are reserved at the end of its
// filter pass and its targets wait until they are, so back-pressure stops the engine at a pixel boundary and no beat
// is ever dropped.

module rgs_peak
  import rgs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             start_buffer,
  input  logic [15:0]      start_tile,
  input  settings_t        start_settings,
  output logic             release_valid,
  output logic             release_buffer,

  output logic             read_enable,
  output logic             read_buffer,
  output logic [7:0]       read_word,
  input  logic [3:0][63:0] read_data,

  output logic             ret_valid,
  output logic [63:0]      ret_data,
  output logic             ret_last,
  input  logic             ret_ready
);

  localparam int GROUPS = 100;
  localparam int PIXEL_RESERVE = 3;

  // The places are three queue entries and the port. The previous pixel's last beat waits in the queue until the
  // next beat, so one place may still be taken when a pixel reserves.
  localparam int PLACES = 4;

  // The filter pass of pixel 0 starts three cycles after its last ambient read, when the ambient level is known.
  localparam int PREPASS_LENGTH = PIXEL_WORDS + 2;

  typedef struct packed {
    logic       valid;
    logic       filter;
    logic       buffer;
    logic [2:0] pixel;
    logic [4:0] block;
    logic       half;
  } read_tag_t;

  typedef struct packed {
    logic       valid;
    logic       buffer;
    logic [2:0] pixel;
    logic [6:0] group;
  } group_tag_t;

  typedef struct packed {
    logic        valid;
    logic [8:0]  bin;
    logic [26:0] left;
    logic [26:0] centre;
    logic [26:0] right;
  } target_t;

  typedef struct packed {
    logic [31:0] filter;
    logic [26:0] threshold;
    logic [8:0]  separation;
    logic [15:0] tile;
  } tile_settings_t;

  typedef struct packed {
    logic        empty;
    logic [15:0] tile;
    logic [2:0]  pixel;
    logic [1:0]  index;
    logic [12:0] range;
    logic [26:0] amplitude;
  } beat_t;

  // Settings copy per tile buffer
  tile_settings_t [1:0] copy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      copy <= '0;
    else if (start)
      copy[start_buffer] <= {start_settings.filter, start_settings.threshold, start_settings.separation, start_tile};

  // Tile start
  logic       queued_valid;
  logic       queued_buffer;
  logic       busy;
  logic       begin_tile;
  logic       begin_buffer;

  assign begin_tile = !busy && (queued_valid || start);
  assign begin_buffer = queued_valid ? queued_buffer : start_buffer;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queued_valid <= 1'b0;
      queued_buffer <= 1'b0;
    end else if (begin_tile && queued_valid) begin
      queued_valid <= start;
      queued_buffer <= start_buffer;
    end else if (start && !begin_tile) begin
      queued_valid <= 1'b1;
      queued_buffer <= start_buffer;
    end

  // Read schedule
  // Filter reads take the even slots and the next pixel's ambient reads the odd ones. Pixel p reserves its places in
  // slot 0 of pixel p + 1. Pixel 7 reserves as soon as there is room after its last read, while the next tile may
  // already run its ambient pass, and that tile's pixel 0 waits for it.
  logic       prepass;
  logic       tail_pending;
  logic       tile_buffer;
  logic [2:0] pixel;
  logic [6:0] slot;
  logic [4:0] ambient_count;
  logic [2:0] outstanding;
  logic       credit_ok;
  logic       slot_hold;
  logic       advance;
  logic       reserve;
  logic       filter_slot;
  logic       ambient_slot;
  logic       final_slot;
  logic [2:0] ambient_pixel;
  logic [7:0] filter_word;
  logic [7:0] ambient_word;

  assign credit_ok = outstanding <= 3'(PLACES - PIXEL_RESERVE);
  assign slot_hold = !prepass && slot == 7'd0 && (pixel == 3'd0 ? tail_pending : !credit_ok);
  assign advance = busy && !slot_hold;
  assign reserve = (tail_pending && credit_ok) || (advance && !prepass && slot == 7'd0 && pixel != 3'd0);
  assign filter_slot = advance && !prepass && !slot[0];
  assign ambient_slot = advance && ambient_count < 5'(PIXEL_WORDS) &&
                        (prepass || (slot[0] && pixel != 3'd7));
  assign final_slot = pixel == 3'd7 && slot == 7'(GROUPS - 2);
  assign ambient_pixel = prepass ? 3'd0 : pixel + 3'd1;
  assign filter_word = 8'(pixel) * 8'(PIXEL_WORDS) + 8'(slot[6:2]);
  assign ambient_word = 8'(ambient_pixel) * 8'(PIXEL_WORDS) + 8'(ambient_count);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy <= 1'b0;
      prepass <= 1'b0;
      tile_buffer <= 1'b0;
      pixel <= '0;
      slot <= '0;
      ambient_count <= '0;
    end else if (begin_tile) begin
      busy <= 1'b1;
      prepass <= 1'b1;
      tile_buffer <= begin_buffer;
      pixel <= '0;
      slot <= '0;
      ambient_count <= '0;
    end else if (advance) begin
      if (!prepass && slot == 7'd0)
        ambient_count <= '0;
      else if (ambient_slot)
        ambient_count <= ambient_count + 5'd1;

      if (prepass) begin
        if (slot == 7'(PREPASS_LENGTH - 1)) begin
          prepass <= 1'b0;
          slot <= '0;
        end else begin
          slot <= slot + 7'd1;
        end
      end else if (final_slot) begin
        busy <= 1'b0;
      end else if (slot == 7'(GROUPS - 1)) begin
        pixel <= pixel + 3'd1;
        slot <= '0;
      end else begin
        slot <= slot + 7'd1;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      tail_pending <= 1'b0;
    else if (advance && final_slot)
      tail_pending <= 1'b1;
    else if (credit_ok)
      tail_pending <= 1'b0;

  // Read port
  // The merge registers the request, the bank is read in the next cycle and the capture flops take the word in the
  // cycle after, so read_data belongs to the tag three cycles behind the request.
  read_tag_t issued_tag;
  read_tag_t flight_tag;
  read_tag_t landing_tag;
  read_tag_t arrival_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_buffer <= 1'b0;
      read_word <= '0;
      issued_tag <= '0;
      flight_tag <= '0;
      landing_tag <= '0;
      arrival_tag <= '0;
    end else begin
      read_enable <= filter_slot || ambient_slot;
      read_buffer <= tile_buffer;
      if (filter_slot || ambient_slot)
        read_word <= filter_slot ? filter_word : ambient_word;
      issued_tag.valid <= filter_slot || ambient_slot;
      issued_tag.filter <= filter_slot;
      issued_tag.buffer <= tile_buffer;
      issued_tag.pixel <= filter_slot ? pixel : ambient_pixel;
      issued_tag.block <= filter_slot ? slot[6:2] : ambient_count;
      issued_tag.half <= slot[1];
      flight_tag <= issued_tag;
      landing_tag <= flight_tag;
      arrival_tag <= landing_tag;
    end

  // Read data
  // read_data comes straight from the merges' capture flops and is used in its arrival cycle. Bank j sits at bits
  // 64j and up, and field f of a bank at 16f and up.
  logic [255:0] data;

  assign data = read_data;

  // Ambient block sums
  logic             ambient_word_valid;
  logic [3:0][17:0] field_sum;
  logic             field_nodata;
  logic             field_valid;
  logic             field_last;
  logic             field_parity;
  logic [19:0]      block_sum;
  logic             block_nodata;
  logic             block_valid;
  logic             block_last;
  logic             block_parity;

  assign ambient_word_valid = arrival_tag.valid && !arrival_tag.filter;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      field_sum <= '0;
      field_nodata <= 1'b0;
      field_valid <= 1'b0;
      field_last <= 1'b0;
      field_parity <= 1'b0;
      block_sum <= '0;
      block_nodata <= 1'b0;
      block_valid <= 1'b0;
      block_last <= 1'b0;
      block_parity <= 1'b0;
    end else begin
      for (int f = 0; f < 4; f++)
        field_sum[f] <= 18'(data[16*f +: 16]) + 18'(data[64 + 16*f +: 16]) +
                        18'(data[128 + 16*f +: 16]) + 18'(data[192 + 16*f +: 16]);
      field_nodata <= 1'b0;
      for (int n = 0; n < 16; n++)
        if (data[16*n +: 16] == NO_DATA)
          field_nodata <= 1'b1;
      field_valid <= ambient_word_valid;
      field_last <= ambient_word_valid && arrival_tag.block == 5'(PIXEL_WORDS - 1);
      field_parity <= arrival_tag.pixel[0];

      block_sum <= 20'(field_sum[0]) + 20'(field_sum[1]) + 20'(field_sum[2]) + 20'(field_sum[3]);
      block_nodata <= field_nodata;
      block_valid <= field_valid;
      block_last <= field_last;
      block_parity <= field_parity;
    end

  // Ambient level per pixel parity
  logic [19:0]      minimum;
  logic             minimum_valid;
  logic [19:0]      minimum_next;
  logic             minimum_next_valid;
  logic [1:0][15:0] ambient;

  always_comb begin
    minimum_next = minimum;
    minimum_next_valid = minimum_valid;
    if (!block_nodata && (!minimum_valid || block_sum < minimum)) begin
      minimum_next = block_sum;
      minimum_next_valid = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      minimum <= '0;
      minimum_valid <= 1'b0;
      ambient <= '0;
    end else if (block_valid) begin
      if (block_last) begin
        minimum_valid <= 1'b0;
        ambient[block_parity] <= minimum_next_valid ? minimum_next[19:4] : 16'd0;
      end else begin
        minimum <= minimum_next;
        minimum_valid <= minimum_next_valid;
      end
    end

  // Half word into two four-bin groups
  logic [63:0] hold;
  logic        hold_valid;
  logic [6:0]  hold_group;
  logic [2:0]  hold_pixel;
  logic        hold_buffer;
  logic        filter_arrival;
  logic [63:0] group_bins;
  group_tag_t  group_tag;

  assign filter_arrival = arrival_tag.valid && arrival_tag.filter;

  always_comb begin
    for (int j = 0; j < 4; j++)
      group_bins[16*j +: 16] = filter_arrival ? data[64*j + 32*arrival_tag.half +: 16] : hold[16*j +: 16];
    group_tag.valid = filter_arrival || hold_valid;
    group_tag.buffer = filter_arrival ? arrival_tag.buffer : hold_buffer;
    group_tag.pixel = filter_arrival ? arrival_tag.pixel : hold_pixel;
    group_tag.group = filter_arrival ? {arrival_tag.block, arrival_tag.half, 1'b0} : hold_group;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hold <= '0;
      hold_valid <= 1'b0;
      hold_group <= '0;
      hold_pixel <= '0;
      hold_buffer <= 1'b0;
    end else begin
      hold_valid <= filter_arrival;
      if (filter_arrival) begin
        for (int j = 0; j < 4; j++)
          hold[16*j +: 16] <= data[64*j + 32*arrival_tag.half + 16 +: 16];
        hold_group <= {arrival_tag.block, arrival_tag.half, 1'b1};
        hold_pixel <= arrival_tag.pixel;
        hold_buffer <= arrival_tag.buffer;
      end
    end

  // Ambient subtraction
  logic [3:0][15:0] y_right;
  logic [3:0][15:0] y_centre;
  logic [3:1][15:0] y_left;
  group_tag_t       right_tag;
  group_tag_t       centre_tag;
  logic [15:0]      group_ambient;
  logic [3:0][15:0] y_new;

  assign group_ambient = ambient[group_tag.pixel[0]];

  always_comb
    for (int j = 0; j < 4; j++)
      if (group_bins[16*j +: 16] == NO_DATA || group_bins[16*j +: 16] <= group_ambient)
        y_new[j] = '0;
      else
        y_new[j] = group_bins[16*j +: 16] - group_ambient;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      y_right <= '0;
      y_centre <= '0;
      y_left <= '0;
      right_tag <= '0;
      centre_tag <= '0;
    end else begin
      y_right <= y_new;
      right_tag <= group_tag;
      y_centre <= y_right;
      centre_tag <= right_tag;
      y_left <= y_centre[3:1];
    end

  // Tap pairs
  // window[n] is y(4q - 3 + n) for the centre group q, with zeros outside the pixel.
  logic [10:0][15:0] window;
  logic [15:0][16:0] pair;
  group_tag_t        pair_tag;

  always_comb begin
    for (int n = 0; n < 3; n++)
      window[n] = centre_tag.group == 7'd0 ? 16'd0 : y_left[n+1];
    for (int n = 0; n < 4; n++)
      window[n+3] = y_centre[n];
    for (int n = 0; n < 4; n++)
      window[n+7] = right_tag.valid && right_tag.group != 7'd0 ? y_right[n] : 16'd0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pair <= '0;
      pair_tag <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        for (int t = 0; t < 4; t++)
          pair[4*k+t] <= 17'(window[k+t]) + 17'(window[k+7-t]);
      pair_tag <= centre_tag;
    end

  // Weighted half sums
  // Each bit of a tap pair selects 0, w0, w1 or w0 + w1 (and likewise w2 and w3), so an output sums 34 rows of nine
  // bits instead of 16 full products. The two halves are added in the next stage.
  logic [31:0]      weight;
  logic [8:0]       weight_low_sum;
  logic [8:0]       weight_high_sum;
  logic [3:0][25:0] low_next;
  logic [3:0][25:0] high_next;
  logic [3:0][25:0] low_half;
  logic [3:0][25:0] high_half;
  group_tag_t       half_tag;

  function automatic logic [8:0] weight_row(logic [1:0] bits, logic [7:0] first, logic [7:0] second,
                                           logic [8:0] both);
    case (bits)
      2'd1: return 9'(first);
      2'd2: return 9'(second);
      2'd3: return both;
      default: return 9'd0;
    endcase
  endfunction

  always_comb
    for (int k = 0; k < 4; k++) begin
      logic [3:0][16:0] taps;
      for (int t = 0; t < 4; t++)
        taps[t] = pair[4*k+t];
      low_next[k] = '0;
      high_next[k] = '0;
      for (int b = 0; b < 17; b++) begin
        low_next[k] = low_next[k] + (26'(weight_row({taps[1][b], taps[0][b]}, weight[7:0], weight[15:8],
                                                    weight_low_sum)) << b);
        high_next[k] = high_next[k] + (26'(weight_row({taps[3][b], taps[2][b]}, weight[23:16], weight[31:24],
                                                      weight_high_sum)) << b);
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      weight <= '0;
      weight_low_sum <= '0;
      weight_high_sum <= '0;
      low_half <= '0;
      high_half <= '0;
      half_tag <= '0;
    end else begin
      weight <= copy[centre_tag.buffer].filter;
      weight_low_sum <= 9'(copy[centre_tag.buffer].filter[7:0]) + 9'(copy[centre_tag.buffer].filter[15:8]);
      weight_high_sum <= 9'(copy[centre_tag.buffer].filter[23:16]) + 9'(copy[centre_tag.buffer].filter[31:24]);
      low_half <= low_next;
      high_half <= high_next;
      half_tag <= pair_tag;
    end

  // Filter output
  logic [3:0][26:0] level_sum;
  logic [3:0][26:0] level_right;
  logic [3:0][26:0] level_centre;
  logic [26:0]      level_left;
  group_tag_t       level_right_tag;
  group_tag_t       level_centre_tag;

  always_comb
    for (int k = 0; k < 4; k++)
      level_sum[k] = 27'(low_half[k]) + 27'(high_half[k]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      level_right <= '0;
      level_centre <= '0;
      level_left <= '0;
      level_right_tag <= '0;
      level_centre_tag <= '0;
    end else begin
      level_right <= level_sum;
      level_right_tag <= half_tag;
      level_centre <= level_right;
      level_centre_tag <= level_right_tag;
      level_left <= level_centre[3];
    end

  // Candidates
  // At most two per group, because a candidate's right neighbour can never be one.
  logic [5:0][26:0] span;
  logic [3:0]       candidate;
  logic [26:0]      threshold;
  target_t [3:0]    option;
  target_t          first_candidate;
  target_t          second_candidate;
  target_t          first;
  target_t          second;
  group_tag_t       candidate_tag;

  assign threshold = copy[level_centre_tag.buffer].threshold;

  always_comb begin
    span[0] = level_left;
    for (int k = 0; k < 4; k++)
      span[k+1] = level_centre[k];
    span[5] = level_right[0];

    for (int k = 0; k < 4; k++) begin
      candidate[k] = level_centre_tag.valid && span[k+1] >= threshold &&
                     span[k+1] > span[k] && span[k+1] >= span[k+2];
      option[k] = {1'b1, level_centre_tag.group, 2'(k), span[k], span[k+1], span[k+2]};
    end
    if (level_centre_tag.group == 7'd0)
      candidate[0] = 1'b0;
    if (level_centre_tag.group == 7'(GROUPS - 1))
      candidate[3] = 1'b0;

    first_candidate = '0;
    second_candidate = '0;
    for (int k = 3; k >= 0; k--)
      if (candidate[k]) begin
        second_candidate = first_candidate;
        first_candidate = option[k];
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      first <= '0;
      second <= '0;
      candidate_tag <= '0;
    end else begin
      first <= first_candidate;
      second <= second_candidate;
      candidate_tag <= level_centre_tag;
    end

  // Separation rule
  // A pixel's open target is closed in the cycle after its last group, where the next pixel's first candidate
  // cannot close anything.
  target_t    open;
  logic       flush_pending;
  logic [2:0] flush_pixel;
  logic       flush_buffer;
  target_t    open_current;
  target_t    open_after_first;
  target_t    open_after_second;
  target_t    close_first;
  target_t    close_second;
  logic [8:0] separation;
  logic       first_near;
  logic       first_stronger;
  logic       second_near_first;
  logic       second_stronger_first;
  logic       second_near_open;
  logic       second_stronger_open;
  logic       first_kept_open;

  assign separation = copy[candidate_tag.buffer].separation;

  always_comb begin
    open_current = flush_pending ? '0 : open;

    first_near = open_current.valid && first.bin - open_current.bin < separation;
    first_stronger = first.centre > open_current.centre;
    second_near_first = second.bin - first.bin < separation;
    second_stronger_first = second.centre > first.centre;
    second_near_open = open_current.valid && second.bin - open_current.bin < separation;
    second_stronger_open = second.centre > open_current.centre;

    close_first = flush_pending ? open : '0;
    first_kept_open = !first.valid || (first_near && !first_stronger);
    open_after_first = first_kept_open ? open_current : first;
    if (first.valid && open_current.valid && !first_near)
      close_first = open_current;

    close_second = '0;
    open_after_second = open_after_first;
    if (second.valid) begin
      if (first_kept_open ? second_near_open : second_near_first) begin
        if (first_kept_open ? second_stronger_open : second_stronger_first)
          open_after_second = second;
      end else begin
        close_second = open_after_first;
        open_after_second = second;
      end
    end
  end

  target_t    closed_first;
  target_t    closed_second;
  logic       closed_final;
  logic [2:0] closed_pixel;
  logic       closed_buffer;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      open <= '0;
      flush_pending <= 1'b0;
      flush_pixel <= '0;
      flush_buffer <= 1'b0;
      closed_first <= '0;
      closed_second <= '0;
      closed_final <= 1'b0;
      closed_pixel <= '0;
      closed_buffer <= 1'b0;
    end else begin
      open <= open_after_second;
      flush_pending <= candidate_tag.valid && candidate_tag.group == 7'(GROUPS - 1);
      if (candidate_tag.valid) begin
        flush_pixel <= candidate_tag.pixel;
        flush_buffer <= candidate_tag.buffer;
      end
      closed_first <= close_first;
      closed_second <= close_second;
      closed_final <= flush_pending;
      closed_pixel <= flush_pixel;
      closed_buffer <= flush_buffer;
    end

  // Top three
  // The list is kept strongest first, and a later target beats a kept one only with a larger f, so equal amplitudes
  // rank by nearness. Two targets can close in one cycle, so both are ranked against the list at once.
  target_t [2:0] kept;
  target_t       second_input;
  logic [2:0]    first_beats;
  logic [2:0]    second_beats;
  logic          first_beats_second;
  logic [2:0]    stronger_beats;
  logic [2:0]    weaker_beats;
  target_t       stronger;
  target_t       weaker;
  logic [2:0]    stronger_rank;
  logic [2:0]    weaker_rank;
  logic [2:0][2:0] kept_rank;
  target_t [2:0] merged;

  always_comb begin
    second_input = closed_second;
    if (closed_final)
      second_input.valid = 1'b0;

    for (int k = 0; k < 3; k++) begin
      first_beats[k] = closed_first.valid && (!kept[k].valid || closed_first.centre > kept[k].centre);
      second_beats[k] = second_input.valid && (!kept[k].valid || second_input.centre > kept[k].centre);
    end
    first_beats_second = closed_first.valid && (!second_input.valid || closed_first.centre >= second_input.centre);
    stronger = first_beats_second ? closed_first : second_input;
    weaker = first_beats_second ? second_input : closed_first;
    stronger_beats = first_beats_second ? first_beats : second_beats;
    weaker_beats = first_beats_second ? second_beats : first_beats;

    stronger_rank = 3'd0;
    weaker_rank = 3'd1;
    for (int k = 0; k < 3; k++) begin
      stronger_rank = stronger_rank + 3'(!stronger_beats[k]);
      weaker_rank = weaker_rank + 3'(!weaker_beats[k]);
      kept_rank[k] = 3'(k) + 3'(stronger_beats[k]) + 3'(weaker_beats[k]);
    end

    merged = '0;
    for (int s = 0; s < 3; s++) begin
      if (stronger.valid && stronger_rank == 3'(s))
        merged[s] = merged[s] | stronger;
      if (weaker.valid && weaker_rank == 3'(s))
        merged[s] = merged[s] | weaker;
      for (int k = 0; k < 3; k++)
        if (kept[k].valid && kept_rank[k] == 3'(s))
          merged[s] = merged[s] | kept[k];
    end
  end

  // Kept targets of the finished pixel
  // A pixel's targets wait here until its places are reserved, which the read schedule does before the next pixel's
  // targets can arrive. ahead marks a reservation made before the targets, behind targets that came first.
  target_t [2:0] result;
  logic [2:0]    result_left;
  logic [2:0]    result_pixel;
  logic [15:0]   result_tile;
  logic [1:0]    result_index;
  logic          marker_pending;
  logic          result_fresh;
  logic          tile_has_return;
  logic [1:0]    result_count;
  logic [1:0]    unused;
  logic          ahead;
  logic          behind;
  logic          granted;

  assign granted = !behind;

  // Credits a pixel did not use are returned once its targets are granted, one of them kept for the empty beat of a
  // tile without returns.
  always_comb begin
    result_count = 2'(result[0].valid) + 2'(result[1].valid) + 2'(result[2].valid);
    unused = 2'd0;
    if (result_fresh && granted)
      unused = result_pixel == 3'd7 && !tile_has_return && result_count == 2'd0 ? 2'd2 : 2'd3 - result_count;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ahead <= 1'b0;
      behind <= 1'b0;
    end else if (reserve && !closed_final) begin
      if (behind)
        behind <= 1'b0;
      else
        ahead <= 1'b1;
    end else if (closed_final && !reserve) begin
      if (ahead)
        ahead <= 1'b0;
      else
        behind <= 1'b1;
    end

  // Interpolation setup
  logic [2:0]  take;
  target_t     chosen;
  logic        setup_valid;
  logic        setup_marker;
  logic [27:0] setup_denominator;
  logic [27:0] setup_numerator;
  logic        setup_negative;
  logic [2:0]  setup_take;
  logic [1:0]  setup_index;
  logic        setup_free;
  logic        divide_free;
  logic [27:0] spread;
  logic [27:0] spread_negated;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      take[e] = result_left[e] && granted;
      for (int o = 0; o < 3; o++)
        if (o != e && result_left[o] && result[o].bin < result[e].bin)
          take[e] = 1'b0;
    end
    chosen = '0;
    for (int e = 0; e < 3; e++)
      if (take[e])
        chosen = chosen | result[e];
    spread = 28'(chosen.right) - 28'(chosen.left);
    spread_negated = 28'(chosen.left) - 28'(chosen.right);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      kept <= '0;
      result <= '0;
      result_left <= '0;
      result_pixel <= '0;
      result_tile <= '0;
      release_valid <= 1'b0;
      release_buffer <= 1'b0;
      result_index <= '0;
      marker_pending <= 1'b0;
      result_fresh <= 1'b0;
      tile_has_return <= 1'b0;
    end else begin
      if (closed_final) begin
        kept <= '0;
        kept[0] <= closed_second;
      end else begin
        kept <= merged;
      end

      // The buffer is released once the last pixel's targets are kept rather than at its last read, because its
      // settings copy is used until then and a start for the buffer may follow the release at once.
      release_valid <= closed_final && closed_pixel == 3'd7;
      if (closed_final && closed_pixel == 3'd7)
        release_buffer <= closed_buffer;

      if (closed_final)
        result_fresh <= 1'b1;
      else if (granted)
        result_fresh <= 1'b0;
      if (result_fresh && granted)
        tile_has_return <= result_pixel != 3'd7 && (tile_has_return || result_count != 2'd0);

      if (closed_final) begin
        result <= merged;
        result_left <= {merged[2].valid, merged[1].valid, merged[0].valid};
        result_pixel <= closed_pixel;
        result_tile <= copy[closed_buffer].tile;
        result_index <= '0;
        marker_pending <= closed_pixel == 3'd7;
      end else if (setup_free && granted) begin
        if (chosen.valid) begin
          result_left <= result_left & ~take;
          result_index <= result_index + 2'd1;
        end else begin
          marker_pending <= 1'b0;
        end
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      setup_valid <= 1'b0;
      setup_marker <= 1'b0;
      setup_denominator <= '0;
      setup_numerator <= '0;
      setup_negative <= 1'b0;
      setup_take <= '0;
      setup_index <= '0;
    end else if (setup_free) begin
      setup_valid <= !closed_final && granted && (chosen.valid || marker_pending);
      setup_marker <= !chosen.valid;
      setup_denominator <= {chosen.centre, 1'b0} - 28'(chosen.left) - 28'(chosen.right);
      setup_numerator <= spread[27] ? spread_negated : spread;
      setup_negative <= spread[27];
      setup_take <= take;
      setup_index <= result_index;
    end

  // Serial divider
  // d = floor(8 |fr - fl| / den) with |fr - fl| <= den, so the first step decides d = 8 and three more give the rest.
  // The target's bin and amplitude are read from its result entry, which stays until the next pixel's targets.
  logic        divide_valid;
  logic        divide_marker;
  logic [1:0]  divide_steps;
  logic [27:0] remainder;
  logic [27:0] denominator;
  logic [3:0]  quotient;
  logic        divide_negative;
  logic [2:0]  divide_take;
  logic [1:0]  divide_index;
  logic        divide_done;
  logic [28:0] trial;
  target_t     divided;

  assign divide_done = divide_valid && divide_steps == 2'd0;
  assign divide_free = !divide_valid || divide_done;
  assign setup_free = !setup_valid || divide_free;
  assign trial = {remainder, 1'b0};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      divide_valid <= 1'b0;
      divide_marker <= 1'b0;
      divide_steps <= '0;
      remainder <= '0;
      denominator <= '0;
      quotient <= '0;
      divide_negative <= 1'b0;
      divide_take <= '0;
      divide_index <= '0;
    end else if (divide_free) begin
      divide_valid <= setup_valid;
      divide_marker <= setup_marker;
      divide_steps <= setup_marker ? 2'd0 : 2'd3;
      if (setup_numerator >= setup_denominator) begin
        remainder <= setup_numerator - setup_denominator;
        quotient <= 4'd1;
      end else begin
        remainder <= setup_numerator;
        quotient <= 4'd0;
      end
      denominator <= setup_denominator;
      divide_negative <= setup_negative;
      divide_take <= setup_take;
      divide_index <= setup_index;
    end else begin
      divide_steps <= divide_steps - 2'd1;
      if (trial >= {1'b0, denominator}) begin
        remainder <= 28'(trial - {1'b0, denominator});
        quotient <= {quotient[2:0], 1'b1};
      end else begin
        remainder <= 28'(trial);
        quotient <= {quotient[2:0], 1'b0};
      end
    end

  always_comb begin
    divided = '0;
    for (int e = 0; e < 3; e++)
      if (divide_take[e])
        divided = divided | result[e];
  end

  // Return beat
  logic [4:0] offset;
  beat_t      finished;
  beat_t      empty_beat;

  assign offset = divide_negative ? 5'd8 - 5'(quotient) : 5'd8 + 5'(quotient);

  always_comb begin
    finished.empty = 1'b0;
    finished.tile = result_tile;
    finished.pixel = result_pixel;
    finished.index = divide_index;
    finished.range = {divided.bin, 4'd0} + 13'(offset);
    finished.amplitude = divided.centre;

    empty_beat = '0;
    empty_beat.empty = 1'b1;
    empty_beat.tile = result_tile;
  end

  // Output queue
  // The newest beat stays behind the commit pointer until the next beat or the tile's end shows whether it is the
  // last. With the port that makes four places, and the reservations leave room for every write, so the queue has
  // no full check.
  beat_t [2:0]      queue;
  logic [2:0]       queue_last;
  logic [2:0]       queue_write;
  logic [2:0]       queue_commit;
  logic [2:0]       queue_read;
  logic             newest_valid;
  logic             queue_filled;
  logic [2:0]       reserved;
  logic [2:0]       accepted;
  logic             port_load;

  // Pointers count 0 to 2 and flip their top bit on each wrap.
  function automatic logic [2:0] next_place(logic [2:0] place);
    return place[1:0] == 2'd2 ? {!place[2], 2'd0} : place + 3'd1;
  endfunction

  assign queue_filled = queue_commit != queue_read;
  assign outstanding = reserved - accepted;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue <= '0;
      queue_last <= '0;
      queue_write <= '0;
      queue_commit <= '0;
      newest_valid <= 1'b0;
      reserved <= '0;
    end else begin
      if (divide_done) begin
        if (!divide_marker) begin
          queue[queue_write[1:0]] <= finished;
          queue_last[queue_write[1:0]] <= 1'b0;
          queue_write <= next_place(queue_write);
          newest_valid <= 1'b1;
          if (newest_valid)
            queue_commit <= next_place(queue_commit);
        end else if (newest_valid) begin
          queue_last[queue_commit[1:0]] <= 1'b1;
          queue_commit <= next_place(queue_commit);
          newest_valid <= 1'b0;
        end else begin
          queue[queue_write[1:0]] <= empty_beat;
          queue_last[queue_write[1:0]] <= 1'b1;
          queue_write <= next_place(queue_write);
          queue_commit <= next_place(queue_commit);
        end
      end
      reserved <= reserved + (reserve ? 3'(PIXEL_RESERVE) : 3'd0) - 3'(unused);
    end

  // Return port
  // ret_ready only enables the port, the read pointer and the accepted count, so its late arrival meets nothing else.
  assign port_load = !ret_valid || ret_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_data <= '0;
      ret_last <= 1'b0;
      queue_read <= '0;
    end else if (port_load) begin
      ret_valid <= queue_filled;
      if (queue_filled) begin
        {ret_data[63], ret_data[60:0]} <= queue[queue_read[1:0]];
        ret_last <= queue_last[queue_read[1:0]];
        queue_read <= next_place(queue_read);
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      accepted <= '0;
    else if (ret_valid && ret_ready)
      accepted <= accepted + 3'd1;

endmodule
