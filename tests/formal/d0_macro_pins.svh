// SRAM pins of both copies: the enable in every cycle, the command and address while enabled, and
// the write data while written. The constant pins are compared in every cycle.
`define MACRO_PINS(C0, D0) \
  always_comb begin \
    assert (C0.A_MEN == D0.A_MEN); \
    if (C0.A_MEN) begin \
      assert (C0.A_WEN == D0.A_WEN && C0.A_REN == D0.A_REN && C0.A_ADDR == D0.A_ADDR); \
    end \
    if (C0.A_MEN && C0.A_WEN) begin \
      assert (C0.A_DIN == D0.A_DIN); \
    end \
    assert (C0.A_DLY == D0.A_DLY && C0.A_BM == D0.A_BM); \
    assert (C0.A_BIST_CLK == D0.A_BIST_CLK && C0.A_BIST_EN == D0.A_BIST_EN && C0.A_BIST_MEN == D0.A_BIST_MEN); \
    assert (C0.A_BIST_WEN == D0.A_BIST_WEN && C0.A_BIST_REN == D0.A_BIST_REN && C0.A_BIST_ADDR == D0.A_BIST_ADDR); \
    assert (C0.A_BIST_DIN == D0.A_BIST_DIN && C0.A_BIST_BM == D0.A_BIST_BM); \
  end
