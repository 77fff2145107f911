// Whole block in functional mode, from a core reset
module functional_mode_check (
  input logic clk,
  input logic core_rst_n,
  input logic test_mode,
  input logic scan_en
);

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!core_rst_n);
    assume (!test_mode);
    assume (!scan_en);
  end

endmodule

bind rgs functional_mode_check u_functional_mode (
  .clk        (clk_core),
  .core_rst_n (core_rst_n),
  .test_mode  (test_mode),
  .scan_en    (scan_en)
);
