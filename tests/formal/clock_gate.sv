// Latch-based clock gate as the IHP and sky130 cells behave: the enable is taken while the
// clock is low and held while it is high, so the gated clock cannot glitch
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;

  always_latch begin
    if (!clk) begin
      open = enable || test_enable;
    end
  end

  assign gated_clk = clk && open;

endmodule
