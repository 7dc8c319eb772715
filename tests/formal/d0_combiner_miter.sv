module d0_combiner_miter (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         frame_next,
  input  logic [13:0]  frame_tick,
  input  logic         frame_valid,
  input  logic [15:0]  lane_a,
  input  logic [15:0]  lane_b,
  input  logic [3:0]   cfg_out_shift,
  input  logic         pi_done,
  input  logic         pi_empty,
  input  logic [383:0] pi_weights
);

  logic         out_valid [2];
  logic [15:0]  out_i [2];
  logic [15:0]  out_q [2];
  logic [383:0] active_weights [2];
  logic         out_sat [2];

  cwe_combiner u_c0 (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .frame_next(frame_next),
    .frame_tick(frame_tick),
    .frame_valid(frame_valid),
    .lane_a(lane_a),
    .lane_b(lane_b),
    .cfg_out_shift(cfg_out_shift),
    .pi_done(pi_done),
    .pi_empty(pi_empty),
    .pi_weights(pi_weights),
    .out_valid(out_valid[0]),
    .out_i(out_i[0]),
    .out_q(out_q[0]),
    .active_weights(active_weights[0]),
    .out_sat(out_sat[0])
  );

  d0_cwe_combiner u_d0 (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .frame_next(frame_next),
    .frame_tick(frame_tick),
    .frame_valid(frame_valid),
    .lane_a(lane_a),
    .lane_b(lane_b),
    .cfg_out_shift(cfg_out_shift),
    .pi_done(pi_done),
    .pi_empty(pi_empty),
    .pi_weights(pi_weights),
    .out_valid(out_valid[1]),
    .out_i(out_i[1]),
    .out_q(out_q[1]),
    .active_weights(active_weights[1]),
    .out_sat(out_sat[1])
  );

  // Both copies start in reset, and the registers without a reset power up alike in both.
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (!rst_sync_n);
      assume (u_c0.sample_re == u_d0.sample_re && u_c0.sample_im == u_d0.sample_im);
      assume (u_c0.weight_re == u_d0.weight_re && u_c0.weight_im == u_d0.weight_im);
      assume (u_c0.term_re == u_d0.term_re && u_c0.term_im == u_d0.term_im);
      assume (u_c0.sum_re == u_d0.sum_re && u_c0.sum_im == u_d0.sum_im);
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    always_comb begin
      if (power_up) begin
        assume (u_c0.g_weight[lane].shadow == u_d0.g_weight[lane].shadow);
      end
    end
  end

  // The proof script cuts the rotator products of both copies, so that the solver never compares two
  // multipliers. Each product is then free, except that equal operands give equal products.
  logic operands_equal;

  always_ff @(posedge clk) begin
    operands_equal <= u_c0.sample_re == u_d0.sample_re && u_c0.sample_im == u_d0.sample_im &&
                      u_c0.weight_re == u_d0.weight_re && u_c0.weight_im == u_d0.weight_im;
  end

  always_comb begin
    if (!power_up && operands_equal) begin
      assume (u_c0.term_re == u_d0.term_re && u_c0.term_im == u_d0.term_im);
    end
  end

  // ports
  always_comb begin
    assert (out_valid[0] == out_valid[1]);
    assert (out_i[0] == out_i[1]);
    assert (out_q[0] == out_q[1]);
    assert (active_weights[0] == active_weights[1]);
    assert (out_sat[0] == out_sat[1]);
  end

endmodule
