`include "d0_macro_pins.svh"

module d0_sram_miter (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din
);

  logic [63:0] rdata [2];

  cwe_sram_64x64 u_c0 (
    .clk(clk),
    .test_mode(test_mode),
    .men(men),
    .wen(wen),
    .ren(ren),
    .addr(addr),
    .din(din),
    .rdata(rdata[0])
  );

  d0_cwe_sram_64x64 u_d0 (
    .clk(clk),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .men(men),
    .wen(wen),
    .ren(ren),
    .addr(addr),
    .din(din),
    .rdata(rdata[1])
  );

  // The wrapper has no reset. Both copies power up alike, with the read register holding the
  // macro's output, as C0's does after any cycle without a read.
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (u_c0.u_macro.held == u_d0.u_macro.held);
      assume (u_c0.rdata == u_c0.u_macro.held);
      assume (u_d0.rdata == u_c0.rdata);
    end
  end

  // port
  always_comb begin
    assert (rdata[0] == rdata[1]);
  end

  // macro pins
  `MACRO_PINS(u_c0.u_macro, u_d0.u_macro)

endmodule
