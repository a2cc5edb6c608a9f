// Release 3.0's event ingress against release 2.2's, from reset, scan_en low. The line
// settings are free in every cycle, which covers any register write and tracker state.
module event_ingress_proof (
  input logic             rst_n,
  input logic             allow,
  input logic             s_evt_tvalid,
  input logic [127:0]     s_evt_tdata,
  input logic [31:0]      time_base,
  input logic             frame_parity,
  input logic [1:0]       slot_open,
  input logic [1:0]       slot_frame,
  input logic [1:0][31:0] slot_start,
  input logic [1:0][3:0]  slot_dwell,
  input logic [1:0]       slot_blocked,
  input logic             newest_half,
  input logic [3:0]       evt_ready
);

  logic clk;
  logic in_reset;
  logic compare;
  logic reset;

  formal_clock u_clock (.clk, .in_reset, .compare);

  assign reset = rst_n && !in_reset;

  // Both releases
  typedef struct packed {
    logic            s_evt_tready;
    logic [3:0]      evt_valid;
    logic [3:0][5:0] evt_element;
    logic [3:0][89:0] evt_amp;
    logic [3:0][6:0] evt_pixel;
    logic [3:0]      evt_half;
    logic            event_accepted;
    logic            event_dropped;
  } ingress_outputs;

  ingress_outputs release_outputs;
  ingress_outputs spin_outputs;

  release_top_event_ingress u_release (
    .clk            (clk),
    .rst_n          (reset),
    .scan_en        (1'b0),
    .allow          (allow),
    .s_evt_tvalid   (s_evt_tvalid),
    .s_evt_tready   (release_outputs.s_evt_tready),
    .s_evt_tdata    (s_evt_tdata),
    .time_base      (time_base),
    .frame_parity   (frame_parity),
    .slot_open      (slot_open),
    .slot_frame     (slot_frame),
    .slot_start     (slot_start),
    .slot_dwell     (slot_dwell),
    .slot_blocked   (slot_blocked),
    .newest_half    (newest_half),
    .evt_valid      (release_outputs.evt_valid),
    .evt_ready      (evt_ready),
    .evt_element    (release_outputs.evt_element),
    .evt_amp        (release_outputs.evt_amp),
    .evt_pixel      (release_outputs.evt_pixel),
    .evt_half       (release_outputs.evt_half),
    .event_accepted (release_outputs.event_accepted),
    .event_dropped  (release_outputs.event_dropped)
  );

  top_event_ingress u_spin (
    .clk            (clk),
    .rst_n          (reset),
    .scan_en        (1'b0),
    .allow          (allow),
    .s_evt_tvalid   (s_evt_tvalid),
    .s_evt_tready   (spin_outputs.s_evt_tready),
    .s_evt_tdata    (s_evt_tdata),
    .time_base      (time_base),
    .frame_parity   (frame_parity),
    .slot_open      (slot_open),
    .slot_frame     (slot_frame),
    .slot_start     (slot_start),
    .slot_dwell     (slot_dwell),
    .slot_blocked   (slot_blocked),
    .newest_half    (newest_half),
    .evt_valid      (spin_outputs.evt_valid),
    .evt_ready      (evt_ready),
    .evt_element    (spin_outputs.evt_element),
    .evt_amp        (spin_outputs.evt_amp),
    .evt_pixel      (spin_outputs.evt_pixel),
    .evt_half       (spin_outputs.evt_half),
    .event_accepted (spin_outputs.event_accepted),
    .event_dropped  (spin_outputs.event_dropped)
  );

  // Outputs
  formal_assert u_output_s_evt_tready (
    .holds(!compare || release_outputs.s_evt_tready == spin_outputs.s_evt_tready));
  formal_assert u_output_evt_valid (.holds(!compare || release_outputs.evt_valid == spin_outputs.evt_valid));
  formal_assert u_output_evt_element (
    .holds(!compare || release_outputs.evt_element == spin_outputs.evt_element));
  formal_assert u_output_evt_amp (.holds(!compare || release_outputs.evt_amp == spin_outputs.evt_amp));
  formal_assert u_output_evt_pixel (.holds(!compare || release_outputs.evt_pixel == spin_outputs.evt_pixel));
  formal_assert u_output_evt_half (.holds(!compare || release_outputs.evt_half == spin_outputs.evt_half));
  formal_assert u_output_event_accepted (
    .holds(!compare || release_outputs.event_accepted == spin_outputs.event_accepted));
  formal_assert u_output_event_dropped (
    .holds(!compare || release_outputs.event_dropped == spin_outputs.event_dropped));

  // Helper invariants: port and pipeline state, equal where it is valid. The lookup data
  // of release 2.2 is compared with the copy of the quadrant that the event goes to.
  logic [8:0] state_equal;

  assign state_equal = {u_release.u_port.main_valid == u_spin.u_port.main_valid,
                        u_release.u_port.spare_valid == u_spin.u_port.spare_valid,
                        u_release.u_port.ready_q == u_spin.u_port.ready_q,
                        u_release.u_port.main_data == u_spin.u_port.main_data,
                        u_release.u_port.spare_data == u_spin.u_port.spare_data,
                        u_release.align_valid == u_spin.align_valid,
                        !u_spin.align_valid || u_release.align_data == u_spin.align_data,
                        u_release.track_valid == u_spin.track_valid,
                        !u_spin.track_valid || (u_release.track_drop == u_spin.track_drop
                                                && u_release.track_quadrant == u_spin.track_quadrant)};

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_state
    formal_assert u_invariant (.holds(!compare || state_equal[bit_index]));
  end

  // Each queue: its entry copy, pointers, and the entries between the pointers
  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_queue
    logic       waiting;
    logic [5:0] queue_equal;

    assign waiting = u_spin.track_valid && !u_spin.track_drop && (u_spin.track_quadrant == 2'(quadrant));

    assign queue_equal = {!waiting || u_release.track_entry == u_spin.g_queue[quadrant].track_entry,
                          u_release.g_queue[quadrant].u_fifo.write_pointer
                            == u_spin.g_queue[quadrant].u_fifo.write_pointer,
                          u_release.g_queue[quadrant].u_fifo.read_pointer
                            == u_spin.g_queue[quadrant].u_fifo.read_pointer,
                          u_release.g_queue[quadrant].u_fifo.count == u_spin.g_queue[quadrant].u_fifo.count,
                          u_spin.g_queue[quadrant].u_fifo.count <= 4'd8,
                          u_spin.g_queue[quadrant].u_fifo.write_pointer
                            == 3'(u_spin.g_queue[quadrant].u_fifo.read_pointer
                                  + u_spin.g_queue[quadrant].u_fifo.count)};

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_state
      formal_assert u_invariant (.holds(!compare || queue_equal[bit_index]));
    end

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      logic held;

      assign held = 4'(3'(entry - u_spin.g_queue[quadrant].u_fifo.read_pointer))
                    < u_spin.g_queue[quadrant].u_fifo.count;

      formal_assert u_invariant (.holds(!compare || !held
                                    || u_release.g_queue[quadrant].u_fifo.g_entry[entry].stored
                                       == u_spin.g_queue[quadrant].u_fifo.g_entry[entry].stored));
    end
  end

endmodule
