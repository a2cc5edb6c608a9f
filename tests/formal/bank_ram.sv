// Pixel bank memory for the proofs. The macro has no model that the prover can read, so its
// read data is left free (read_data, driven by the proof) and is the same for both banks.
// That covers every content the real memory can hold, including the undefined word of a
// read and write of one address on the same edge.
module bank_ram (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data
);

  logic [31:0] read_data;

  assign rd_data = read_data;

endmodule
