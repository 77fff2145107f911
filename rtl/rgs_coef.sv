// Efficiency factors for the lanes and the APB factor access
//
// Factors of even gates sit in SRAM 0 and of odd gates in SRAM 1, at word
// 16 * floor(g / 2) + k, with the factor of lane j in field j. We read one word
// per beat on the sequencer's timing, so the factors reach the lanes together
// with the staging data. A factor access from the register unit takes any
// cycle in which its SRAM is not read for the current gate, which is at most
// one gate away because a started gate never stalls.
module rgs_coef
  import rgs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     sequence_valid,
  input  logic [2:0]               sequence_gate,
  input  logic [3:0]               sequence_index,

  input  logic                     factor_request,
  input  logic                     factor_write,
  input  logic [7:0]               factor_address,
  input  logic [31:0]              factor_write_data,
  input  logic [1:0]               factor_write_mask,
  output logic                     factor_ack,
  output logic [31:0]              factor_read_data,

  output logic [N_LANES-1:0][15:0] beat_factor
);

  // Factor access
  // Word offset a holds gate a[7:5] and bins 2 a[4:0] and 2 a[4:0] + 1, which
  // is SRAM a[5], word {a[7:6], a[4:1]} and the word half a[0].
  logic       factor_sram;
  logic [5:0] factor_word;
  logic       factor_half;
  logic       factor_busy;
  logic       factor_issue;
  logic [2:0] factor_stage;

  assign factor_sram = factor_address[5];
  assign factor_word = {factor_address[7:6], factor_address[4:1]};
  assign factor_half = factor_address[0];
  assign factor_issue = factor_request && !factor_busy && !(sequence_valid && sequence_gate[0] == factor_sram);

  // The request is a level held until the acknowledge, so we wait for it to
  // fall before taking another one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_busy <= 1'b0;
      factor_stage <= '0;
      factor_ack <= 1'b0;
    end else begin
      factor_busy <= factor_issue || (factor_busy && (factor_request || factor_stage != 3'd0 || factor_ack));
      factor_stage <= {factor_stage[1:0], factor_issue};
      factor_ack <= factor_stage[2];
    end
  end

  // SRAM requests
  logic [1:0]       sram_enable;
  logic [1:0]       sram_write;
  logic [1:0]       sram_read;
  logic [1:0][5:0]  sram_address;
  logic [1:0][31:0] sram_factors;
  logic [1:0][3:0]  sram_fields;
  logic [1:0][63:0] sram_write_data;
  logic [1:0][63:0] sram_write_mask;
  logic [1:0][63:0] sram_read_data;
  logic [1:0][63:0] capture_data;

  for (genvar sram = 0; sram < 2; sram++) begin : g_request
    logic lane_on;
    logic factor_on;
    logic write_clock;

    assign lane_on = sequence_valid && sequence_gate[0] == 1'(sram);
    assign factor_on = factor_issue && factor_sram == 1'(sram);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sram_enable[sram] <= 1'b0;
        sram_write[sram] <= 1'b0;
        sram_read[sram] <= 1'b0;
        sram_address[sram] <= '0;
      end else begin
        sram_enable[sram] <= lane_on || factor_on;
        sram_write[sram] <= factor_on && factor_write;
        sram_read[sram] <= lane_on || (factor_on && !factor_write);
        sram_address[sram] <= lane_on ? {sequence_gate[2:1], sequence_index} : factor_word;
      end
    end

    // Write data and mask load only for a factor access
    rgs_clock_gate u_write_gate (
      .clk(clk),
      .enable(factor_on),
      .test_enable(scan_en),
      .gated_clk(write_clock)
    );

    always_ff @(posedge write_clock or negedge rst_n) begin
      if (!rst_n) begin
        sram_factors[sram] <= '0;
        sram_fields[sram] <= '0;
      end else begin
        sram_factors[sram] <= factor_write_data;
        sram_fields[sram] <= {factor_write_mask & {2{factor_half}}, factor_write_mask & {2{!factor_half}}};
      end
    end

    // Each field's mask comes from one flop, so a factor is written whole
    assign sram_write_data[sram] = {2{sram_factors[sram]}};

    for (genvar field = 0; field < 4; field++) begin : g_field
      assign sram_write_mask[sram][16*field +: 16] = {16{sram_fields[sram][field]}};
    end
  end

  rgs_sram_64x64 u_sram [1:0] (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .read(sram_read),
    .address(sram_address),
    .write_data(sram_write_data),
    .write_mask(sram_write_mask),
    .read_data(sram_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= sram_read_data;
    end
  end

  // Lane factors, on the staging read timing
  logic [2:0] lane_sram;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sram <= '0;
      beat_factor <= '0;
    end else begin
      lane_sram <= {lane_sram[1:0], sequence_gate[0]};
      beat_factor <= capture_data[lane_sram[2]];
    end
  end

  // Factor read data
  logic        read_clock;
  logic [63:0] factor_capture;

  assign factor_capture = capture_data[factor_sram];

  rgs_clock_gate u_read_gate (
    .clk(clk),
    .enable(factor_stage[2]),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      factor_read_data <= '0;
    end else begin
      factor_read_data <= factor_half ? factor_capture[63:32] : factor_capture[31:0];
    end
  end

endmodule
