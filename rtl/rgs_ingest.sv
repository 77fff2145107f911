// Histogram ingest
//
// Beats are registered at the port and decoded one cycle later, with a skid
// register behind the port register so that hist_ready can come from a flop.
// Each beat gets its number n = 128g + 16p + k in the tile and goes to staging
// SRAM g mod 2 at word 16p + k. The last beat of every gate also hands the gate
// to the staging read side, and a tile that ends at the wrong count is handed
// over as dropped. After a core reset, and after a missing hist_last, we
// discard beats up to and including the next hist_last.
module rgs_ingest
  import rgs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hist_valid,
  output logic        hist_ready,
  input  logic [47:0] hist_data,
  input  logic        hist_last,

  input  logic        cfg_valid,
  input  settings_t   cfg_settings,
  output settings_t   tile_settings,
  output logic        frame_error_set,

  output logic        write_valid,
  output logic [9:0]  write_beat,
  output logic [47:0] write_data,
  output logic [15:0] write_tile,
  output logic        handover_valid,
  output logic        handover_drop,
  input  logic        write_accept
);

  typedef enum logic [1:0] {
    RECEIVE,
    DISCARD_AFTER_RESET,
    DISCARD_AFTER_ERROR
  } mode_t;

  // Port and skid registers
  logic        port_valid;
  logic [47:0] port_data;
  logic        port_last;
  logic        skid_valid;
  logic [47:0] skid_data;
  logic        skid_last;

  logic        write_free;
  logic        take_skid;
  logic        take_port;
  logic        park_port;
  logic        port_held;
  logic        skid_held;

  assign write_free = !write_valid || write_accept;
  assign take_skid = write_free && skid_valid;
  assign take_port = write_free && !skid_valid && port_valid;
  assign park_port = hist_ready && port_valid && !take_port;
  assign port_held = port_valid && !take_port;
  assign skid_held = skid_valid && !take_skid;

  // The port register loads only while hist_ready is high, and then it is
  // always emptied into the write stage or the skid register in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
      port_last <= 1'b0;
    end else if (hist_ready) begin
      port_valid <= hist_valid;
      port_data <= hist_data;
      port_last <= hist_last;
    end else if (take_port) begin
      port_valid <= 1'b0;
    end
  end

  // Settings at the port
  // Every tile's first beat follows a taken beat with hist_last, so the
  // pending set is sampled whenever the port can take a beat after one. The
  // copy of the edge that takes the first beat is the last one loaded.
  logic      after_last;
  logic      port_settings_clock;
  settings_t port_settings;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= 1'b1;
    end else if (hist_ready && hist_valid) begin
      after_last <= hist_last;
    end
  end

  rgs_clock_gate u_port_settings_gate (
    .clk(clk),
    .enable(hist_ready && after_last),
    .test_enable(scan_en),
    .gated_clk(port_settings_clock)
  );

  always_ff @(posedge port_settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      port_settings <= '0;
    end else begin
      port_settings <= cfg_settings;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
    end else if (park_port) begin
      skid_valid <= 1'b1;
      skid_data <= port_data;
      skid_last <= port_last;
    end else if (take_skid) begin
      skid_valid <= 1'b0;
    end
  end

  // Ready for the next cycle assumes a beat arrives in this one, so two
  // registers always cover the beats in flight. In steady state the write
  // stage takes the port register every cycle and hist_ready stays high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_ready <= 1'b0;
    end else begin
      hist_ready <= cfg_valid && !(port_held && skid_held) && !((port_held || skid_held) && hist_ready);
    end
  end

  // Beat decode
  logic        item_valid;
  logic [47:0] item_data;
  logic        item_last;
  mode_t       mode;
  logic [9:0]  beat;
  logic [15:0] tile_number;
  logic        tile_first;
  logic        tile_full;
  logic        gate_end;
  logic        receive;
  logic        tile_over;
  logic        frame_error;

  assign item_valid = take_skid || take_port;
  assign item_data = skid_valid ? skid_data : port_data;
  assign item_last = skid_valid ? skid_last : port_last;

  assign tile_first = beat == 10'd0;
  assign tile_full = &beat;
  assign gate_end = &beat[6:0];
  assign receive = item_valid && mode == RECEIVE;
  assign tile_over = item_last || tile_full;
  assign frame_error = item_last != tile_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= DISCARD_AFTER_RESET;
      beat <= '0;
      tile_number <= '0;
    end else if (receive) begin
      if (tile_over) begin
        beat <= '0;
        tile_number <= tile_number + 16'd1;
      end else begin
        beat <= beat + 10'd1;
      end
      if (tile_full && !item_last) begin
        mode <= DISCARD_AFTER_ERROR;
      end
    end else if (item_valid && item_last) begin
      mode <= RECEIVE;
      if (mode == DISCARD_AFTER_ERROR) begin
        tile_number <= tile_number + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error_set <= 1'b0;
    end else begin
      frame_error_set <= receive && frame_error;
    end
  end

  // Write stage
  // The beat that ends a dropped tile is written like any other. That is
  // harmless because the gate it ends is released without being read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_beat <= '0;
      write_data <= '0;
      write_tile <= '0;
      handover_valid <= 1'b0;
      handover_drop <= 1'b0;
    end else if (write_free) begin
      write_valid <= receive;
      handover_valid <= receive && (gate_end || tile_over);
      if (receive) begin
        write_beat <= beat;
        write_data <= item_data;
        write_tile <= tile_number;
        handover_drop <= frame_error;
      end
    end
  end

  // Settings of the tile
  // A first beat parked in the skid register needs no copy of its own. The
  // port takes at most one more beat before the skid register empties, and
  // port_settings loads again only if the parked beat had hist_last. That is a
  // one-beat tile, dropped with its only gate, so nothing reads its set.
  logic settings_clock;

  rgs_clock_gate u_settings_gate (
    .clk(clk),
    .enable(receive && tile_first),
    .test_enable(scan_en),
    .gated_clk(settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      tile_settings <= '0;
    end else begin
      tile_settings <= port_settings;
    end
  end

endmodule
