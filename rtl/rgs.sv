// Range-gate stitcher, top level
module rgs
  import rgs_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_rst_n,

  input  logic        hist_valid,
  output logic        hist_ready,
  input  logic [47:0] hist_data,
  input  logic        hist_last,

  output logic        ret_valid,
  input  logic        ret_ready,
  output logic [63:0] ret_data,
  output logic        ret_last,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched by the scan stage of the flow
  assign scan_out = '0;

  // Reset synchronizers
  logic core_reset_synchronized;
  logic apb_reset_synchronized;
  logic core_reset_n;
  logic apb_reset_n;

  rgs_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(1'b1),
    .q(core_reset_synchronized)
  );

  rgs_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(1'b1),
    .q(apb_reset_synchronized)
  );

  // The core reset also clears the pclk side of the register crossings. It is
  // both asserted and released on pclk there, because pclk flops with the APB
  // response in their fan-out must never see it change between edges.
  logic core_reset_pclk_synchronized;
  logic core_reset_pclk_n;

  rgs_sync u_core_reset_pclk_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(core_reset_synchronized),
    .q(core_reset_pclk_synchronized)
  );

  // Coefficient path reset
  // The command handshake, the sequencer and the coefficient SRAM requests are
  // reset two clk_core edges after the rest of the core and released two edges
  // after it, so that a core reset never changes a coefficient SRAM input
  // between edges. At the release no command or gate can be waiting yet,
  // because pclk has not seen CORE_UP and no commit has let a tile in.
  logic coef_reset_synchronized;
  logic coef_reset_n;

  rgs_sync u_coef_reset_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(core_reset_synchronized),
    .q(coef_reset_synchronized)
  );

  // Scan needs the reset pins to reach every flop directly
  assign core_reset_n = test_mode ? core_rst_n : core_reset_synchronized;
  assign apb_reset_n = test_mode ? presetn : apb_reset_synchronized;
  assign core_reset_pclk_n = test_mode ? core_rst_n : core_reset_pclk_synchronized;
  assign coef_reset_n = test_mode ? core_rst_n : coef_reset_synchronized;

  // Registers and crossings
  // Ingest copies cfg_settings at the first beat of every tile, so cfg_load is
  // not needed.
  settings_t   cfg_settings;
  logic        cfg_load;
  logic        cfg_valid;
  logic        factor_request;
  logic        factor_write;
  logic [7:0]  factor_address;
  logic [31:0] factor_write_data;
  logic [1:0]  factor_write_mask;
  logic        factor_ack;
  logic [31:0] factor_read_data;
  logic        frame_error_set;
  logic        nodata_set;

  rgs_regs u_regs (
    .pclk(pclk),
    .apb_rst_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk_core(clk_core),
    .core_rst_n(core_reset_n),
    .coef_rst_n(coef_reset_n),
    .core_pclk_rst_n(core_reset_pclk_n),
    .scan_en(scan_en),
    .cfg_settings(cfg_settings),
    .cfg_load(cfg_load),
    .cfg_valid(cfg_valid),
    .factor_request(factor_request),
    .factor_write(factor_write),
    .factor_address(factor_address),
    .factor_write_data(factor_write_data),
    .factor_write_mask(factor_write_mask),
    .factor_ack(factor_ack),
    .factor_read_data(factor_read_data),
    .frame_error_set(frame_error_set),
    .nodata_set(nodata_set)
  );

  // Ingest
  settings_t   tile_settings;
  logic        write_valid;
  logic [9:0]  write_beat;
  logic [47:0] write_data;
  logic [15:0] write_tile;
  logic        handover_valid;
  logic        handover_drop;
  logic        write_accept;

  rgs_ingest u_ingest (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .hist_valid(hist_valid),
    .hist_ready(hist_ready),
    .hist_data(hist_data),
    .hist_last(hist_last),
    .cfg_valid(cfg_valid),
    .cfg_settings(cfg_settings),
    .tile_settings(tile_settings),
    .frame_error_set(frame_error_set),
    .write_valid(write_valid),
    .write_beat(write_beat),
    .write_data(write_data),
    .write_tile(write_tile),
    .handover_valid(handover_valid),
    .handover_drop(handover_drop),
    .write_accept(write_accept)
  );

  // Staging and the beat stream
  logic                         sequence_valid;
  logic [2:0]                   sequence_gate;
  logic [3:0]                   sequence_index;
  logic                         read_valid;
  logic                         read_restart;
  logic [47:0]                  read_counts;
  logic [15:0]                  read_shots;
  logic                         beat_valid;
  logic [N_LANES-1:0][11:0]     beat_count;
  logic [N_LANES-1:0][18:0]     beat_survival;
  logic [N_LANES-1:0][15:0]     beat_factor;
  beat_info_t                   beat_info;
  settings_t                    beat_settings;
  logic [N_LANES-1:0]           tile_flushed;
  logic                         peak_start;
  logic                         peak_start_buffer;
  logic [15:0]                  peak_start_tile;
  settings_t                    peak_start_settings;
  logic                         release_valid;
  logic                         release_buffer;

  rgs_staging u_staging (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .coef_rst_n(coef_reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_beat(write_beat),
    .write_data(write_data),
    .write_tile(write_tile),
    .handover_valid(handover_valid),
    .handover_drop(handover_drop),
    .write_accept(write_accept),
    .tile_settings(tile_settings),
    .sequence_valid(sequence_valid),
    .sequence_gate(sequence_gate),
    .sequence_index(sequence_index),
    .read_valid(read_valid),
    .read_restart(read_restart),
    .read_counts(read_counts),
    .read_shots(read_shots),
    .beat_valid(beat_valid),
    .beat_count(beat_count),
    .beat_info(beat_info),
    .beat_settings(beat_settings),
    .tile_flushed(tile_flushed),
    .start(peak_start),
    .start_buffer(peak_start_buffer),
    .start_tile(peak_start_tile),
    .start_settings(peak_start_settings),
    .release_valid(release_valid),
    .release_buffer(release_buffer)
  );

  rgs_survival u_survival (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .read_valid(read_valid),
    .read_restart(read_restart),
    .read_counts(read_counts),
    .read_shots(read_shots),
    .beat_survival(beat_survival)
  );

  rgs_coef u_coef (
    .clk(clk_core),
    .rst_n(coef_reset_n),
    .scan_en(scan_en),
    .sequence_valid(sequence_valid),
    .sequence_gate(sequence_gate),
    .sequence_index(sequence_index),
    .factor_request(factor_request),
    .factor_write(factor_write),
    .factor_address(factor_address),
    .factor_write_data(factor_write_data),
    .factor_write_mask(factor_write_mask),
    .factor_ack(factor_ack),
    .factor_read_data(factor_read_data),
    .beat_factor(beat_factor)
  );

  // Correction lanes
  logic [N_LANES-1:0]       lane_valid;
  logic [N_LANES-1:0][15:0] lane_value;
  logic [N_LANES-1:0]       lane_nodata_hit;

  // Lane j is u_lane[j] and takes slice j of each array. The same holds for
  // the merges below.
  rgs_lane u_lane [N_LANES-1:0] (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .in_valid(beat_valid),
    .in_count(beat_count),
    .in_survival(beat_survival),
    .in_shots(beat_settings.shots),
    .in_factor(beat_factor),
    .out_valid(lane_valid),
    .out_value(lane_value),
    .out_nodata_hit(lane_nodata_hit)
  );

  // NODATA_HIT status
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      nodata_set <= 1'b0;
    end else begin
      nodata_set <= |lane_nodata_hit;
    end
  end

  // Gain
  logic                     bin_valid;
  logic [N_LANES-1:0][15:0] bin_value;
  bin_info_t                bin_info;

  rgs_gain u_gain (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_info(beat_info),
    .beat_settings(beat_settings),
    // lanes run in lockstep
    .lane_valid(lane_valid[0]),
    .lane_value(lane_value),
    .bin_valid(bin_valid),
    .bin_value(bin_value),
    .bin_info(bin_info)
  );

  // Merges, one per bank index
  logic                     peak_read_enable;
  logic                     peak_read_buffer;
  logic [7:0]               peak_read_word;
  logic [N_LANES-1:0][63:0] peak_read_data;

  rgs_merge u_merge [N_LANES-1:0] (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .bin_valid(bin_valid),
    .bin_value(bin_value),
    .bin_info(bin_info),
    .tile_flushed(tile_flushed),
    .read_enable(peak_read_enable),
    .read_buffer(peak_read_buffer),
    .read_word(peak_read_word),
    .read_data(peak_read_data)
  );

  // Peak engine
  rgs_peak u_peak (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .start(peak_start),
    .start_buffer(peak_start_buffer),
    .start_tile(peak_start_tile),
    .start_settings(peak_start_settings),
    .release_valid(release_valid),
    .release_buffer(release_buffer),
    .read_enable(peak_read_enable),
    .read_buffer(peak_read_buffer),
    .read_word(peak_read_word),
    .read_data(peak_read_data),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .ret_last(ret_last),
    .ret_ready(ret_ready)
  );

endmodule
