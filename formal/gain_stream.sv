// Stream guarantee of the gain unit, for any lane input
bind rgs_gain bin_stream_check #(.ASSUME(1'b0)) u_bin_stream (
  .clk       (clk),
  .rst_n     (rst_n),
  .bin_valid (bin_valid),
  .bin_info  (bin_info)
);
