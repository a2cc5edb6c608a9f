// Acceptance-to-bank-write latency of isolated events, bound into edu_top beside the testbench

module event_latency_probe #(
  parameter int QUIET = 32,
  parameter int GIVE_UP = 64
) (
  input logic        clk,
  input logic        rst_n,
  input logic        accept,
  input logic [15:0] writes,
  input logic [3:0]  draining
);

  // An event is measured when no other event was accepted in the QUIET cycles before it or is
  // accepted before its first bank write, and no partition drains meanwhile, so that nothing
  // contends with it. Edges are counted from the edge that accepts it, as in the specification.
  int unsigned cycle;
  int unsigned last_accept;
  int unsigned start;
  int unsigned measured;
  int unsigned longest;
  int unsigned shortest;
  bit          seen_accept;
  bit          pending;

  initial begin
    cycle = 0;
    measured = 0;
    longest = 0;
    shortest = 0;
    seen_accept = 0;
    pending = 0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n !== 1'b1) begin
      pending = 0;
    end else begin
      if (pending) begin
        if (writes != '0) begin
          measured = measured + 1;
          if (cycle - start > longest) longest = cycle - start;
          if (shortest == 0 || cycle - start < shortest) shortest = cycle - start;
          pending = 0;
        end else if (accept || draining != '0 || cycle - start > GIVE_UP) begin
          pending = 0;
        end
      end
      if (accept) begin
        if (!pending && (!seen_accept || cycle - last_accept > QUIET) && draining == '0) begin
          pending = 1;
          start = cycle;
        end
        seen_accept = 1;
        last_accept = cycle;
      end
    end
  end

  final $display("EVENT LATENCY %0d events, %0d to %0d cycles", measured, shortest, longest);

endmodule

bind edu_top event_latency_probe u_event_latency_probe (
  .clk      (core_clk),
  .rst_n    (core_rst_n),
  .accept   (s_evt_tvalid && s_evt_tready),
  .writes   ({u_quad3.update_write, u_quad2.update_write, u_quad1.update_write, u_quad0.update_write}),
  .draining ({u_quad3.drain_active, u_quad2.drain_active, u_quad1.drain_active, u_quad0.drain_active})
);
