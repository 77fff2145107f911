// Merges see the gain unit's stream, which the stream task proves on rgs_gain
bind rgs_merge bin_stream_check #(.ASSUME(1'b1)) u_bin_stream (
  .clk       (clk),
  .rst_n     (rst_n),
  .bin_valid (bin_valid),
  .bin_info  (bin_info)
);
