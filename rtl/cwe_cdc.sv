module cwe_cdc (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         cfg_req,
  output logic         cfg_ack,
  output logic         cfg_loaded,
  input  logic         xfer_enable,
  input  logic [13:0]  xfer_int_len,
  input  logic [4:0]   xfer_iter,
  input  logic [3:0]   xfer_out_shift,
  input  logic [95:0]  xfer_delay,
  output logic         cfg_enable,
  output logic [13:0]  cfg_int_len,
  output logic [4:0]   cfg_iter,
  output logic [3:0]   cfg_out_shift,
  output logic [95:0]  cfg_delay,
  input  logic         frame_err,
  input  logic         busy,
  input  logic         pi_done,
  input  logic         pi_empty,
  input  logic [383:0] pi_weights,
  input  logic [4:0]   pi_scale,
  input  logic [17:0]  res_clip_count,
  input  logic [15:0]  res_int_count,
  input  logic [3:0]   res_dlane,
  output logic         res_req,
  input  logic         res_ack,
  output logic [383:0] result_weights,
  output logic         result_empty,
  output logic [4:0]   result_scale,
  output logic [3:0]   result_dlane,
  output logic [17:0]  result_clip_count,
  output logic [15:0]  result_int_count,
  output logic         overrun_flag,
  output logic         frame_err_flag,
  output logic         busy_flag
);

  logic cfg_req_seen;
  logic load;
  logic res_ack_seen;
  logic res_ack_prev;
  logic ack_rise;
  logic post;

  // configuration receive
  cwe_sync #(
    .RESET_VALUE(1'b0)
  ) u_cfg_req_sync (
    .clk(clk),
    .rst_n(rst_sync_n),
    .d(cfg_req),
    .q(cfg_req_seen)
  );

  assign load = cfg_req_seen & ~cfg_ack;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      cfg_ack <= 1'b0;
      cfg_loaded <= 1'b0;
    end else begin
      if (load) begin
        cfg_ack <= 1'b1;
        cfg_loaded <= 1'b1;
      end else if (!cfg_req_seen) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      cfg_enable <= 1'b0;
      cfg_int_len <= 14'd15;
      cfg_iter <= 5'd7;
      cfg_out_shift <= 4'd8;
      cfg_delay <= '0;
    end else if (load) begin
      cfg_enable <= xfer_enable;
      cfg_int_len <= xfer_int_len;
      cfg_iter <= xfer_iter;
      cfg_out_shift <= xfer_out_shift;
      cfg_delay <= xfer_delay;
    end
  end

  // result post
  // the acknowledge synchronizer leaves reset at 1 so that a result is never loaded while
  // the AHB side may still be acknowledging the one before.
  cwe_sync #(
    .RESET_VALUE(1'b1)
  ) u_res_ack_sync (
    .clk(clk),
    .rst_n(rst_sync_n),
    .d(res_ack),
    .q(res_ack_seen)
  );

  assign post = pi_done & ~res_req & ~res_ack_seen;
  assign ack_rise = res_ack_seen & ~res_ack_prev;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      res_req <= 1'b0;
      res_ack_prev <= 1'b1;
    end else begin
      res_ack_prev <= res_ack_seen;
      if (post) begin
        res_req <= 1'b1;
      end else if (res_ack_seen) begin
        res_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (post) begin
      result_weights <= pi_weights;
      result_empty <= pi_empty;
      result_scale <= pi_scale;
      result_dlane <= res_dlane;
      result_clip_count <= res_clip_count;
      result_int_count <= res_int_count;
    end
  end

  // sticky status
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      overrun_flag <= 1'b0;
      frame_err_flag <= 1'b0;
      busy_flag <= 1'b0;
    end else begin
      busy_flag <= busy;
      if (pi_done & ~post) begin
        overrun_flag <= 1'b1;
      end else if (ack_rise) begin
        overrun_flag <= 1'b0;
      end
      if (frame_err) begin
        frame_err_flag <= 1'b1;
      end else if (ack_rise) begin
        frame_err_flag <= 1'b0;
      end
    end
  end

endmodule
