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

`ifdef WEIGHT_HOLD_CASE
  // One pinned case for a bounded search without the invariants: ITER 2, INT_LEN 0, and a single
  // snap_valid in cycle 1 that locks the frame timer, with the frames free from cycle 600 on.
  logic [9:0] step = 10'd0;

  always_ff @(posedge clk) begin
    if (step != 10'd1023) step <= step + 10'd1;
  end

  always_comb begin
    if (!power_up) begin
      assume (rst_sync_n && cfg_enable && cfg_iter == 5'd2 && cfg_int_len == 14'd0 && !delay_changed);
      assume (pi_max_diag == 32'd1);
    end
    if (!power_up && step < 10'd600) begin
      assume (snap_valid == (step == 10'd1));
    end
  end
`else
  // Every input stays free after the reset of the first cycle. The counters below measure the
  // schedule in cycles and reset with the units. Each saturates at its top value, which then reads as
  // "at least that long ago".
  localparam logic [1:0] ITERATE = 2'd2;

  logic [4:0]  frame_age;
  logic [4:0]  previous_frame_age;
  logic [6:0]  frame8_age;
  logic [12:0] iteration_age;
  logic [7:0]  flush_age;
  logic        frame8_start;

  assign frame8_start = frame_next && u_capture.window_frame == 4'd7;

  // frame starts, and the start of frame 8 of a window
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      frame_age <= 5'd31;
      previous_frame_age <= 5'd31;
      frame8_age <= 7'd127;
    end else begin
      if (frame_next) begin
        frame_age <= 5'd1;
        previous_frame_age <= (frame_age == 5'd31) ? 5'd31 : frame_age + 5'd1;
      end else begin
        frame_age <= (frame_age == 5'd31) ? 5'd31 : frame_age + 5'd1;
        previous_frame_age <= (previous_frame_age == 5'd31) ? 5'd31 : previous_frame_age + 5'd1;
      end
      if (frame8_start) begin
        frame8_age <= 7'd1;
      end else if (frame8_age != 7'd127) begin
        frame8_age <= frame8_age + 7'd1;
      end
    end
  end

  // cycles since the boundary at which the iteration fell due, and since the last flush slot
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      iteration_age <= 13'd8191;
      flush_age <= 8'd255;
    end else begin
      if (u_ctrl.iteration_due) begin
        iteration_age <= 13'd1;
      end else if (iteration_age != 13'd8191) begin
        iteration_age <= iteration_age + 13'd1;
      end
      if (u_power_iter.issue_flush) begin
        flush_age <= 8'd1;
      end else if (flush_age != 8'd255) begin
        flush_age <= flush_age + 8'd1;
      end
    end
  end

  // The window frame shown by the capture unit lags a frame start by two cycles.
  logic [3:0]  current_frame;
  logic [15:0] window_position;
  logic [15:0] iterate_boundaries;
  logic [15:0] last_flush_age;
  logic [15:0] done_age;
  logic [15:0] waited;
  logic        iterate;

  assign current_frame = (frame_age != 5'd1) ? u_capture.window_frame :
                         (u_capture.window_frame == 4'd8) ? 4'd0 : u_capture.window_frame + 4'd1;

  // Lower bound on the cycles since the last window boundary. From frame 8's start to its boundary
  // it counts on from the boundary before, at least 60 cycles earlier.
  assign window_position = (frame8_age <= 7'd12) ? 16'd60 + 16'(frame8_age) : 16'(frame8_age) - 16'd12;

  assign iterate = u_ctrl.phase == ITERATE;
  assign iterate_boundaries = 16'(u_ctrl.pi_iter) * 16'd2 + 16'd2 - 16'(u_ctrl.count);
  assign last_flush_age = 16'(u_ctrl.pi_iter) * 16'd141 + 16'd138;
  assign done_age = last_flush_age + 16'd8;
  assign waited = 16'(iteration_age) - done_age;

  // frame timer: frames at least 8 cycles apart, and frame_tick the record of the last two starts
  always_comb begin
    if (!power_up) begin
      if (!u_snap_in.locked) begin
        assert (frame_age == 5'd31 && previous_frame_age == 5'd31 && frame8_age == 7'd127);
        assert (frame_tick == 14'd0 && u_snap_in.remaining == 3'd0);
        assert (u_capture.window_frame == 4'd8 && !u_capture.last_frame);
      end else begin
        assert (frame_age != 5'd0);
        assert (6'(frame_age) + 6'(u_snap_in.remaining) >= 6'd8);
      end
      assert (previous_frame_age == 5'd31 || 6'(previous_frame_age) >= 6'(frame_age) + 6'd8);
      if (frame_next) begin
        assert (frame_age >= 5'd8);
      end
    end
  end

  for (genvar k = 0; k < 14; k++) begin : g_tick
    always_comb begin
      if (!power_up) begin
        assert (frame_tick[k] == (frame_age == 5'(k + 1) || previous_frame_age == 5'(k + 1)));
      end
    end
  end

  // windows: frame 8 starts at least 72 cycles apart, each followed by its boundary 12 cycles later
  always_comb begin
    if (!power_up) begin
      assert (u_capture.window_frame <= 4'd8);
      assert (u_capture.win_end == (frame8_age == 7'd12));
      if (frame8_start) begin
        assert (frame8_age >= 7'd72);
      end
      if (u_snap_in.locked) begin
        if (current_frame <= 4'd7) begin
          assert (8'(frame8_age) >= 8'(current_frame) * 8'd8 + 8'd8 + 8'(frame_age));
        end
        if (current_frame == 4'd8) begin
          assert (frame_age == 5'd31 ? frame8_age >= 7'd31 : frame8_age == 7'(frame_age));
        end
        if (current_frame == 4'd0) begin
          assert (previous_frame_age == 5'd31 ? frame8_age >= 7'd31 : frame8_age == 7'(previous_frame_age));
        end
        if (u_capture.last_frame) begin
          assert (frame_age >= 5'd4 ? current_frame == 4'd8 : current_frame == 4'd0);
        end
        if (frame_age >= 5'd4 && current_frame == 4'd8) begin
          assert (u_capture.last_frame);
        end
        if (frame_age <= 5'd3 && current_frame == 4'd0 && previous_frame_age != 5'd31) begin
          assert (u_capture.last_frame);
        end
      end
    end
  end

  // control unit: ITERATE lasts 2I + 1 boundaries, and the iteration's age counts every one of them
  always_comb begin
    if (!power_up) begin
      assert (u_ctrl.phase != 2'd3);
      assert (pi_start == (iteration_age == 13'd1));
      if (iteration_age == 13'd1) begin
        assert (iterate && iterate_boundaries == 16'd0);
      end
      if (iterate) begin
        assert (u_ctrl.count <= 15'(u_ctrl.pi_iter) * 15'd2 + 15'd2);
        assert (16'(iteration_age) >= iterate_boundaries * 16'd72 + window_position);
      end
    end
  end

  // power iteration: slot s of product p runs 2 + 141 p + s cycles after the boundary, and the flush
  // pipeline follows the last flush slot
  always_comb begin
    if (!power_up) begin
      if (u_power_iter.running) begin
        assert (iterate && !u_power_iter.pi_empty);
        assert (u_power_iter.product <= u_ctrl.pi_iter && u_power_iter.slot <= 8'd140);
        assert (16'(iteration_age) == 16'(u_power_iter.product) * 16'd141 + 16'(u_power_iter.slot) + 16'd2);
        if (u_power_iter.slot >= 8'd137) begin
          assert (flush_age == u_power_iter.slot - 8'd136);
        end else if (u_power_iter.product != 5'd0) begin
          assert (flush_age == u_power_iter.slot + 8'd5);
        end else begin
          assert (flush_age >= 8'd8);
        end
      end
      if (!iterate || iteration_age <= 13'd1 || u_power_iter.pi_empty) begin
        assert (!u_power_iter.running && flush_age >= 8'd8);
      end else if (!u_power_iter.running) begin
        assert (16'(iteration_age) >= last_flush_age + 16'd5);
        assert (16'(flush_age) == ((16'(iteration_age) - last_flush_age >= 16'd255) ? 16'd255 : 16'(iteration_age) - last_flush_age));
      end
      assert (u_power_iter.req_flush == (flush_age == 8'd1));
      assert (u_power_iter.wait_flush == (flush_age == 8'd2));
      assert (u_power_iter.data_flush == (flush_age == 8'd3));
      assert (u_power_iter.scaled_flush == (flush_age == 8'd4));
      assert (u_power_iter.acc_flush == (flush_age == 8'd5));
      assert (u_power_iter.flush_done == (flush_age == 8'd6));
      assert (u_power_iter.norm_valid == (flush_age == 8'd7));
      if (u_power_iter.req_flush) begin
        assert (u_power_iter.req_last == (u_power_iter.product == u_ctrl.pi_iter));
      end
      if (u_power_iter.wait_flush) begin
        assert (u_power_iter.wait_last == (u_power_iter.product == u_ctrl.pi_iter));
      end
      if (u_power_iter.data_flush) begin
        assert (u_power_iter.data_last == (u_power_iter.product == u_ctrl.pi_iter));
      end
      if (u_power_iter.scaled_flush) begin
        assert (u_power_iter.scaled_last == (u_power_iter.product == u_ctrl.pi_iter));
      end
      if (u_power_iter.acc_flush) begin
        assert (u_power_iter.acc_last == !u_power_iter.running);
      end
      if (u_power_iter.flush_done) begin
        assert (u_power_iter.flush_last == !u_power_iter.running);
      end
      if (u_power_iter.norm_valid) begin
        assert (u_power_iter.norm_last == !u_power_iter.running);
      end
      if (pi_done) begin
        assert (iterate);
        assert (16'(iteration_age) == (pi_empty ? 16'd2 : done_age));
      end
    end
  end

  // A waiting set has seen no frame_tick[2] since pi_done, so no frame started in the cycles that
  // would have given one. The boundary of a frame 8 therefore comes at most 9 cycles after pi_done.
  always_comb begin
    if (!power_up && u_combiner.pending) begin
      assert (iterate && !u_power_iter.pi_empty && !u_power_iter.running);
      assert (16'(iteration_age) > done_age);
      assert (frame_age < 5'd4 || frame_age == 5'd31 || 16'(frame_age) > waited + 16'd2);
      assert (previous_frame_age < 5'd4 || previous_frame_age == 5'd31 || 16'(previous_frame_age) > waited + 16'd2);
    end
  end
`endif

endmodule
