// Inputs of make reset-assertion-bad: the bad top breaks R1 and R2 once each, the good top keeps both

module reset_assertion_bad (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        apb_pready,
  output logic [63:0] read_data
);

  // Core flag on a pclk synchronizer that the core reset clears at once
  logic core_up;
  logic core_up_metastable;
  logic core_up_sync;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n)
      core_up <= 1'b0;
    else
      core_up <= 1'b1;

  always_ff @(posedge pclk or negedge core_rst_n)
    if (!core_rst_n) begin
      core_up_metastable <= 1'b0;
      core_up_sync <= 1'b0;
    end else begin
      core_up_metastable <= core_up;
      core_up_sync <= core_up_metastable;
    end

  // R1: a presetn flop takes the cleared synchronizer
  always_ff @(posedge pclk or negedge presetn)
    if (!presetn)
      apb_pready <= 1'b0;
    else
      apb_pready <= apb_psel && core_up_sync;

  // R2: an address flop at the SRAM cleared through the core reset synchronizer
  logic       reset_metastable;
  logic       reset_sync;
  logic       core_reset_n;
  logic [5:0] address;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) begin
      reset_metastable <= 1'b0;
      reset_sync <= 1'b0;
    end else begin
      reset_metastable <= 1'b1;
      reset_sync <= reset_metastable;
    end

  assign core_reset_n = test_mode ? core_rst_n : reset_sync;

  always_ff @(posedge clk_core or negedge core_reset_n)
    if (!core_reset_n)
      address <= '0;
    else
      address <= address + 6'd1;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK(clk_core),
    .A_MEN(1'b1),
    .A_WEN(1'b0),
    .A_REN(1'b1),
    .A_ADDR(address),
    .A_DIN(64'h0),
    .A_BM(64'h0),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(6'h0),
    .A_BIST_DIN(64'h0),
    .A_BIST_BM(64'h0)
  );

endmodule

module reset_assertion_good (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        apb_pready,
  output logic [63:0] read_data
);

  // Core flag on a pclk synchronizer that no reset clears
  logic core_up;
  logic core_up_metastable;
  logic core_up_sync;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n)
      core_up <= 1'b0;
    else
      core_up <= 1'b1;

  always_ff @(posedge pclk) begin
    core_up_metastable <= core_up;
    core_up_sync <= core_up_metastable;
  end

  always_ff @(posedge pclk or negedge presetn)
    if (!presetn)
      apb_pready <= 1'b0;
    else
      apb_pready <= apb_psel && core_up_sync;

  // The core reset asserted on a clock edge for the SRAM side
  logic       reset_metastable;
  logic       reset_sync;
  logic [5:0] address;

  always_ff @(posedge clk_core) begin
    reset_metastable <= core_rst_n && !test_mode;
    reset_sync <= reset_metastable;
  end

  always_ff @(posedge clk_core)
    if (!reset_sync)
      address <= '0;
    else
      address <= address + 6'd1;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK(clk_core),
    .A_MEN(1'b1),
    .A_WEN(1'b0),
    .A_REN(1'b1),
    .A_ADDR(address),
    .A_DIN(64'h0),
    .A_BM(64'h0),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(6'h0),
    .A_BIST_DIN(64'h0),
    .A_BIST_BM(64'h0)
  );

endmodule
