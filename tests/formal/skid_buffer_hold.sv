// A property of release 3.0's skid buffer alone: out_data changes only at an edge that leaves
// a beat on the output, so the data holds while out_valid is low. The equivalence proof implies
// it, and it says in one line what a data enable must never do.
module skid_buffer_hold #(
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

  logic             in_ready;
  logic             out_valid;
  logic [WIDTH-1:0] out_data;

  top_skid_buffer #(
    .WIDTH (WIDTH)
  ) u_spin (
    .clk       (clk),
    .rst_n     (reset),
    .scan_en   (1'b0),
    .allow     (allow),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // Output before the last edge, and whether reset was off over it
  logic [WIDTH-1:0] last_data;
  logic             settled;

  always_ff @(posedge clk or negedge reset) begin
    if (!reset) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    last_data <= out_data;
  end

  formal_assert u_output_hold (
    .holds(!compare || !reset || !settled || out_valid || out_data == last_data));

endmodule
