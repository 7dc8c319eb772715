module cwe_combiner (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         frame_next,
  /* verilator lint_off UNUSEDSIGNAL */
  // the phases before the weight swap are read by other units
  input  logic [13:0]  frame_tick,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         frame_valid,
  input  logic [15:0]  lane_a,
  input  logic [15:0]  lane_b,
  input  logic [3:0]   cfg_out_shift,
  input  logic         pi_done,
  input  logic         pi_empty,
  input  logic [383:0] pi_weights,
  output logic         out_valid,
  output logic [15:0]  out_i,
  output logic [15:0]  out_q,
  output logic [383:0] active_weights,
  (* keep *)
  output logic         out_sat
);

  // shadow and active weights
  // The swap happens at E3, the edge before the rotators take lane 0, so that no output mixes two
  // weight sets. A load on that same edge goes straight to the active weights.
  logic         load;
  logic         swap;
  logic         pending;

  assign load = pi_done & ~pi_empty;
  assign swap = frame_tick[2] & (pending | load);

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      pending <= 1'b0;
    end else begin
      pending <= (pending | load) & ~swap;
    end
  end

  // Only the shadow register is clock-gated. The active weights reset to 1024 + 0j, and an
  // asynchronous reset on a gated clock is missed by simulators when the reset starts at time zero.
  for (genvar lane = 0; lane < 16; lane++) begin : g_weight
    logic        shadow_clk;
    logic [23:0] shadow;

    cwe_clock_gate u_shadow_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow <= pi_weights[24*lane +: 24];
    end

    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        active_weights[24*lane +: 24] <= {12'd0, 12'd1024};
      end else if (swap) begin
        active_weights[24*lane +: 24] <= load ? pi_weights[24*lane +: 24] : shadow;
      end
    end
  end

  // lane and weight registers, lane j of each rotator after E(4+j)
  logic [2:0] rotor_lane;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      rotor_lane <= 3'd0;
    end else begin
      rotor_lane[0] <= frame_tick[3] | frame_tick[5] | frame_tick[7] | frame_tick[9];
      rotor_lane[1] <= frame_tick[4] | frame_tick[5] | frame_tick[8] | frame_tick[9];
      rotor_lane[2] <= |frame_tick[9:6];
    end
  end

  logic signed [7:0]  sample_re [2];
  logic signed [7:0]  sample_im [2];
  logic signed [11:0] weight_re [2];
  logic signed [11:0] weight_im [2];

  always_ff @(posedge clk) begin
    sample_re[0] <= lane_a[7:0];
    sample_im[0] <= lane_a[15:8];
    sample_re[1] <= lane_b[7:0];
    sample_im[1] <= lane_b[15:8];
    weight_re[0] <= active_weights[24*rotor_lane +: 12];
    weight_im[0] <= active_weights[24*rotor_lane + 12 +: 12];
    weight_re[1] <= active_weights[24*{1'b1, rotor_lane} +: 12];
    weight_im[1] <= active_weights[24*{1'b1, rotor_lane} + 12 +: 12];
  end

  // rotators, conj(w) * x
  logic signed [20:0] term_re [2];
  logic signed [20:0] term_im [2];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      term_re[r] <= 21'(weight_re[r] * sample_re[r]) + 21'(weight_im[r] * sample_im[r]);
      term_im[r] <= 21'(weight_re[r] * sample_im[r]) - 21'(weight_im[r] * sample_re[r]);
    end
  end

  // sum over the 16 lanes
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic signed [24:0] base_re;
  logic signed [24:0] base_im;

  assign base_re = frame_tick[5] ? 25'sd0 : sum_re;
  assign base_im = frame_tick[5] ? 25'sd0 : sum_im;

  always_ff @(posedge clk) begin
    if (|frame_tick[12:5]) begin
      sum_re <= base_re + 25'(term_re[0]) + 25'(term_re[1]);
      sum_im <= base_im + 25'(term_im[0]) + 25'(term_im[1]);
    end
  end

  // frame valid and shift, held past the next frame start until the output
  logic       output_strobe;
  logic [3:0] frame_shift;
  logic       output_valid;
  logic [3:0] output_shift;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      frame_shift <= 4'd8;
      output_valid <= 1'b0;
      output_shift <= 4'd8;
    end else begin
      if (frame_next) begin
        frame_shift <= cfg_out_shift;
      end
      if (frame_tick[6]) begin
        output_valid <= frame_valid;
        output_shift <= frame_shift;
      end
    end
  end

  assign output_strobe = frame_tick[13] & output_valid;

  // shift and saturate
  logic signed [24:0] shifted_re;
  logic signed [24:0] shifted_im;
  logic               saturate_re;
  logic               saturate_im;
  logic [15:0]        limit_re;
  logic [15:0]        limit_im;

  assign shifted_re = sum_re >>> output_shift;
  assign shifted_im = sum_im >>> output_shift;
  assign saturate_re = shifted_re[24:15] != {10{shifted_re[24]}};
  assign saturate_im = shifted_im[24:15] != {10{shifted_im[24]}};
  assign limit_re = shifted_re[24] ? 16'h8000 : 16'h7fff;
  assign limit_im = shifted_im[24] ? 16'h8000 : 16'h7fff;
  assign out_sat = output_strobe & (saturate_re | saturate_im);

  // output register
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
      out_i <= 16'd0;
      out_q <= 16'd0;
    end else begin
      out_valid <= output_strobe;
      if (output_strobe) begin
        out_i <= saturate_re ? limit_re : shifted_re[15:0];
        out_q <= saturate_im ? limit_im : shifted_im[15:0];
      end
    end
  end

endmodule
