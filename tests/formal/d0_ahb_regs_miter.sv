module d0_ahb_regs_miter (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  input  logic         cfg_ack,
  input  logic         cfg_loaded,
  input  logic         res_req,
  input  logic [383:0] result_weights,
  input  logic         result_empty,
  input  logic [4:0]   result_scale,
  input  logic [3:0]   result_dlane,
  input  logic [17:0]  result_clip_count,
  input  logic [15:0]  result_int_count,
  input  logic         result_sat,
  input  logic         overrun_flag,
  input  logic         frame_err_flag,
  input  logic         busy_flag
);

  logic [31:0]  ahb_hrdata [2];
  logic         ahb_hreadyout [2];
  logic         ahb_hresp [2];
  logic         cfg_req [2];
  logic         xfer_enable [2];
  logic [13:0]  xfer_int_len [2];
  logic [4:0]   xfer_iter [2];
  logic [3:0]   xfer_out_shift [2];
  logic [95:0]  xfer_delay [2];
  logic         res_ack [2];

  cwe_ahb_regs u_c0 (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata[0]),
    .ahb_hreadyout(ahb_hreadyout[0]),
    .ahb_hresp(ahb_hresp[0]),
    .cfg_req(cfg_req[0]),
    .cfg_ack(cfg_ack),
    .cfg_loaded(cfg_loaded),
    .xfer_enable(xfer_enable[0]),
    .xfer_int_len(xfer_int_len[0]),
    .xfer_iter(xfer_iter[0]),
    .xfer_out_shift(xfer_out_shift[0]),
    .xfer_delay(xfer_delay[0]),
    .res_req(res_req),
    .res_ack(res_ack[0]),
    .result_weights(result_weights),
    .result_empty(result_empty),
    .result_scale(result_scale),
    .result_dlane(result_dlane),
    .result_clip_count(result_clip_count),
    .result_int_count(result_int_count),
    .result_sat(result_sat),
    .overrun_flag(overrun_flag),
    .frame_err_flag(frame_err_flag),
    .busy_flag(busy_flag)
  );

  d0_cwe_ahb_regs u_d0 (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata[1]),
    .ahb_hreadyout(ahb_hreadyout[1]),
    .ahb_hresp(ahb_hresp[1]),
    .cfg_req(cfg_req[1]),
    .cfg_ack(cfg_ack),
    .cfg_loaded(cfg_loaded),
    .xfer_enable(xfer_enable[1]),
    .xfer_int_len(xfer_int_len[1]),
    .xfer_iter(xfer_iter[1]),
    .xfer_out_shift(xfer_out_shift[1]),
    .xfer_delay(xfer_delay[1]),
    .res_req(res_req),
    .res_ack(res_ack[1]),
    .result_weights(result_weights),
    .result_empty(result_empty),
    .result_scale(result_scale),
    .result_dlane(result_dlane),
    .result_clip_count(result_clip_count),
    .result_int_count(result_int_count),
    .result_sat(result_sat),
    .overrun_flag(overrun_flag),
    .frame_err_flag(frame_err_flag),
    .busy_flag(busy_flag)
  );

  // Both copies start in reset, and the registers without a reset power up alike in both.
  logic power_up = 1'b1;

  always_ff @(posedge hclk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (!hresetn);
      assume (xfer_enable[0] == xfer_enable[1] && xfer_int_len[0] == xfer_int_len[1]);
      assume (xfer_iter[0] == xfer_iter[1] && xfer_out_shift[0] == xfer_out_shift[1]);
      assume (xfer_delay[0] == xfer_delay[1]);
    end
  end

  // ports
  always_comb begin
    assert (ahb_hrdata[0] == ahb_hrdata[1]);
    assert (ahb_hreadyout[0] == ahb_hreadyout[1]);
    assert (ahb_hresp[0] == ahb_hresp[1]);
    assert (cfg_req[0] == cfg_req[1]);
    assert (xfer_enable[0] == xfer_enable[1]);
    assert (xfer_int_len[0] == xfer_int_len[1]);
    assert (xfer_iter[0] == xfer_iter[1]);
    assert (xfer_out_shift[0] == xfer_out_shift[1]);
    assert (xfer_delay[0] == xfer_delay[1]);
    assert (res_ack[0] == res_ack[1]);
  end

endmodule
