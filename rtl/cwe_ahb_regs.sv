module cwe_ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  // byte lanes, SEQ against NONSEQ and the upper data bits do not matter to a word register file
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         cfg_req,
  input  logic         cfg_ack,
  input  logic         cfg_loaded,
  output logic         xfer_enable,
  output logic [13:0]  xfer_int_len,
  output logic [4:0]   xfer_iter,
  output logic [3:0]   xfer_out_shift,
  output logic [95:0]  xfer_delay,
  input  logic         res_req,
  output logic         res_ack,
  input  logic [383:0] result_weights,
  input  logic         result_empty,
  input  logic [4:0]   result_scale,
  input  logic [3:0]   result_dlane,
  input  logic [17:0]  result_clip_count,
  input  logic [15:0]  result_int_count,
  input  logic         overrun_flag,
  input  logic         frame_err_flag,
  input  logic         busy_flag
);

  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_INT_LEN = 6'h02;
  localparam logic [5:0] ADDR_ITER = 6'h03;
  localparam logic [5:0] ADDR_OUT_SHIFT = 6'h04;
  localparam logic [5:0] ADDR_CLIP_COUNT = 6'h05;
  localparam logic [5:0] ADDR_SCALE = 6'h06;
  localparam logic [5:0] ADDR_INT_COUNT = 6'h07;
  localparam logic [1:0] PAGE_DELAY = 2'b01;
  localparam logic [1:0] PAGE_WEIGHT = 2'b10;

  logic        take;
  logic        write_pending;
  logic [5:0]  bus_address;
  logic [3:0]  lane;
  logic        write_ctrl;
  (* keep *) logic status_write;
  logic        write_int_len;
  logic        write_iter;
  logic        write_out_shift;
  logic        write_delay;

  logic        ctrl_enable;
  logic [13:0] int_len;
  logic [4:0]  iter;
  logic [3:0]  out_shift;
  logic [95:0] delay;

  logic        cfg_ack_seen;
  logic        cfg_loaded_seen;
  logic        apply_pending;
  logic        xfer_idle;
  logic        send;
  logic        resend;
  logic        apply_busy;

  logic        done;
  logic        overrun;
  logic        frame_error;
  logic        busy;
  logic [23:0] weight;
  logic [31:0] result_data;
  logic [31:0] read_data;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // address phase
  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
      bus_address <= '0;
    end else begin
      write_pending <= take & ahb_hwrite & (ahb_hsize == 3'b010);
      if (take) begin
        bus_address <= ahb_haddr[7:2];
      end
    end
  end

  // data phase writes
  assign lane = bus_address[3:0];
  assign write_ctrl = write_pending & (bus_address == ADDR_CTRL);
  assign status_write = write_pending & (bus_address == ADDR_STATUS);
  assign write_int_len = write_pending & (bus_address == ADDR_INT_LEN);
  assign write_iter = write_pending & (bus_address == ADDR_ITER);
  assign write_out_shift = write_pending & (bus_address == ADDR_OUT_SHIFT);
  assign write_delay = write_pending & (bus_address[5:4] == PAGE_DELAY);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b0;
      int_len <= 14'd15;
      iter <= 5'd7;
      out_shift <= 4'd8;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= ahb_hwdata[0];
      end
      if (write_int_len) begin
        int_len <= ahb_hwdata[13:0];
      end
      if (write_iter) begin
        iter <= ahb_hwdata[4:0];
      end
      if (write_out_shift) begin
        out_shift <= ahb_hwdata[3:0];
      end
    end
  end

  // one register a lane, so that no write has a variable index
  for (genvar k = 0; k < 16; k++) begin : g_delay
    always_ff @(posedge hclk or negedge hresetn) begin
      if (!hresetn) begin
        delay[6 * k +: 6] <= '0;
      end else if (write_delay & (lane == 4'(k))) begin
        delay[6 * k +: 6] <= ahb_hwdata[5:0];
      end
    end
  end

  // configuration handshake
  cwe_sync #(
    .RESET_VALUE(1'b1)
  ) u_cfg_ack_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(cfg_ack),
    .q(cfg_ack_seen)
  );

  cwe_sync #(
    .RESET_VALUE(1'b1)
  ) u_cfg_loaded_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(cfg_loaded),
    .q(cfg_loaded_seen)
  );

  // a sample domain that lost its configuration to rst_n gets the buffer again unchanged,
  // so it returns to the last applied set and not to later register writes.
  assign xfer_idle = ~cfg_req & ~cfg_ack_seen;
  assign send = xfer_idle & apply_pending;
  assign resend = xfer_idle & ~apply_pending & ~cfg_loaded_seen;
  assign apply_busy = apply_pending | cfg_req | cfg_ack_seen | ~cfg_loaded_seen;

  // hresetn leaves an apply pending, which sends the reset values
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      apply_pending <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      if (write_ctrl & ahb_hwdata[1]) begin
        apply_pending <= 1'b1;
      end else if (send) begin
        apply_pending <= 1'b0;
      end
      if (send | resend) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_seen) begin
        cfg_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (send) begin
      xfer_enable <= ctrl_enable;
      xfer_int_len <= int_len;
      xfer_iter <= iter;
      xfer_out_shift <= out_shift;
      xfer_delay <= delay;
    end
  end

  // result handshake and status
  cwe_sync #(
    .RESET_VALUE(1'b0)
  ) u_res_req_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(res_req),
    .q(done)
  );

  cwe_sync #(
    .RESET_VALUE(1'b0)
  ) u_overrun_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(overrun_flag),
    .q(overrun)
  );

  cwe_sync #(
    .RESET_VALUE(1'b0)
  ) u_frame_err_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(frame_err_flag),
    .q(frame_error)
  );

  cwe_sync #(
    .RESET_VALUE(1'b0)
  ) u_busy_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(busy_flag),
    .q(busy)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      res_ack <= 1'b0;
    end else if (status_write & ahb_hwdata[0] & done) begin
      res_ack <= 1'b1;
    end else if (!done) begin
      res_ack <= 1'b0;
    end
  end

  // STATUS bit 6 is reserved for the sticky saturation flag of the next stepping. Its clear
  // strobe is kept without a load so that the spare flip-flop can be wired to it in metal.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic saturation_clear;
  /* verilator lint_on UNUSEDSIGNAL */
  assign saturation_clear = status_write & ahb_hwdata[6];

  // read data
  // result fields come from the sample domain's result register and are read only while
  // DONE shows the request, during which that register holds still.
  assign weight = result_weights[24 * lane +: 24];

  always_comb begin
    result_data = '0;
    case (bus_address)
      ADDR_CLIP_COUNT: result_data[17:0] = result_clip_count;
      ADDR_SCALE: result_data[11:0] = {result_dlane, 3'b000, result_scale};
      ADDR_INT_COUNT: result_data[15:0] = result_int_count;
      default: begin
        if (bus_address[5:4] == PAGE_WEIGHT) begin
          result_data = {{4{weight[23]}}, weight[23:12], {4{weight[11]}}, weight[11:0]};
        end
      end
    endcase
  end

  always_comb begin
    read_data = done ? result_data : '0;
    case (bus_address)
      ADDR_CTRL: read_data[0] = ctrl_enable;
      ADDR_STATUS: read_data[6:0] = {1'b0, frame_error, overrun, done & result_empty, apply_busy, busy, done};
      ADDR_INT_LEN: read_data[13:0] = int_len;
      ADDR_ITER: read_data[4:0] = iter;
      ADDR_OUT_SHIFT: read_data[3:0] = out_shift;
      default: begin
        if (bus_address[5:4] == PAGE_DELAY) begin
          read_data[5:0] = delay[6 * lane +: 6];
        end
      end
    endcase
  end

  assign ahb_hrdata = read_data;

endmodule
