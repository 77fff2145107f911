// Forwarding of the merge's old-word read
module merge_forward_check (
  input logic       merge_read,
  input logic [2:0] old_pending,
  input logic       write_request,
  input logic       write_buffer,
  input logic [7:0] write_address,
  input logic       parked_buffer,
  input logic [7:0] parked_address,
  input logic       forward
);

  logic window;
  logic forward_taken;

  assign window = old_pending[0] || old_pending[1];
  assign forward_taken = !merge_read && window && write_request && write_buffer == parked_buffer
                         && write_address == parked_address;

  // The merge reads the old word in the cycle after the last bin of its job, and the next word of the
  // stream completes three cycles later, so no write of any address falls into the window.
  always_comb begin
    assert (!(window && write_request));
    assert (!forward_taken);
    assert (!forward);
  end

endmodule

bind rgs_merge merge_forward_check u_forward (
  .merge_read     (merge_read),
  .old_pending    (old_pending),
  .write_request  (write_request),
  .write_buffer   (write_buffer),
  .write_address  (write_address),
  .parked_buffer  (parked_buffer),
  .parked_address (parked_address),
  .forward        (forward)
);
