// Release 3.0's bank pipeline against release 2.2's, from reset. Both banks read the same free
// memory data, and their memory pins must agree whenever the memory uses them.
module quad_bank_proof (
  input logic        rst_n,
  input logic [1:0]  line_open,
  input logic        update_valid,
  input logic [8:0]  update_addr,
  input logic        update_high,
  input logic [4:0]  update_inc,
  input logic        drain_req,
  input logic [8:0]  drain_addr,
  input logic [31:0] read_data
);

  logic clk;
  logic in_reset;
  logic compare;
  logic reset;

  formal_clock u_clock (.clk, .in_reset, .compare);

  assign reset = rst_n && !in_reset;

  // Both releases
  typedef struct packed {
    logic        update_pop;
    logic        drain_grant;
    logic        drain_data_valid;
    logic [31:0] drain_data;
    logic        drain_pending;
    logic        late;
    logic        saturate;
    logic        sweep_done;
    logic        idle;
    logic        update_write;
  } bank_outputs;

  bank_outputs release_outputs;
  bank_outputs spin_outputs;

  release_quad_bank u_release (
    .clk              (clk),
    .rst_n            (reset),
    .line_open        (line_open),
    .update_valid     (update_valid),
    .update_addr      (update_addr),
    .update_high      (update_high),
    .update_inc       (update_inc),
    .update_pop       (release_outputs.update_pop),
    .drain_req        (drain_req),
    .drain_addr       (drain_addr),
    .drain_grant      (release_outputs.drain_grant),
    .drain_data_valid (release_outputs.drain_data_valid),
    .drain_data       (release_outputs.drain_data),
    .drain_pending    (release_outputs.drain_pending),
    .late             (release_outputs.late),
    .saturate         (release_outputs.saturate),
    .sweep_done       (release_outputs.sweep_done),
    .idle             (release_outputs.idle),
    .update_write     (release_outputs.update_write)
  );

  quad_bank u_spin (
    .clk              (clk),
    .rst_n            (reset),
    .line_open        (line_open),
    .update_valid     (update_valid),
    .update_addr      (update_addr),
    .update_high      (update_high),
    .update_inc       (update_inc),
    .update_pop       (spin_outputs.update_pop),
    .drain_req        (drain_req),
    .drain_addr       (drain_addr),
    .drain_grant      (spin_outputs.drain_grant),
    .drain_data_valid (spin_outputs.drain_data_valid),
    .drain_data       (spin_outputs.drain_data),
    .drain_pending    (spin_outputs.drain_pending),
    .late             (spin_outputs.late),
    .saturate         (spin_outputs.saturate),
    .sweep_done       (spin_outputs.sweep_done),
    .idle             (spin_outputs.idle),
    .update_write     (spin_outputs.update_write)
  );

  assign u_release.u_ram.read_data = read_data;
  assign u_spin.u_ram.read_data    = read_data;

  // Outputs, and the memory pins while the memory reads or writes them
  formal_assert u_output_update_pop (
    .holds(!compare || release_outputs.update_pop == spin_outputs.update_pop));
  formal_assert u_output_drain_grant (
    .holds(!compare || release_outputs.drain_grant == spin_outputs.drain_grant));
  formal_assert u_output_drain_data_valid (
    .holds(!compare || release_outputs.drain_data_valid == spin_outputs.drain_data_valid));
  formal_assert u_output_drain_data (
    .holds(!compare || release_outputs.drain_data == spin_outputs.drain_data));
  formal_assert u_output_drain_pending (
    .holds(!compare || release_outputs.drain_pending == spin_outputs.drain_pending));
  formal_assert u_output_late (.holds(!compare || release_outputs.late == spin_outputs.late));
  formal_assert u_output_saturate (.holds(!compare || release_outputs.saturate == spin_outputs.saturate));
  formal_assert u_output_sweep_done (
    .holds(!compare || release_outputs.sweep_done == spin_outputs.sweep_done));
  formal_assert u_output_idle (.holds(!compare || release_outputs.idle == spin_outputs.idle));
  formal_assert u_output_update_write (
    .holds(!compare || release_outputs.update_write == spin_outputs.update_write));
  formal_assert u_output_rd_en (.holds(!compare || u_release.u_ram.rd_en == u_spin.u_ram.rd_en));
  formal_assert u_output_rd_addr (
    .holds(!compare || !u_spin.u_ram.rd_en || u_release.u_ram.rd_addr == u_spin.u_ram.rd_addr));
  formal_assert u_output_wr_en (.holds(!compare || u_release.u_ram.wr_en == u_spin.u_ram.wr_en));
  formal_assert u_output_wr_addr (
    .holds(!compare || !u_spin.u_ram.wr_en || u_release.u_ram.wr_addr == u_spin.u_ram.wr_addr));
  formal_assert u_output_wr_data (
    .holds(!compare || !u_spin.u_ram.wr_en || u_release.u_ram.wr_data == u_spin.u_ram.wr_data));

  // Helper invariants: control state equal, operands equal where their stage is valid, and
  // each forwarded word equal where its flag can select it. wrote_last marks a write at the
  // last edge, from the memory pins rather than the bank's own flag.
  logic wrote_last;

  always_ff @(posedge clk or negedge reset) begin
    if (!reset) begin
      wrote_last <= 1'b0;
    end else begin
      wrote_last <= u_spin.u_ram.wr_en;
    end
  end

  logic [23:0] state_equal;

  assign state_equal = {
    u_release.sweep_active == u_spin.sweep_active,
    u_release.sweep_addr == u_spin.sweep_addr,
    u_release.starve == u_spin.starve,
    u_release.s1_valid == u_spin.s1_valid,
    u_release.s1_clear == u_spin.s1_clear,
    u_release.s1_drain == u_spin.s1_drain,
    u_release.s1_forward_new == u_spin.s1_forward_new,
    u_release.s1_forward_old == u_spin.s1_forward_old,
    u_release.s2_valid == u_spin.s2_valid,
    u_release.s2_clear == u_spin.s2_clear,
    u_release.s2_drain == u_spin.s2_drain,
    u_release.s2_forward_new == u_spin.s2_forward_new,
    u_release.s2_forward_old == u_spin.s2_forward_old,
    !u_spin.s1_valid || u_release.s1_addr == u_spin.s1_addr,
    !u_spin.s1_valid || (u_release.s1_high == u_spin.s1_high && u_release.s1_inc == u_spin.s1_inc),
    !u_spin.s2_valid || u_release.s2_addr == u_spin.s2_addr,
    !u_spin.s2_valid || (u_release.s2_high == u_spin.s2_high && u_release.s2_inc == u_spin.s2_inc),
    u_release.read_data == u_spin.read_data,
    !wrote_last || u_release.written_1 == u_spin.written_1,
    !u_spin.s1_forward_new || u_spin.s2_valid,
    !u_spin.s1_forward_old || wrote_last,
    !u_spin.s2_forward_new || wrote_last,
    !u_spin.s2_forward_old || u_release.written_2 == u_spin.written_2,
    u_release.sweep_done == u_spin.sweep_done
  };

  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_state
    formal_assert u_invariant (.holds(!compare || state_equal[bit_index]));
  end

endmodule
