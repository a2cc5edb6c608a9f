// Clock and checks shared by the equivalence proofs

// Core clock from the solver's global clock: low at step 0, a rising edge at every odd step.
// Reset is held over the first edge, and outputs are compared from step 1 on.
module formal_clock (
  output reg  clk,
  output wire in_reset,
  output wire compare
);
  reg [1:0] step = 2'd0;

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    if (step != 2'd3) begin
      step <= step + 2'd1;
    end
  end

  assign in_reset = step < 2'd2;
  assign compare  = step != 2'd0;
endmodule

module formal_assume (
  input wire holds
);
  always @* assume (holds);
endmodule

module formal_assert (
  input wire holds
);
  always @* assert (holds);
endmodule
