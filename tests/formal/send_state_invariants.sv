// Classify-stage hold miter induction invariants

module send_state_invariants (
  input logic started,
  input logic same_state,
  input logic same_at_next
);

  // The copies differ only in state_at_next, and only while the classify stage ignores it
  always_comb begin
    if (started) begin
      assert (same_state);
      assert (!u_original.class_fresh || same_at_next);
    end
  end

endmodule

bind send_state_miter send_state_invariants u_invariants (.*);
