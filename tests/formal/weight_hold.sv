`include "cwe_config.svh"

// The obligation that the combiner proof of mutant 9 leaves to the block: the weights of the power
// iteration are not loaded again while a finished set waits for its swap. It is checked on the
// unchanged RTL of the units that decide it. The delay line and the correlator are left out, so their
// outputs are free inputs here.
module weight_hold (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic [255:0] snap_data,
  input  logic         snap_valid,
  input  logic         snap_clip,
  input  logic [15:0]  lane_a,
  input  logic [15:0]  lane_b,
  input  logic         aligned_valid,
  input  logic         aligned_clip,
  input  logic         delay_changed,
  input  logic         cfg_enable,
  input  logic [13:0]  cfg_int_len,
  input  logic [4:0]   cfg_iter,
  input  logic [3:0]   cfg_out_shift,
  input  logic [31:0]  pi_max_diag,
  input  logic [3:0]   pi_dlane,
  input  logic [255:0] cv_rdata
);

  localparam int MAC_COUNT = `CWE_MAC_COUNT;

  logic [255:0]             frame_data;
  logic                     frame_clip;
  logic                     frame_valid;
  logic                     frame_next;
  logic [13:0]              frame_tick;
  logic                     frame_clear;
  logic [5:0]               wp;
  logic [5:0]               wp_next;
  logic                     frame_err;
  logic [MAC_COUNT*128-1:0] operand;
  logic                     win_end;
  logic                     busy;
  logic                     pass_start;
  logic                     pass_first;
  logic                     pass_last;
  logic                     pi_start;
  logic [4:0]               pi_iter;
  logic [3:0]               pi_perturb_lane;
  logic [17:0]              res_clip_count;
  logic [15:0]              res_int_count;
  logic [3:0]               res_dlane;
  logic                     pi_cv_ren;
  logic [1:0]               pi_cv_bank;
  logic [5:0]               pi_cv_addr;
  logic                     pi_done;
  logic                     pi_empty;
  logic [383:0]             pi_weights;
  logic [4:0]               pi_scale;
  logic                     out_valid;
  logic [15:0]              out_i;
  logic [15:0]              out_q;
  logic [383:0]             active_weights;
  logic                     out_sat;

  cwe_snap_in u_snap_in (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .snap_data(snap_data),
    .snap_valid(snap_valid),
    .snap_clip(snap_clip),
    .frame_data(frame_data),
    .frame_clip(frame_clip),
    .frame_valid(frame_valid),
    .frame_next(frame_next),
    .frame_tick(frame_tick),
    .frame_clear(frame_clear),
    .wp(wp),
    .wp_next(wp_next),
    .frame_err(frame_err)
  );

  cwe_capture #(
    .MAC_COUNT(MAC_COUNT)
  ) u_capture (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .frame_tick(frame_tick),
    .lane_a(lane_a),
    .lane_b(lane_b),
    .aligned_valid(aligned_valid),
    .operand(operand),
    .win_end(win_end)
  );

  cwe_ctrl u_ctrl (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .frame_tick(frame_tick),
    .win_end(win_end),
    .delay_changed(delay_changed),
    .aligned_valid(aligned_valid),
    .aligned_clip(aligned_clip),
    .cfg_enable(cfg_enable),
    .cfg_int_len(cfg_int_len),
    .cfg_iter(cfg_iter),
    .pi_done(pi_done),
    .pi_dlane(pi_dlane),
    .busy(busy),
    .pass_start(pass_start),
    .pass_first(pass_first),
    .pass_last(pass_last),
    .pi_start(pi_start),
    .pi_iter(pi_iter),
    .pi_perturb_lane(pi_perturb_lane),
    .res_clip_count(res_clip_count),
    .res_int_count(res_int_count),
    .res_dlane(res_dlane)
  );

  cwe_power_iter u_power_iter (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .pi_start(pi_start),
    .pi_max_diag(pi_max_diag),
    .pi_dlane(pi_dlane),
    .pi_iter(pi_iter),
    .pi_perturb_lane(pi_perturb_lane),
    .pi_cv_ren(pi_cv_ren),
    .pi_cv_bank(pi_cv_bank),
    .pi_cv_addr(pi_cv_addr),
    .cv_rdata(cv_rdata),
    .active_weights(active_weights),
    .pi_done(pi_done),
    .pi_empty(pi_empty),
    .pi_weights(pi_weights),
    .pi_scale(pi_scale)
  );

  cwe_combiner u_combiner (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .frame_next(frame_next),
    .frame_valid(frame_valid),
    .frame_tick(frame_tick),
    .lane_a(lane_a),
    .lane_b(lane_b),
    .cfg_out_shift(cfg_out_shift),
    .pi_done(pi_done),
    .pi_empty(pi_empty),
    .pi_weights(pi_weights),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .active_weights(active_weights),
    .out_sat(out_sat)
  );

  // The weight register loads only on accept_start or norm_valid, so the property is stated on those
  // enables and leaves the data path out of the proof.
  logic power_up = 1'b1;
  logic weights_loaded;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
    weights_loaded <= u_power_iter.accept_start | u_power_iter.norm_valid;
  end

  always_comb begin
    if (power_up) begin
      assume (!rst_sync_n);
    end else if (u_combiner.pending && !u_combiner.load) begin
      assert (!weights_loaded);
    end
  end

endmodule
