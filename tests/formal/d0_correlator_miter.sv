`include "cwe_config.svh"
`include "d0_macro_pins.svh"

module d0_correlator_miter #(
  parameter int MAC_COUNT = `CWE_MAC_COUNT
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         test_mode,
  input  logic [MAC_COUNT*128-1:0] operand,
  input  logic         pass_start,
  input  logic         pass_first,
  input  logic         pass_last,
  input  logic         pi_cv_ren,
  input  logic [1:0]   pi_cv_bank,
  input  logic [5:0]   pi_cv_addr
);

  logic [255:0] cv_rdata [2];
  logic [31:0]  pi_max_diag [2];
  logic [3:0]   pi_dlane [2];

  cwe_correlator #(
    .MAC_COUNT(MAC_COUNT)
  ) u_c0 (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .test_mode(test_mode),
    .operand(operand),
    .pass_start(pass_start),
    .pass_first(pass_first),
    .pass_last(pass_last),
    .pi_cv_ren(pi_cv_ren),
    .pi_cv_bank(pi_cv_bank),
    .pi_cv_addr(pi_cv_addr),
    .cv_rdata(cv_rdata[0]),
    .pi_max_diag(pi_max_diag[0]),
    .pi_dlane(pi_dlane[0])
  );

  d0_cwe_correlator #(
    .MAC_COUNT(MAC_COUNT)
  ) u_d0 (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .operand(operand),
    .pass_start(pass_start),
    .pass_first(pass_first),
    .pass_last(pass_last),
    .pi_cv_ren(pi_cv_ren),
    .pi_cv_bank(pi_cv_bank),
    .pi_cv_addr(pi_cv_addr),
    .cv_rdata(cv_rdata[1]),
    .pi_max_diag(pi_max_diag[1]),
    .pi_dlane(pi_dlane[1])
  );

  // Both copies start in reset, and the registers without a reset power up alike in both. Each SRAM
  // read register holds its macro's output, as C0's does after any cycle without a read of it.
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (!rst_sync_n);
      assume (u_c0.bank_addr == u_d0.bank_addr && u_c0.bank_din == u_d0.bank_din);
      assume (u_c0.row_sample == u_d0.row_sample && u_c0.column_sample == u_d0.column_sample);
      assume (u_c0.product_re == u_d0.product_re && u_c0.product_im == u_d0.product_im);
      assume (u_c0.diag_bank == u_d0.diag_bank && u_c0.diag_lane == u_d0.diag_lane);
      assume (u_c0.u_cv0.u_macro.held == u_d0.u_cv0.u_macro.held && u_c0.u_cv0.rdata == u_c0.u_cv0.u_macro.held);
      assume (u_c0.u_cv1.u_macro.held == u_d0.u_cv1.u_macro.held && u_c0.u_cv1.rdata == u_c0.u_cv1.u_macro.held);
      assume (u_c0.u_cv2.u_macro.held == u_d0.u_cv2.u_macro.held && u_c0.u_cv2.rdata == u_c0.u_cv2.u_macro.held);
      assume (u_c0.u_cv3.u_macro.held == u_d0.u_cv3.u_macro.held && u_c0.u_cv3.rdata == u_c0.u_cv3.u_macro.held);
      assume (u_d0.u_cv0.rdata == u_c0.u_cv0.rdata);
      assume (u_d0.u_cv1.rdata == u_c0.u_cv1.rdata);
      assume (u_d0.u_cv2.rdata == u_c0.u_cv2.rdata);
      assume (u_d0.u_cv3.rdata == u_c0.u_cv3.rdata);
    end
  end

  // The proof script cuts the product registers of both copies, so that the solver never compares two
  // multipliers. Each product is then free, except that equal samples give equal products in a cycle
  // after both copies loaded them. C0's products load in every cycle, D0's while their gate is open.
  logic samples_equal;

  always_ff @(posedge clk) begin
    samples_equal <= u_c0.row_sample == u_d0.row_sample && u_c0.column_sample == u_d0.column_sample &&
                     u_d0.u_product_gate.enable;
  end

  always_comb begin
    if (!power_up && samples_equal) begin
      assume (u_c0.product_re == u_d0.product_re && u_c0.product_im == u_d0.product_im);
    end
  end

  // ports
  always_comb begin
    assert (cv_rdata[0] == cv_rdata[1]);
    assert (pi_max_diag[0] == pi_max_diag[1]);
    assert (pi_dlane[0] == pi_dlane[1]);
  end

  // macro pins
  `MACRO_PINS(u_c0.u_cv0.u_macro, u_d0.u_cv0.u_macro)
  `MACRO_PINS(u_c0.u_cv1.u_macro, u_d0.u_cv1.u_macro)
  `MACRO_PINS(u_c0.u_cv2.u_macro, u_d0.u_cv2.u_macro)
  `MACRO_PINS(u_c0.u_cv3.u_macro, u_d0.u_cv3.u_macro)

  // Lemmas for the induction, which the ports alone do not give. The gated pipeline agrees with C0's
  // once the pass has been active for as many cycles as the stage is deep.
  logic [1:0]   active_cycles;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      active_cycles <= 2'd0;
    end else if (!u_c0.pass_active) begin
      active_cycles <= 2'd0;
    end else if (active_cycles != 2'd3) begin
      active_cycles <= active_cycles + 2'd1;
    end
  end

  // control registers, unchanged by the gates
  always_comb begin
    assert (u_c0.pass_active == u_d0.pass_active && u_c0.step == u_d0.step);
    assert (u_c0.first_q == u_d0.first_q && u_c0.last_q == u_d0.last_q);
    assert (u_c0.bank_men == u_d0.bank_men && u_c0.bank_wen == u_d0.bank_wen && u_c0.bank_ren == u_d0.bank_ren);
    assert (u_c0.bank_addr == u_d0.bank_addr);
    assert (u_c0.even_entry == u_d0.even_entry && u_c0.odd_entry == u_d0.odd_entry);
    assert (u_c0.diag_hit == u_d0.diag_hit);
  end

  // schedule of C0's pass
  always_comb begin
    if (u_c0.pass_active) assert (3'(u_c0.step > 7'd3 ? 7'd3 : u_c0.step) <= 3'(active_cycles));
    if (u_c0.bank_wen != 4'd0) assert (u_c0.pass_active && u_c0.step >= 7'd3);
    if (u_c0.diag_hit[0]) assert (u_c0.pass_active && active_cycles >= 2'd1 && u_c0.step <= 7'd68);
    if (u_c0.diag_hit[1]) assert (u_c0.pass_active && active_cycles >= 2'd2 && u_c0.step <= 7'd69);
    if (u_c0.diag_hit[2]) assert (active_cycles == 2'd3);
  end

  // gated pipeline
  always_comb begin
    if (active_cycles >= 2'd1) begin
      assert (u_c0.row_sample == u_d0.row_sample && u_c0.column_sample == u_d0.column_sample);
      assert (u_c0.diag_bank[0] == u_d0.diag_bank[0] && u_c0.diag_lane[0] == u_d0.diag_lane[0]);
    end
    if (active_cycles >= 2'd2) begin
      assert (u_c0.product_re == u_d0.product_re && u_c0.product_im == u_d0.product_im);
      assert (u_c0.diag_bank[1] == u_d0.diag_bank[1] && u_c0.diag_lane[1] == u_d0.diag_lane[1]);
    end
    if (active_cycles == 2'd3) begin
      assert (u_c0.bank_din == u_d0.bank_din);
      assert (u_c0.diag_bank[2] == u_d0.diag_bank[2] && u_c0.diag_lane[2] == u_d0.diag_lane[2]);
    end
  end

  // D0's read registers hold the macro's output whenever the cycle before read nothing.
  always_comb begin
    assert (u_c0.u_cv0.u_macro.held == u_d0.u_cv0.u_macro.held && u_c0.u_cv0.rdata == u_d0.u_cv0.rdata);
    if (!u_d0.u_cv0.read_done) assert (u_d0.u_cv0.rdata == u_d0.u_cv0.u_macro.held);
  end

  always_comb begin
    assert (u_c0.u_cv1.u_macro.held == u_d0.u_cv1.u_macro.held && u_c0.u_cv1.rdata == u_d0.u_cv1.rdata);
    if (!u_d0.u_cv1.read_done) assert (u_d0.u_cv1.rdata == u_d0.u_cv1.u_macro.held);
  end

  always_comb begin
    assert (u_c0.u_cv2.u_macro.held == u_d0.u_cv2.u_macro.held && u_c0.u_cv2.rdata == u_d0.u_cv2.rdata);
    if (!u_d0.u_cv2.read_done) assert (u_d0.u_cv2.rdata == u_d0.u_cv2.u_macro.held);
  end

  always_comb begin
    assert (u_c0.u_cv3.u_macro.held == u_d0.u_cv3.u_macro.held && u_c0.u_cv3.rdata == u_d0.u_cv3.rdata);
    if (!u_d0.u_cv3.read_done) assert (u_d0.u_cv3.rdata == u_d0.u_cv3.u_macro.held);
  end

endmodule
