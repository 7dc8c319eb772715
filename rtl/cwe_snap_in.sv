module cwe_snap_in (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic [255:0] snap_data,
  input  logic         snap_valid,
  input  logic         snap_clip,
  output logic [255:0] frame_data,
  output logic         frame_clip,
  output logic         frame_valid,
  output logic         frame_next,
  output logic [13:0]  frame_tick,
  output logic         frame_clear,
  output logic [5:0]   wp,
  output logic [5:0]   wp_next,
  output logic         frame_err
);

  logic       locked;
  logic [2:0] remaining;
  logic       stretched;
  logic       load;
  logic       off_phase;

  // Before lock the next edge is a frame start only if it samples snap_valid, so the pin reaches
  // the timer and the delay-line write commands through a few gates.
  assign frame_next = locked ? (remaining == 3'd0) : snap_valid;
  assign load = frame_next & snap_valid;
  assign off_phase = locked & ~frame_next & snap_valid;
  assign wp_next = (locked & frame_next) ? wp + 6'd1 : wp;

  // frame timer
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      locked <= 1'b0;
      remaining <= 3'd0;
      stretched <= 1'b0;
      frame_err <= 1'b0;
      frame_clear <= 1'b0;
      frame_valid <= 1'b0;
      wp <= 6'd0;
    end else begin
      frame_err <= off_phase;
      if (frame_next) begin
        locked <= 1'b1;
        remaining <= 3'd7;
        stretched <= 1'b0;
        frame_clear <= stretched;
        frame_valid <= snap_valid;
        wp <= wp_next;
      end else begin
        frame_clear <= 1'b0;
        if (off_phase) begin
          remaining <= 3'd7;
          stretched <= 1'b1;
        end else if (locked) begin
          remaining <= remaining - 3'd1;
        end
      end
    end
  end

  // frame phase, bit k high in the k-th cycle after E0
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      frame_tick <= 14'd0;
    end else begin
      frame_tick <= {frame_tick[12:0], frame_next};
    end
  end

  // input registers, one clock gate per lane
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic        lane_clk;
    logic [15:0] sample;

    cwe_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      sample <= snap_data[16*lane +: 16];
    end

    assign frame_data[16*lane +: 16] = sample;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      frame_clip <= snap_clip;
    end
  end

endmodule
