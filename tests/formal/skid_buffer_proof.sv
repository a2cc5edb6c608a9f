// Release 3.0's skid buffer against release 2.2's, from reset, scan_en low
module skid_buffer_proof #(
  parameter int WIDTH = 8
) (
  input logic             rst_n,
  input logic             allow,
  input logic             in_valid,
  input logic [WIDTH-1:0] in_data,
  input logic             out_ready
);

  logic clk;
  logic in_reset;
  logic compare;
  logic reset;

  formal_clock u_clock (.clk, .in_reset, .compare);

  assign reset = rst_n && !in_reset;

  // Both releases
  logic             release_in_ready;
  logic             release_out_valid;
  logic [WIDTH-1:0] release_out_data;
  logic             spin_in_ready;
  logic             spin_out_valid;
  logic [WIDTH-1:0] spin_out_data;

  release_top_skid_buffer #(
    .WIDTH (WIDTH)
  ) u_release (
    .clk       (clk),
    .rst_n     (reset),
    .allow     (allow),
    .in_valid  (in_valid),
    .in_ready  (release_in_ready),
    .in_data   (in_data),
    .out_valid (release_out_valid),
    .out_ready (out_ready),
    .out_data  (release_out_data)
  );

  top_skid_buffer #(
    .WIDTH (WIDTH)
  ) u_spin (
    .clk       (clk),
    .rst_n     (reset),
    .scan_en   (1'b0),
    .allow     (allow),
    .in_valid  (in_valid),
    .in_ready  (spin_in_ready),
    .in_data   (in_data),
    .out_valid (spin_out_valid),
    .out_ready (out_ready),
    .out_data  (spin_out_data)
  );

  // Outputs
  formal_assert u_output_in_ready (.holds(!compare || release_in_ready == spin_in_ready));
  formal_assert u_output_out_valid (.holds(!compare || release_out_valid == spin_out_valid));
  formal_assert u_output_out_data (.holds(!compare || release_out_data == spin_out_data));

  // Helper invariants, which k-induction needs because a stall can hide the state. The spare
  // data need only agree while it holds a beat.
  logic [4:0] state_equal;

  assign state_equal = {u_release.main_valid == u_spin.main_valid, u_release.spare_valid == u_spin.spare_valid,
                        u_release.ready_q == u_spin.ready_q, u_release.main_data == u_spin.main_data,
                        !u_spin.spare_valid || u_release.spare_data == u_spin.spare_data};

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_state
    formal_assert u_invariant (.holds(!compare || state_equal[bit_index]));
  end

endmodule
