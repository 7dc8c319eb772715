module cwe_delay_line (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         test_mode,
  input  logic [255:0] frame_data,
  input  logic         frame_clip,
  input  logic         frame_valid,
  input  logic         frame_next,
  /* verilator lint_off UNUSEDSIGNAL */
  // the phases after the last aligned flag are read by other units
  input  logic [13:0]  frame_tick,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         frame_clear,
  input  logic [5:0]   wp,
  input  logic [5:0]   wp_next,
  input  logic [95:0]  cfg_delay,
  output logic [15:0]  lane_a,
  output logic [15:0]  lane_b,
  output logic         aligned_valid,
  (* keep *)
  output logic         aligned_clip,
  output logic         delay_changed
);

  // delays in use, taken at each frame start
  logic [95:0] delay;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      delay <= 96'd0;
      delay_changed <= 1'b0;
    end else begin
      delay_changed <= frame_next & (cfg_delay != delay);
      if (frame_next) begin
        delay <= cfg_delay;
      end
    end
  end

  // bank commands
  // DL0 and DL2 write at E1 and read their lanes at E2..E5, DL1 and DL3 write at E5 and read at E6..E9.
  logic [3:0]      bank_men;
  logic [3:0]      bank_wen;
  logic [3:0]      bank_ren;
  logic [3:0][5:0] bank_addr;
  logic [3:0][63:0] bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       write;
    logic       read;
    logic [5:0] lane_delay;

    if (b % 2 == 0) begin : g_early
      assign write = frame_next;
      assign read = |frame_tick[3:0];
      always_comb begin
        if (frame_tick[0]) begin
          lane_delay = delay[6*(4*b) +: 6];
        end else if (frame_tick[1]) begin
          lane_delay = delay[6*(4*b+1) +: 6];
        end else if (frame_tick[2]) begin
          lane_delay = delay[6*(4*b+2) +: 6];
        end else begin
          lane_delay = delay[6*(4*b+3) +: 6];
        end
      end
    end else begin : g_late
      assign write = frame_tick[3];
      assign read = |frame_tick[7:4];
      always_comb begin
        if (frame_tick[4]) begin
          lane_delay = delay[6*(4*b) +: 6];
        end else if (frame_tick[5]) begin
          lane_delay = delay[6*(4*b+1) +: 6];
        end else if (frame_tick[6]) begin
          lane_delay = delay[6*(4*b+2) +: 6];
        end else begin
          lane_delay = delay[6*(4*b+3) +: 6];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        bank_men[b] <= 1'b0;
        bank_wen[b] <= 1'b0;
        bank_ren[b] <= 1'b0;
      end else begin
        bank_men[b] <= write | read;
        bank_wen[b] <= write;
        bank_ren[b] <= read;
      end
    end

    // the write of DL0 and DL2 is set up in the cycle before E0, while wp still points at the last frame
    always_ff @(posedge clk) begin
      if (write) begin
        bank_addr[b] <= (b % 2 == 0) ? wp_next : wp;
      end else begin
        bank_addr[b] <= wp - lane_delay;
      end
    end
  end

  // a frame without snap_valid writes zeros
  logic [63:0] write_mask;

  assign write_mask = {64{frame_valid}};

  cwe_sram_64x64 u_dl0 (
    .clk(clk),
    .test_mode(test_mode),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .ren(bank_ren[0]),
    .addr(bank_addr[0]),
    .din(frame_data[63:0] & write_mask),
    .rdata(bank_rdata[0])
  );

  cwe_sram_64x64 u_dl1 (
    .clk(clk),
    .test_mode(test_mode),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .ren(bank_ren[1]),
    .addr(bank_addr[1]),
    .din(frame_data[127:64] & write_mask),
    .rdata(bank_rdata[1])
  );

  cwe_sram_64x64 u_dl2 (
    .clk(clk),
    .test_mode(test_mode),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .ren(bank_ren[2]),
    .addr(bank_addr[2]),
    .din(frame_data[191:128] & write_mask),
    .rdata(bank_rdata[2])
  );

  cwe_sram_64x64 u_dl3 (
    .clk(clk),
    .test_mode(test_mode),
    .men(bank_men[3]),
    .wen(bank_wen[3]),
    .ren(bank_ren[3]),
    .addr(bank_addr[3]),
    .din(frame_data[255:192] & write_mask),
    .rdata(bank_rdata[3])
  );

  // valid and clip histories
  logic [63:0] valid_history;
  logic [63:0] clip_history;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      valid_history <= 64'd0;
      clip_history <= 64'd0;
    end else if (frame_tick[0]) begin
      if (frame_clear) begin
        valid_history <= 64'd0;
      end
      valid_history[wp] <= frame_valid;
      clip_history[wp] <= frame_valid & frame_clip;
    end
  end

  // source flags, looked up at each read address and delayed to meet the lane's read data
  logic       early_lookup;
  logic [5:0] source_a;
  logic [5:0] source_b;
  logic [1:0] valid_a;
  logic [1:0] valid_b;
  logic       clip_a;
  logic       clip_b;

  assign early_lookup = |frame_tick[4:1];
  assign source_a = early_lookup ? bank_addr[0] : bank_addr[1];
  assign source_b = early_lookup ? bank_addr[2] : bank_addr[3];

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      valid_a <= 2'd0;
      valid_b <= 2'd0;
      clip_a <= 1'b0;
      clip_b <= 1'b0;
    end else begin
      valid_a <= {valid_a[0], valid_history[source_a]};
      valid_b <= {valid_b[0], valid_history[source_b]};
      clip_a <= clip_history[source_a];
      clip_b <= clip_history[source_b];
    end
  end

  // aligned flags, complete in the cycle before E11
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      aligned_valid <= 1'b0;
      aligned_clip <= 1'b0;
    end else if (frame_tick[2]) begin
      aligned_valid <= valid_a[0] & valid_b[0];
      aligned_clip <= clip_a | clip_b;
    end else if (|frame_tick[9:3]) begin
      aligned_valid <= aligned_valid & valid_a[0] & valid_b[0];
      aligned_clip <= aligned_clip | clip_a | clip_b;
    end
  end

  // lane select and zero forcing
  logic       pick_late;
  logic [1:0] pick_lane;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      pick_late <= 1'b0;
      pick_lane <= 2'd0;
    end else begin
      pick_late <= |frame_tick[9:6];
      pick_lane <= {frame_tick[4] | frame_tick[5] | frame_tick[8] | frame_tick[9], frame_tick[3] | frame_tick[5] | frame_tick[7] | frame_tick[9]};
    end
  end

  logic [63:0] word_a;
  logic [63:0] word_b;

  assign word_a = pick_late ? bank_rdata[1] : bank_rdata[0];
  assign word_b = pick_late ? bank_rdata[3] : bank_rdata[2];
  assign lane_a = valid_a[1] ? word_a[16*pick_lane +: 16] : 16'd0;
  assign lane_b = valid_b[1] ? word_b[16*pick_lane +: 16] : 16'd0;

endmodule
