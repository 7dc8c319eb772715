`include "cwe_config.svh"

module cwe #(
  parameter int MAC_COUNT = `CWE_MAC_COUNT
) (
  input  logic [255:0] snap_data,
  input  logic         snap_valid,
  input  logic         snap_clip,
  input  logic         clk,
  input  logic         rst_n,
  output logic         out_valid,
  output logic [15:0]  out_i,
  output logic [15:0]  out_q,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic                     rst_sync_n;

  logic [255:0]             frame_data;
  logic                     frame_clip;
  logic                     frame_valid;
  logic                     frame_next;
  logic [13:0]              frame_tick;
  logic                     frame_clear;
  logic [5:0]               wp;
  logic [5:0]               wp_next;
  logic                     frame_err;

  logic [15:0]              lane_a;
  logic [15:0]              lane_b;
  logic                     aligned_valid;
  logic                     aligned_clip;
  logic                     delay_changed;

  logic [MAC_COUNT*128-1:0] operand;
  logic                     win_end;
  logic                     pass_start;
  logic                     pass_first;
  logic                     pass_last;

  logic                     pi_start;
  logic [31:0]              pi_max_diag;
  logic [3:0]               pi_dlane;
  logic [4:0]               pi_iter;
  logic [3:0]               pi_perturb_lane;
  logic                     pi_cv_ren;
  logic [1:0]               pi_cv_bank;
  logic [5:0]               pi_cv_addr;
  logic [255:0]             cv_rdata;
  logic [383:0]             active_weights;
  logic                     pi_done;
  logic                     pi_empty;
  logic [383:0]             pi_weights;
  logic [4:0]               pi_scale;
  // the saturation pulse has no load until the A1 sticky flag is wired to it
  /* verilator lint_off UNUSEDSIGNAL */
  logic                     out_sat;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                     busy;
  logic [17:0]              res_clip_count;
  logic [15:0]              res_int_count;
  logic [3:0]               res_dlane;

  logic                     cfg_req;
  logic                     cfg_ack;
  logic                     cfg_loaded;
  logic                     xfer_enable;
  logic [13:0]              xfer_int_len;
  logic [4:0]               xfer_iter;
  logic [3:0]               xfer_out_shift;
  logic [95:0]              xfer_delay;
  logic                     cfg_enable;
  logic [13:0]              cfg_int_len;
  logic [4:0]               cfg_iter;
  logic [3:0]               cfg_out_shift;
  logic [95:0]              cfg_delay;

  logic                     res_req;
  logic                     res_ack;
  logic [383:0]             result_weights;
  logic                     result_empty;
  logic [4:0]               result_scale;
  logic [3:0]               result_dlane;
  logic [17:0]              result_clip_count;
  logic [15:0]              result_int_count;
  logic                     overrun_flag;
  logic                     frame_err_flag;
  logic                     busy_flag;

  // scan chains are stitched after placement
  assign scan_out = '0;

  cwe_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  // sample path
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

  cwe_delay_line u_delay_line (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .test_mode(test_mode),
    .frame_data(frame_data),
    .frame_clip(frame_clip),
    .frame_valid(frame_valid),
    .frame_next(frame_next),
    .frame_tick(frame_tick),
    .frame_clear(frame_clear),
    .wp(wp),
    .wp_next(wp_next),
    .cfg_delay(cfg_delay),
    .lane_a(lane_a),
    .lane_b(lane_b),
    .aligned_valid(aligned_valid),
    .aligned_clip(aligned_clip),
    .delay_changed(delay_changed)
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

  // covariance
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

  cwe_correlator #(
    .MAC_COUNT(MAC_COUNT)
  ) u_correlator (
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
    .cv_rdata(cv_rdata),
    .pi_max_diag(pi_max_diag),
    .pi_dlane(pi_dlane)
  );

  // weights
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

  // crossings
  cwe_cdc u_cdc (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_loaded(cfg_loaded),
    .xfer_enable(xfer_enable),
    .xfer_int_len(xfer_int_len),
    .xfer_iter(xfer_iter),
    .xfer_out_shift(xfer_out_shift),
    .xfer_delay(xfer_delay),
    .cfg_enable(cfg_enable),
    .cfg_int_len(cfg_int_len),
    .cfg_iter(cfg_iter),
    .cfg_out_shift(cfg_out_shift),
    .cfg_delay(cfg_delay),
    .frame_err(frame_err),
    .busy(busy),
    .pi_done(pi_done),
    .pi_empty(pi_empty),
    .pi_weights(pi_weights),
    .pi_scale(pi_scale),
    .res_clip_count(res_clip_count),
    .res_int_count(res_int_count),
    .res_dlane(res_dlane),
    .res_req(res_req),
    .res_ack(res_ack),
    .result_weights(result_weights),
    .result_empty(result_empty),
    .result_scale(result_scale),
    .result_dlane(result_dlane),
    .result_clip_count(result_clip_count),
    .result_int_count(result_int_count),
    .overrun_flag(overrun_flag),
    .frame_err_flag(frame_err_flag),
    .busy_flag(busy_flag)
  );

  // bus slave
  cwe_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_loaded(cfg_loaded),
    .xfer_enable(xfer_enable),
    .xfer_int_len(xfer_int_len),
    .xfer_iter(xfer_iter),
    .xfer_out_shift(xfer_out_shift),
    .xfer_delay(xfer_delay),
    .res_req(res_req),
    .res_ack(res_ack),
    .result_weights(result_weights),
    .result_empty(result_empty),
    .result_scale(result_scale),
    .result_dlane(result_dlane),
    .result_clip_count(result_clip_count),
    .result_int_count(result_int_count),
    .overrun_flag(overrun_flag),
    .frame_err_flag(frame_err_flag),
    .busy_flag(busy_flag)
  );

endmodule
