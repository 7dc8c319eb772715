// The read data are joined between the two copies by the proof script, so both copies read the same
// values whenever their memories would hold the same words.
module cwe_sram_64x64 (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        clk,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] rdata
);
endmodule
