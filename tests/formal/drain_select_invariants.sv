// Drain list select induction invariants

module drain_select_invariants (
  input logic             started,
  input logic             take_record_valid,
  input logic [1:0][11:0] ahead_length,
  input logic [1:0][11:0] left
);

  // Entries of each list still to be read, in the open list and the record taken
  logic [1:0][12:0] remaining;
  logic [1:0]       in_flight;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      remaining[l] = {1'b0, left[l]} + (u_engine.ahead_lists[l] ? {1'b0, ahead_length[l]} : 13'd0);
      in_flight[l] = u_engine.granted_valid && u_engine.granted_list == l[0] && !u_engine.granted_last;
    end
  end

  // Invariants that close the induction
  always_comb begin
    if (started) begin
      assert (u_engine.take_pending == take_record_valid);
      assert (!take_record_valid || u_engine.ahead_lists == 2'b00);
      assert (!u_engine.granted_valid || u_engine.prefer_list1 == !u_engine.granted_list);
      assert (!(u_engine.returning_continue[0] && u_engine.returning_continue[1]));
      assert (ahead_length[0] == ahead_length[1] || {1'b0, ahead_length[0]} == {1'b0, ahead_length[1]} + 13'd1);
      for (int l = 0; l < 2; l++) begin
        assert (u_engine.chain_open[l] == (left[l] != '0));
        assert (!u_engine.ahead_lists[l] || ahead_length[l] != '0);
        assert (!u_engine.ahead_lists[l] || (u_engine.ahead_head[l] == u_engine.ahead_tail[l]) == (ahead_length[l] == 12'd1));
        assert (!u_engine.next_valid[l] || u_engine.next_last[l] == (left[l] == 12'd1));
        if (u_engine.chain_open[l]) begin
          assert ({1'b0, u_engine.next_valid[l]} + {1'b0, u_engine.returning_continue[l]} + {1'b0, in_flight[l]} == 2'd1);
        end else begin
          assert (!u_engine.next_valid[l] && !u_engine.returning_continue[l] && !in_flight[l]);
        end
      end
      if (u_engine.prefer_list1) begin
        assert ({1'b0, remaining[1]} <= {1'b0, remaining[0]} + 14'd1);
      end else begin
        assert (remaining[1] <= remaining[0]);
      end
    end
  end

endmodule

bind drain_select drain_select_invariants u_invariants (.*);
