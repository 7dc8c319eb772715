module cwe_sram_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] rdata
);

  logic [63:0] macro_dout;

  // the macro stays disabled in test mode so that scan shift cannot write it
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men & ~test_mode),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(6'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // read data leaves the macro late in the cycle, so it is registered at the pins with no logic between
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
