// Release 3.0's event queue against release 2.2's, from reset, scan_en low. The owner never
// pushes into a full queue (the ingress pushes only with !full), so neither does the proof;
// the ingress proof covers the queue in place without that assumption.
module event_fifo_proof (
  input logic         rst_n,
  input logic         push,
  input logic [103:0] push_data,
  input logic         out_ready
);

  logic clk;
  logic in_reset;
  logic compare;
  logic reset;

  formal_clock u_clock (.clk, .in_reset, .compare);

  assign reset = rst_n && !in_reset;

  // Both releases
  logic         release_full;
  logic         release_idle;
  logic         release_out_valid;
  logic [103:0] release_out_data;
  logic         spin_full;
  logic         spin_idle;
  logic         spin_out_valid;
  logic [103:0] spin_out_data;

  release_top_event_fifo u_release (
    .clk       (clk),
    .rst_n     (reset),
    .scan_en   (1'b0),
    .push      (push),
    .push_data (push_data),
    .full      (release_full),
    .idle      (release_idle),
    .out_valid (release_out_valid),
    .out_ready (out_ready),
    .out_data  (release_out_data)
  );

  top_event_fifo u_spin (
    .clk       (clk),
    .rst_n     (reset),
    .scan_en   (1'b0),
    .push      (push),
    .push_data (push_data),
    .full      (spin_full),
    .idle      (spin_idle),
    .out_valid (spin_out_valid),
    .out_ready (out_ready),
    .out_data  (spin_out_data)
  );

  formal_assume u_not_full (.holds(!(push && release_full)));

  // Outputs
  formal_assert u_output_full (.holds(!compare || release_full == spin_full));
  formal_assert u_output_idle (.holds(!compare || release_idle == spin_idle));
  formal_assert u_output_out_valid (.holds(!compare || release_out_valid == spin_out_valid));
  formal_assert u_output_out_data (.holds(!compare || release_out_data == spin_out_data));

  // Helper invariants: equal pointers, and equal entries between the pointers. Entries outside
  // them may differ, since the storage has no reset.
  logic [4:0] state_equal;

  assign state_equal = {u_release.write_pointer == u_spin.write_pointer,
                        u_release.read_pointer == u_spin.read_pointer, u_release.count == u_spin.count,
                        u_spin.count <= 4'd8,
                        u_spin.write_pointer == 3'(u_spin.read_pointer + u_spin.count)};

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_state
    formal_assert u_invariant (.holds(!compare || state_equal[bit_index]));
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic held;

    assign held = 4'(3'(entry - u_spin.read_pointer)) < u_spin.count;

    formal_assert u_invariant (.holds(!compare || !held
                                  || u_release.g_entry[entry].stored == u_spin.g_entry[entry].stored));
  end

endmodule
