module d0_cdc_miter (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         cfg_req,
  input  logic         xfer_enable,
  input  logic [13:0]  xfer_int_len,
  input  logic [4:0]   xfer_iter,
  input  logic [3:0]   xfer_out_shift,
  input  logic [95:0]  xfer_delay,
  input  logic         frame_err,
  input  logic         busy,
  input  logic         pi_done,
  input  logic         pi_empty,
  input  logic [383:0] pi_weights,
  input  logic [4:0]   pi_scale,
  input  logic [17:0]  res_clip_count,
  input  logic [15:0]  res_int_count,
  input  logic [3:0]   res_dlane,
  input  logic         out_sat,
  input  logic         res_ack
);

  logic         cfg_ack [2];
  logic         cfg_loaded [2];
  logic         cfg_enable [2];
  logic [13:0]  cfg_int_len [2];
  logic [4:0]   cfg_iter [2];
  logic [3:0]   cfg_out_shift [2];
  logic [95:0]  cfg_delay [2];
  logic         res_req [2];
  logic [383:0] result_weights [2];
  logic         result_empty [2];
  logic [4:0]   result_scale [2];
  logic [3:0]   result_dlane [2];
  logic [17:0]  result_clip_count [2];
  logic [15:0]  result_int_count [2];
  logic         result_sat [2];
  logic         overrun_flag [2];
  logic         frame_err_flag [2];
  logic         busy_flag [2];

  cwe_cdc u_c0 (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack[0]),
    .cfg_loaded(cfg_loaded[0]),
    .xfer_enable(xfer_enable),
    .xfer_int_len(xfer_int_len),
    .xfer_iter(xfer_iter),
    .xfer_out_shift(xfer_out_shift),
    .xfer_delay(xfer_delay),
    .cfg_enable(cfg_enable[0]),
    .cfg_int_len(cfg_int_len[0]),
    .cfg_iter(cfg_iter[0]),
    .cfg_out_shift(cfg_out_shift[0]),
    .cfg_delay(cfg_delay[0]),
    .frame_err(frame_err),
    .busy(busy),
    .pi_done(pi_done),
    .pi_empty(pi_empty),
    .pi_weights(pi_weights),
    .pi_scale(pi_scale),
    .res_clip_count(res_clip_count),
    .res_int_count(res_int_count),
    .res_dlane(res_dlane),
    .out_sat(out_sat),
    .res_req(res_req[0]),
    .res_ack(res_ack),
    .result_weights(result_weights[0]),
    .result_empty(result_empty[0]),
    .result_scale(result_scale[0]),
    .result_dlane(result_dlane[0]),
    .result_clip_count(result_clip_count[0]),
    .result_int_count(result_int_count[0]),
    .result_sat(result_sat[0]),
    .overrun_flag(overrun_flag[0]),
    .frame_err_flag(frame_err_flag[0]),
    .busy_flag(busy_flag[0])
  );

  d0_cwe_cdc u_d0 (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack[1]),
    .cfg_loaded(cfg_loaded[1]),
    .xfer_enable(xfer_enable),
    .xfer_int_len(xfer_int_len),
    .xfer_iter(xfer_iter),
    .xfer_out_shift(xfer_out_shift),
    .xfer_delay(xfer_delay),
    .cfg_enable(cfg_enable[1]),
    .cfg_int_len(cfg_int_len[1]),
    .cfg_iter(cfg_iter[1]),
    .cfg_out_shift(cfg_out_shift[1]),
    .cfg_delay(cfg_delay[1]),
    .frame_err(frame_err),
    .busy(busy),
    .pi_done(pi_done),
    .pi_empty(pi_empty),
    .pi_weights(pi_weights),
    .pi_scale(pi_scale),
    .res_clip_count(res_clip_count),
    .res_int_count(res_int_count),
    .res_dlane(res_dlane),
    .out_sat(out_sat),
    .res_req(res_req[1]),
    .res_ack(res_ack),
    .result_weights(result_weights[1]),
    .result_empty(result_empty[1]),
    .result_scale(result_scale[1]),
    .result_dlane(result_dlane[1]),
    .result_clip_count(result_clip_count[1]),
    .result_int_count(result_int_count[1]),
    .result_sat(result_sat[1]),
    .overrun_flag(overrun_flag[1]),
    .frame_err_flag(frame_err_flag[1]),
    .busy_flag(busy_flag[1])
  );

  // Both copies start in reset, and the registers without a reset power up alike in both.
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (!rst_sync_n);
      assume (result_weights[0] == result_weights[1] && result_empty[0] == result_empty[1]);
      assume (result_scale[0] == result_scale[1] && result_dlane[0] == result_dlane[1]);
      assume (result_clip_count[0] == result_clip_count[1] && result_int_count[0] == result_int_count[1]);
      assume (result_sat[0] == result_sat[1]);
    end
  end

  // ports
  always_comb begin
    assert (cfg_ack[0] == cfg_ack[1]);
    assert (cfg_loaded[0] == cfg_loaded[1]);
    assert (cfg_enable[0] == cfg_enable[1]);
    assert (cfg_int_len[0] == cfg_int_len[1]);
    assert (cfg_iter[0] == cfg_iter[1]);
    assert (cfg_out_shift[0] == cfg_out_shift[1]);
    assert (cfg_delay[0] == cfg_delay[1]);
    assert (res_req[0] == res_req[1]);
    assert (result_weights[0] == result_weights[1]);
    assert (result_empty[0] == result_empty[1]);
    assert (result_scale[0] == result_scale[1]);
    assert (result_dlane[0] == result_dlane[1]);
    assert (result_clip_count[0] == result_clip_count[1]);
    assert (result_int_count[0] == result_int_count[1]);
    assert (result_sat[0] == result_sat[1]);
    assert (overrun_flag[0] == overrun_flag[1]);
    assert (frame_err_flag[0] == frame_err_flag[1]);
    assert (busy_flag[0] == busy_flag[1]);
  end

endmodule
