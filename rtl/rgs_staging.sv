// Staging SRAMs, lane read sequencer and tile buffer allocation
//
// Ingest writes gate g of a tile into SRAM g mod 2 and hands every finished
// gate to a two-entry queue. The sequencer takes the queue in order and reads
// the 128 words of a gate on consecutive cycles towards the lanes, and it
// starts gate 0 of a tile only when the tile buffer that the tile will be
// merged into is free. Once the merges report that a completed tile is in its
// buffer, we start the peak engine on it, and the buffer stays busy until the
// engine releases it.
module rgs_staging
  import rgs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     coef_rst_n,
  input  logic                     scan_en,

  input  logic                     write_valid,
  input  logic [9:0]               write_beat,
  input  logic [47:0]              write_data,
  input  logic [15:0]              write_tile,
  input  logic                     handover_valid,
  input  logic                     handover_drop,
  output logic                     write_accept,
  input  settings_t                tile_settings,

  output logic                     sequence_valid,
  output logic [2:0]               sequence_gate,
  output logic [3:0]               sequence_index,

  output logic                     read_valid,
  output logic                     read_restart,
  output logic [47:0]              read_counts,
  output logic [15:0]              read_shots,

  output logic                     beat_valid,
  output logic [N_LANES-1:0][11:0] beat_count,
  output beat_info_t               beat_info,
  output settings_t                beat_settings,

  input  logic [N_LANES-1:0]       tile_flushed,
  output logic                     start,
  output logic                     start_buffer,
  output logic [15:0]              start_tile,
  output settings_t                start_settings,
  input  logic                     release_valid,
  input  logic                     release_buffer
);

  typedef struct packed {
    logic [2:0]  gate;
    logic        drop;
    logic [15:0] tile;
  } handover_t;

  // Handover queue
  // Every entry holds its SRAM until the sequencer has issued the last read of
  // the gate, or until a dropped entry is taken, so the queue never holds more
  // than one entry per SRAM.
  logic [1:0]      occupied;
  handover_t [1:0] queue;
  logic            queue_head;
  logic [1:0]      queue_count;
  handover_t       incoming;
  logic            push;
  logic            store;
  logic            queue_pop;
  handover_t       candidate;
  logic            candidate_valid;
  logic            candidate_ready;
  logic            pop;

  assign write_accept = !occupied[write_beat[7]];
  assign push = write_valid && write_accept && handover_valid;

  always_comb begin
    incoming.gate = write_beat[9:7];
    incoming.drop = handover_drop;
    incoming.tile = write_tile;
  end

  // An empty queue passes the incoming gate straight to the sequencer, which
  // leaves zero slack in steady state. Say the last beat of gate g is in the
  // write stage in cycle t. The SRAM writes it at edge t + 2, and with the
  // bypass the sequencer takes the gate in cycle t, so word 0 is read at edge
  // t + 3 and word 127 at edge t + 130. The SRAM is freed at edge t + 129. The
  // first beat of gate g + 2 follows the 128 beats of gate g + 1, so it reaches
  // the write stage in cycle t + 129 and is written at edge t + 131. One more
  // cycle on either side would drop hist_ready once per gate.
  assign candidate_valid = queue_count != 2'd0 || push;
  assign candidate = queue_count != 2'd0 ? queue[queue_head] : incoming;
  assign queue_pop = pop && queue_count != 2'd0;
  assign store = push && !(pop && queue_count == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_head <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (store) begin
        queue[queue_head ^ queue_count[0]] <= incoming;
      end
      if (queue_pop) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + {1'b0, store} - {1'b0, queue_pop};
    end
  end

  // Settings of the queued tile
  // One copy is enough, because the next tile's gate 0 can be written only
  // after this tile's gate 0 has been read out of SRAM 0.
  logic      handover_settings_clock;
  settings_t handover_settings;

  rgs_clock_gate u_handover_settings_gate (
    .clk(clk),
    .enable(push && incoming.gate == 3'd0 && !incoming.drop),
    .test_enable(scan_en),
    .gated_clk(handover_settings_clock)
  );

  always_ff @(posedge handover_settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      handover_settings <= '0;
    end else begin
      handover_settings <= tile_settings;
    end
  end

  // Sequencer
  logic [2:0] sequence_pixel;
  logic       sequence_last;
  logic       sequence_free;
  logic       begin_gate;
  logic       begin_tile;
  logic       begin_last_gate;
  logic       drop_tile;
  logic       tile_active;
  logic       tile_buffer;
  logic       next_buffer;
  logic [1:0] buffer_busy;

  assign sequence_last = sequence_valid && sequence_pixel == 3'd7 && sequence_index == 4'd15;
  assign sequence_free = !sequence_valid || sequence_last;
  assign candidate_ready = candidate.drop || candidate.gate != 3'd0 || !buffer_busy[next_buffer];
  assign pop = candidate_valid && sequence_free && candidate_ready;
  assign begin_gate = pop && !candidate.drop;
  assign begin_tile = begin_gate && candidate.gate == 3'd0;
  assign begin_last_gate = begin_gate && candidate.gate == 3'd7;
  assign drop_tile = pop && candidate.drop && tile_active;

  // The sequencer also addresses the coefficient SRAMs, so it is on their reset
  always_ff @(posedge clk or negedge coef_rst_n) begin
    if (!coef_rst_n) begin
      sequence_valid <= 1'b0;
      sequence_gate <= '0;
      sequence_pixel <= '0;
      sequence_index <= '0;
    end else if (begin_gate) begin
      sequence_valid <= 1'b1;
      sequence_gate <= candidate.gate;
      sequence_pixel <= '0;
      sequence_index <= '0;
    end else if (sequence_last) begin
      sequence_valid <= 1'b0;
    end else if (sequence_valid) begin
      {sequence_pixel, sequence_index} <= {sequence_pixel, sequence_index} + 7'd1;
    end
  end

  for (genvar sram = 0; sram < 2; sram++) begin : g_occupied
    logic set;
    logic clear;

    assign set = push && write_beat[7] == sram;
    assign clear = (sequence_last && sequence_gate[0] == sram) || (pop && candidate.drop && candidate.gate[0] == sram);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        occupied[sram] <= 1'b0;
      end else begin
        occupied[sram] <= (occupied[sram] || set) && !clear;
      end
    end
  end

  // Tile buffers
  // A dropped tile frees its buffer without toggling, so the next tile is
  // merged into the same one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_active <= 1'b0;
      tile_buffer <= 1'b0;
      next_buffer <= 1'b0;
    end else begin
      if (begin_tile) begin
        tile_active <= 1'b1;
        tile_buffer <= next_buffer;
      end else if (begin_last_gate || drop_tile) begin
        tile_active <= 1'b0;
      end
      if (begin_last_gate) begin
        next_buffer <= !tile_buffer;
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_busy[buffer] <= 1'b0;
      end else if (begin_tile && next_buffer == buffer) begin
        buffer_busy[buffer] <= 1'b1;
      end else if ((release_valid && release_buffer == buffer) || (drop_tile && tile_buffer == buffer)) begin
        buffer_busy[buffer] <= 1'b0;
      end
    end
  end

  // SRAM requests
  beat_info_t        sequence_info;
  logic [1:0]        sram_enable;
  logic [1:0]        sram_write;
  logic [1:0]        sram_read;
  logic [1:0][7:0]   sram_address;
  logic [47:0]       sram_write_data;
  logic [1:0][47:0]  sram_read_data;
  logic [1:0][47:0]  capture_data;

  always_comb begin
    sequence_info.buffer = tile_buffer;
    sequence_info.gate = sequence_gate;
    sequence_info.pixel = sequence_pixel;
    sequence_info.index = sequence_index;
    sequence_info.tile_end = sequence_gate == 3'd7 && sequence_last;
  end

  for (genvar sram = 0; sram < 2; sram++) begin : g_request
    logic read_on;
    logic write_on;

    assign read_on = sequence_valid && sequence_gate[0] == sram;
    assign write_on = write_valid && write_accept && write_beat[7] == sram;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sram_enable[sram] <= 1'b0;
        sram_write[sram] <= 1'b0;
        sram_read[sram] <= 1'b0;
        sram_address[sram] <= '0;
      end else begin
        sram_enable[sram] <= read_on || write_on;
        sram_write[sram] <= write_on;
        sram_read[sram] <= read_on;
        sram_address[sram] <= read_on ? {1'b0, sequence_pixel, sequence_index} : {1'b0, write_beat[6:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write_data <= '0;
    end else begin
      sram_write_data <= write_data;
    end
  end

  rgs_sram_256x48 u_sram [1:0] (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .read(sram_read),
    .address(sram_address),
    .write_data(sram_write_data),
    .write_mask({48{1'b1}}),
    .read_data(sram_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= sram_read_data;
    end
  end

  // Read pipeline
  logic       request_valid;
  beat_info_t request_info;
  logic       access_valid;
  beat_info_t access_info;
  logic       capture_valid;
  beat_info_t capture_info;
  logic       capture_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_info <= '0;
      access_valid <= 1'b0;
      access_info <= '0;
      capture_valid <= 1'b0;
      capture_info <= '0;
    end else begin
      request_valid <= sequence_valid;
      request_info <= sequence_info;
      access_valid <= request_valid;
      access_info <= request_info;
      capture_valid <= access_valid;
      capture_info <= access_info;
    end
  end

  assign capture_first = capture_info.gate == 3'd0 && capture_info.pixel == 3'd0 && capture_info.index == 4'd0;

  // N for the survival count
  // The first beat of a tile needs N in the cycle that loads beat_settings,
  // so it is taken from the queue's copy.
  assign read_valid = capture_valid;
  assign read_restart = capture_info.index == 4'd0;
  assign read_counts = capture_data[capture_info.gate[0]];
  assign read_shots = capture_first ? handover_settings.shots : beat_settings.shots;

  // Beat stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_info <= '0;
      beat_count <= '0;
    end else begin
      beat_valid <= capture_valid;
      beat_info <= capture_info;
      beat_count <= read_counts;
    end
  end

  logic beat_settings_clock;

  rgs_clock_gate u_beat_settings_gate (
    .clk(clk),
    .enable(capture_valid && capture_first),
    .test_enable(scan_en),
    .gated_clk(beat_settings_clock)
  );

  always_ff @(posedge beat_settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      beat_settings <= '0;
    end else begin
      beat_settings <= handover_settings;
    end
  end

  // Peak start
  // The tile is recorded when its gate 7 starts, from the queue entry and from
  // beat_settings, which has held this tile's set since its first beat. The
  // peak engine uses only the filter, threshold and separation fields.
  logic                     pending_valid;
  logic [N_LANES-1:0]       flushed;
  logic [31:0]              peak_filter;
  logic [26:0]              peak_threshold;
  logic [8:0]               peak_separation;
  logic                     peak_settings_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      flushed <= '0;
      start <= 1'b0;
      start_buffer <= 1'b0;
      start_tile <= '0;
    end else begin
      start <= 1'b0;
      if (begin_last_gate) begin
        pending_valid <= 1'b1;
        flushed <= '0;
        start_buffer <= tile_buffer;
        start_tile <= candidate.tile;
      end else if (pending_valid && &(flushed | tile_flushed)) begin
        pending_valid <= 1'b0;
        start <= 1'b1;
      end else begin
        flushed <= flushed | tile_flushed;
      end
    end
  end

  rgs_clock_gate u_peak_settings_gate (
    .clk(clk),
    .enable(begin_last_gate),
    .test_enable(scan_en),
    .gated_clk(peak_settings_clock)
  );

  always_ff @(posedge peak_settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      peak_filter <= '0;
      peak_threshold <= '0;
      peak_separation <= '0;
    end else begin
      peak_filter <= beat_settings.filter;
      peak_threshold <= beat_settings.threshold;
      peak_separation <= beat_settings.separation;
    end
  end

  always_comb begin
    start_settings = '0;
    start_settings.filter = peak_filter;
    start_settings.threshold = peak_threshold;
    start_settings.separation = peak_separation;
  end

endmodule
