module combiner_miter (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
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

  cwe_combiner u_orig (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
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

  mutant_cwe_combiner u_mutant (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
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

  logic power_up = 1'b1;
  logic [383:0] previous_weights;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
    previous_weights <= pi_weights;
  end

  // Both copies start in reset, and registers without a reset power up alike in both.
  always_comb begin
    if (power_up) begin
      assume (!rst_sync_n);
      assume (u_orig.sample_re == u_mutant.sample_re && u_orig.sample_im == u_mutant.sample_im);
      assume (u_orig.weight_re == u_mutant.weight_re && u_orig.weight_im == u_mutant.weight_im);
      assume (u_orig.term_re == u_mutant.term_re && u_orig.term_im == u_mutant.term_im);
      assume (u_orig.sum_re == u_mutant.sum_re && u_orig.sum_im == u_mutant.sum_im);
    end
  end

  // The rest of the block holds the weights of the power iteration from their load until the swap
  // takes them. This is the obligation that the proof leaves to the block.
  always_comb begin
    if (!power_up && u_orig.pending && !u_orig.load) begin
      assume (pi_weights == previous_weights);
    end
  end

  // The proof script cuts the rotator products of both copies. Each product is then free, except
  // that equal operands give equal products.
  logic operands_equal;

  always_ff @(posedge clk) begin
    operands_equal <= u_orig.sample_re == u_mutant.sample_re && u_orig.sample_im == u_mutant.sample_im &&
                      u_orig.weight_re == u_mutant.weight_re && u_orig.weight_im == u_mutant.weight_im;
  end

  always_comb begin
    if (!power_up && operands_equal) begin
      assume (u_orig.term_re == u_mutant.term_re && u_orig.term_im == u_mutant.term_im);
    end
  end

  // ports
  always_comb begin
    if (!power_up) begin
      assert (out_valid[0] == out_valid[1]);
      assert (out_i[0] == out_i[1] && out_q[0] == out_q[1]);
      assert (active_weights[0] == active_weights[1]);
      assert (out_sat[0] == out_sat[1]);
    end
  end

  // The changed shadow register of weight 13 loads in every cycle, so it holds the weights of the
  // cycle before. It agrees with the unchanged one whenever a swap can read it.
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    always_comb begin
      if (power_up) begin
        assume (u_orig.g_weight[lane].shadow == u_mutant.g_weight[lane].shadow);
      end else if (lane != 13 || u_orig.pending) begin
        assert (u_orig.g_weight[lane].shadow == u_mutant.g_weight[lane].shadow);
      end
    end
  end

  always_comb begin
    if (!power_up) begin
      assert (u_mutant.g_weight[13].shadow == previous_weights[24*13 +: 24]);
      assert (u_orig.pending == u_mutant.pending);
      assert (u_orig.rotor_lane == u_mutant.rotor_lane);
      assert (u_orig.sample_re == u_mutant.sample_re && u_orig.sample_im == u_mutant.sample_im);
      assert (u_orig.weight_re == u_mutant.weight_re && u_orig.weight_im == u_mutant.weight_im);
      assert (u_orig.term_re == u_mutant.term_re && u_orig.term_im == u_mutant.term_im);
      assert (u_orig.sum_re == u_mutant.sum_re && u_orig.sum_im == u_mutant.sum_im);
      assert (u_orig.frame_shift == u_mutant.frame_shift);
      assert (u_orig.output_valid == u_mutant.output_valid && u_orig.output_shift == u_mutant.output_shift);
    end
  end

endmodule
