`include "cwe_config.svh"

// capture, control and correlator of one copy, with the SRAMs cut at their wrappers
module capture_block #(
  parameter bit MUTANT = 1'b0,
  parameter int MAC_COUNT = `CWE_MAC_COUNT
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [13:0]  frame_tick,
  input  logic [15:0]  lane_a,
  input  logic [15:0]  lane_b,
  input  logic         aligned_valid,
  input  logic         aligned_clip,
  input  logic         delay_changed,
  input  logic         cfg_enable,
  input  logic [13:0]  cfg_int_len,
  input  logic [4:0]   cfg_iter,
  input  logic         pi_done,
  input  logic         pi_cv_ren,
  input  logic [1:0]   pi_cv_bank,
  input  logic [5:0]   pi_cv_addr,
  output logic         win_end,
  output logic         busy,
  output logic         pass_start,
  output logic         pass_first,
  output logic         pass_last,
  output logic         pi_start,
  output logic [4:0]   pi_iter,
  output logic [3:0]   pi_perturb_lane,
  output logic [17:0]  res_clip_count,
  output logic [15:0]  res_int_count,
  output logic [3:0]   res_dlane,
  output logic [255:0] cv_rdata,
  output logic [31:0]  pi_max_diag,
  output logic [3:0]   pi_dlane
);

  logic [MAC_COUNT*128-1:0] operand;

  if (MUTANT) begin : g_capture
    mutant_cwe_capture #(
      .MAC_COUNT(MAC_COUNT)
    ) u_unit (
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
  end else begin : g_capture
    cwe_capture #(
      .MAC_COUNT(MAC_COUNT)
    ) u_unit (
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
  end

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

endmodule

module capture_miter (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [13:0]  frame_tick,
  input  logic [15:0]  lane_a,
  input  logic [15:0]  lane_b,
  input  logic         aligned_valid,
  input  logic         aligned_clip,
  input  logic         delay_changed,
  input  logic         cfg_enable,
  input  logic [13:0]  cfg_int_len,
  input  logic [4:0]   cfg_iter,
  input  logic         pi_done,
  input  logic         pi_cv_ren,
  input  logic [1:0]   pi_cv_bank,
  input  logic [5:0]   pi_cv_addr
);

  localparam int K = `CWE_MAC_COUNT / 2;

  logic         win_end [2];
  logic         busy [2];
  logic         pass_start [2];
  logic         pass_first [2];
  logic         pass_last [2];
  logic         pi_start [2];
  logic [4:0]   pi_iter [2];
  logic [3:0]   pi_perturb_lane [2];
  logic [17:0]  res_clip_count [2];
  logic [15:0]  res_int_count [2];
  logic [3:0]   res_dlane [2];
  logic [255:0] cv_rdata [2];
  logic [31:0]  pi_max_diag [2];
  logic [3:0]   pi_dlane [2];

  capture_block #(
    .MUTANT(1'b0)
  ) u_orig (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .frame_tick(frame_tick),
    .lane_a(lane_a),
    .lane_b(lane_b),
    .aligned_valid(aligned_valid),
    .aligned_clip(aligned_clip),
    .delay_changed(delay_changed),
    .cfg_enable(cfg_enable),
    .cfg_int_len(cfg_int_len),
    .cfg_iter(cfg_iter),
    .pi_done(pi_done),
    .pi_cv_ren(pi_cv_ren),
    .pi_cv_bank(pi_cv_bank),
    .pi_cv_addr(pi_cv_addr),
    .win_end(win_end[0]),
    .busy(busy[0]),
    .pass_start(pass_start[0]),
    .pass_first(pass_first[0]),
    .pass_last(pass_last[0]),
    .pi_start(pi_start[0]),
    .pi_iter(pi_iter[0]),
    .pi_perturb_lane(pi_perturb_lane[0]),
    .res_clip_count(res_clip_count[0]),
    .res_int_count(res_int_count[0]),
    .res_dlane(res_dlane[0]),
    .cv_rdata(cv_rdata[0]),
    .pi_max_diag(pi_max_diag[0]),
    .pi_dlane(pi_dlane[0])
  );

  capture_block #(
    .MUTANT(1'b1)
  ) u_mutant (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .frame_tick(frame_tick),
    .lane_a(lane_a),
    .lane_b(lane_b),
    .aligned_valid(aligned_valid),
    .aligned_clip(aligned_clip),
    .delay_changed(delay_changed),
    .cfg_enable(cfg_enable),
    .cfg_int_len(cfg_int_len),
    .cfg_iter(cfg_iter),
    .pi_done(pi_done),
    .pi_cv_ren(pi_cv_ren),
    .pi_cv_bank(pi_cv_bank),
    .pi_cv_addr(pi_cv_addr),
    .win_end(win_end[1]),
    .busy(busy[1]),
    .pass_start(pass_start[1]),
    .pass_first(pass_first[1]),
    .pass_last(pass_last[1]),
    .pi_start(pi_start[1]),
    .pi_iter(pi_iter[1]),
    .pi_perturb_lane(pi_perturb_lane[1]),
    .res_clip_count(res_clip_count[1]),
    .res_int_count(res_int_count[1]),
    .res_dlane(res_dlane[1]),
    .cv_rdata(cv_rdata[1]),
    .pi_max_diag(pi_max_diag[1]),
    .pi_dlane(pi_dlane[1])
  );

  `define ORIG u_orig
  `define MUT u_mutant

  // window boundaries since the last reset, and cycles since the second one
  logic [1:0] windows;
  logic [2:0] settled;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      windows <= 2'd0;
      settled <= 3'd0;
    end else begin
      if (`ORIG.win_end && windows != 2'd2) begin
        windows <= windows + 2'd1;
      end
      if (windows == 2'd2 && settled != 3'd7) begin
        settled <= settled + 3'd1;
      end
    end
  end

  // Both copies start in reset, and registers without a reset power up alike in both. The filled
  // flags of the changed copy have no reset, so they start free.
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (!rst_sync_n);
      assume (`ORIG.operand == `MUT.operand);
      assume (`ORIG.u_correlator.row_sample == `MUT.u_correlator.row_sample);
      assume (`ORIG.u_correlator.column_sample == `MUT.u_correlator.column_sample);
      assume (`ORIG.u_correlator.product_re == `MUT.u_correlator.product_re);
      assume (`ORIG.u_correlator.product_im == `MUT.u_correlator.product_im);
      assume (`ORIG.u_correlator.bank_din == `MUT.u_correlator.bank_din);
      assume (`ORIG.u_correlator.bank_addr == `MUT.u_correlator.bank_addr);
      assume (`ORIG.u_correlator.diag_bank == `MUT.u_correlator.diag_bank);
      assume (`ORIG.u_correlator.diag_lane == `MUT.u_correlator.diag_lane);
    end
  end

  for (genvar s = 0; s < K; s++) begin : g_slot
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      always_comb begin
        if (power_up) begin
          assume (`ORIG.g_capture.u_unit.g_slot[s].g_lane[lane].captured == `MUT.g_capture.u_unit.g_slot[s].g_lane[lane].captured);
        end else begin
          assert (`ORIG.g_capture.u_unit.g_slot[s].g_lane[lane].captured == `MUT.g_capture.u_unit.g_slot[s].g_lane[lane].captured);
        end
      end
    end
  end

  // The proof script cuts the product registers of both copies, so that the solver never compares two
  // multipliers. Each product is then free, except that equal samples give equal products.
  logic samples_equal;

  always_ff @(posedge clk) begin
    samples_equal <= `ORIG.u_correlator.row_sample == `MUT.u_correlator.row_sample &&
                     `ORIG.u_correlator.column_sample == `MUT.u_correlator.column_sample;
  end

  always_comb begin
    if (!power_up && samples_equal) begin
      assume (`ORIG.u_correlator.product_re == `MUT.u_correlator.product_re);
      assume (`ORIG.u_correlator.product_im == `MUT.u_correlator.product_im);
    end
  end

  // ports of both copies, and the SRAM pins whenever the macro is enabled, its write data only when written
  always_comb begin
    if (!power_up) begin
      assert (win_end[0] == win_end[1]);
      assert (busy[0] == busy[1]);
      assert (pass_start[0] == pass_start[1]);
      assert (pass_first[0] == pass_first[1]);
      assert (pass_last[0] == pass_last[1]);
      assert (pi_start[0] == pi_start[1]);
      assert (pi_iter[0] == pi_iter[1]);
      assert (pi_perturb_lane[0] == pi_perturb_lane[1]);
      assert (res_clip_count[0] == res_clip_count[1]);
      assert (res_int_count[0] == res_int_count[1]);
      assert (res_dlane[0] == res_dlane[1]);
      assert (cv_rdata[0] == cv_rdata[1]);
      assert (pi_max_diag[0] == pi_max_diag[1]);
      assert (pi_dlane[0] == pi_dlane[1]);
      for (int b = 0; b < 4; b++) begin
        assert (`ORIG.u_correlator.pin_men[b] == `MUT.u_correlator.pin_men[b]);
        if (`ORIG.u_correlator.pin_men[b]) begin
          assert (`ORIG.u_correlator.pin_ren[b] == `MUT.u_correlator.pin_ren[b]);
          assert (`ORIG.u_correlator.bank_wen[b] == `MUT.u_correlator.bank_wen[b]);
          assert (`ORIG.u_correlator.pin_addr[b] == `MUT.u_correlator.pin_addr[b]);
        end
        if (`ORIG.u_correlator.pin_men[b] && `ORIG.u_correlator.bank_wen[b]) begin
          assert (`ORIG.u_correlator.bank_din[b] == `MUT.u_correlator.bank_din[b]);
        end
      end
    end
  end

  // control registers, alike in both copies
  always_comb begin
    if (!power_up) begin
      assert (`ORIG.g_capture.u_unit.window_frame == `MUT.g_capture.u_unit.window_frame);
      assert (`ORIG.g_capture.u_unit.last_frame == `MUT.g_capture.u_unit.last_frame);
      assert (`ORIG.g_capture.u_unit.slot_count == `MUT.g_capture.u_unit.slot_count);
      assert (`ORIG.g_capture.u_unit.slot_write == `MUT.g_capture.u_unit.slot_write);
      assert (`ORIG.u_ctrl.phase == `MUT.u_ctrl.phase && `ORIG.u_ctrl.count == `MUT.u_ctrl.count);
      assert (`ORIG.u_ctrl.int_len == `MUT.u_ctrl.int_len && `ORIG.u_ctrl.clip_count == `MUT.u_ctrl.clip_count);
      assert (`ORIG.u_ctrl.int_count == `MUT.u_ctrl.int_count);
      assert (`ORIG.u_correlator.pass_active == `MUT.u_correlator.pass_active);
      assert (`ORIG.u_correlator.step == `MUT.u_correlator.step);
      assert (`ORIG.u_correlator.first_q == `MUT.u_correlator.first_q && `ORIG.u_correlator.last_q == `MUT.u_correlator.last_q);
      assert (`ORIG.u_correlator.bank_men == `MUT.u_correlator.bank_men);
      assert (`ORIG.u_correlator.bank_wen == `MUT.u_correlator.bank_wen);
      assert (`ORIG.u_correlator.bank_ren == `MUT.u_correlator.bank_ren);
      assert (`ORIG.u_correlator.bank_addr == `MUT.u_correlator.bank_addr);
      assert (`ORIG.u_correlator.even_entry == `MUT.u_correlator.even_entry);
      assert (`ORIG.u_correlator.odd_entry == `MUT.u_correlator.odd_entry);
      assert (`ORIG.u_correlator.diag_hit == `MUT.u_correlator.diag_hit);
      assert (`ORIG.u_correlator.diag_bank == `MUT.u_correlator.diag_bank);
      assert (`ORIG.u_correlator.diag_lane == `MUT.u_correlator.diag_lane);
    end
  end

  // The filled flags agree from the first boundary on, and the operands from the second. The data
  // path behind the operands follows them by one to three cycles.
  always_comb begin
    if (!power_up) begin
      if (windows != 2'd0) assert (`ORIG.g_capture.u_unit.filled == `MUT.g_capture.u_unit.filled);
      if (windows == 2'd2) assert (`ORIG.operand == `MUT.operand);
      if (windows == 2'd2 && settled >= 3'd1) begin
        assert (`ORIG.u_correlator.row_sample == `MUT.u_correlator.row_sample);
        assert (`ORIG.u_correlator.column_sample == `MUT.u_correlator.column_sample);
      end
      if (windows == 2'd2 && settled >= 3'd2) begin
        assert (`ORIG.u_correlator.product_re == `MUT.u_correlator.product_re);
        assert (`ORIG.u_correlator.product_im == `MUT.u_correlator.product_im);
      end
      if (windows == 2'd2 && settled >= 3'd3) assert (`ORIG.u_correlator.bank_din == `MUT.u_correlator.bank_din);
      assert (windows != 2'd3);
      if (windows != 2'd2) assert (settled == 3'd0);
    end
  end

  // No pass runs before the second boundary after reset, because an integration starts at a boundary
  // and its first pass at the next one.
  always_comb begin
    if (!power_up) begin
      if (`ORIG.u_ctrl.phase != 2'd0) assert (windows != 2'd0);
      if (`ORIG.u_correlator.pass_active) begin
        assert (windows == 2'd2);
        assert (3'(`ORIG.u_correlator.step > 7'd7 ? 7'd7 : `ORIG.u_correlator.step) <= settled);
      end
      if (`ORIG.u_correlator.bank_wen != 4'd0) assert (settled >= 3'd3);
      if (`ORIG.u_correlator.diag_hit[0]) assert (settled >= 3'd1);
      if (`ORIG.u_correlator.diag_hit[1]) assert (settled >= 3'd2);
      if (`ORIG.u_correlator.diag_hit[2]) assert (settled >= 3'd3);
    end
  end

endmodule
