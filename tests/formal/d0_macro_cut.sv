// The miter joins the free read word of the two copies of each macro, so both copies read the same
// word whenever their pins agree. The output holds between reads, as the kit's model does.
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic [63:0] word;
  logic [63:0] held;

  always_ff @(posedge A_CLK) begin
    if (A_MEN & A_REN) begin
      held <= word;
    end
  end

  assign A_DOUT = held;

endmodule
