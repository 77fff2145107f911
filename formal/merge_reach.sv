// Reachable neighbours of the forwarding case, under the same stream
module merge_reach_check (
  input logic       merge_read,
  input logic [2:0] old_pending,
  input logic       write_request,
  input logic       write_buffer,
  input logic       parked_buffer,
  input logic       merged_write
);

  // The next word completes one cycle after the window closes
  always_comb begin
    cover (merge_read);
    cover (old_pending[2] && write_request && write_buffer == parked_buffer);
    cover (merged_write);
  end

endmodule

bind rgs_merge merge_reach_check u_reach (
  .merge_read    (merge_read),
  .old_pending   (old_pending),
  .write_request (write_request),
  .write_buffer  (write_buffer),
  .parked_buffer (parked_buffer),
  .merged_write  (merged_write)
);
