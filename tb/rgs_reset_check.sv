// Four-state reset check: after both resets every control output is known
`timescale 1ns/1ps
module rgs_reset_check;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n;
  logic presetn;
  logic skip_reset;

  logic        hist_ready;
  logic        ret_valid;
  logic [63:0] ret_data;
  logic        ret_last;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  rgs dut (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .hist_valid  (1'b0),
    .hist_ready  (hist_ready),
    .hist_data   (48'h0),
    .hist_last   (1'b0),
    .ret_valid   (ret_valid),
    .ret_ready   (1'b1),
    .ret_data    (ret_data),
    .ret_last    (ret_last),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_pstrb   (4'h0),
    .apb_pprot   (3'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h0),
    .scan_out    (scan_out)
  );

  always #3.7035 clk_core = !clk_core;
  always #10.0 pclk = !pclk;

  // A run with +skip_reset never asserts the resets, which the check must reject
  initial begin
    int errors;
    skip_reset = $test$plusargs("skip_reset");
    errors = 0;
    core_rst_n = skip_reset;
    presetn = skip_reset;
    #150.0;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    #400.0;
    @(negedge clk_core);
    if ($isunknown(hist_ready) || $isunknown(ret_valid) || $isunknown(ret_last) || $isunknown(scan_out)) begin
      $display("RESET CHECK FAIL: clk_core outputs hist_ready %b ret_valid %b ret_last %b scan_out %b", hist_ready,
               ret_valid, ret_last, scan_out);
      errors++;
    end
    @(negedge pclk);
    if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
      $display("RESET CHECK FAIL: pclk outputs apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr);
      errors++;
    end
    if (errors == 0) begin
      $display("RESET CHECK PASS: hist_ready ret_valid ret_last scan_out apb_pready apb_pslverr known after reset");
    end
    $finish;
  end

endmodule
