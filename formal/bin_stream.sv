// Bin stream from the gain unit to the merges
module bin_stream_check
  import rgs_pkg::*;
#(
  parameter bit ASSUME = 1'b0
) (
  input logic      clk,
  input logic      rst_n,
  input logic      bin_valid,
  input bin_info_t bin_info
);

  // Every proof starts in reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // Bin index within its job
  logic [3:0] position;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      position <= '0;
    else if (bin_valid)
      position <= bin_info.job_end ? 4'd0 : position + 4'd1;

  // Jobs of 16 bins on consecutive cycles, four fields to a word
  logic job_open_holds;
  logic field_holds;
  logic job_end_holds;
  logic overlap_holds;

  assign job_open_holds = position == 4'd0 || bin_valid;
  assign field_holds = !bin_valid || bin_info.field == position[1:0];
  assign job_end_holds = !bin_valid || bin_info.job_end == (position == 4'd15);
  assign overlap_holds = !bin_valid || !bin_info.overlap || position[3:2] == 2'd0;

  always_comb
    if (rst_n) begin
      if (ASSUME) begin
        assume (job_open_holds);
        assume (field_holds);
        assume (job_end_holds);
        assume (overlap_holds);
      end else begin
        assert (job_open_holds);
        assert (field_holds);
        assert (job_end_holds);
        assert (overlap_holds);
      end
    end

endmodule
