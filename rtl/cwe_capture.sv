module cwe_capture #(
  parameter int MAC_COUNT = 4
) (
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // the phases before the first lane and after the copy are read by other units
  input  logic [13:0]              frame_tick,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]              lane_a,
  input  logic [15:0]              lane_b,
  input  logic                     aligned_valid,
  output logic [MAC_COUNT*128-1:0] operand,
  output logic                     win_end
);

  localparam int K = MAC_COUNT / 2;
  localparam int SLOT_BITS = $clog2(K + 1);
  localparam logic [SLOT_BITS-1:0] SLOT_LIMIT = SLOT_BITS'(K);

  // window frame counter, frame 0 is the first after lock
  logic [3:0] window_frame;
  logic       last_frame;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      window_frame <= 4'd8;
      last_frame <= 1'b0;
      win_end <= 1'b0;
    end else begin
      if (frame_tick[0]) begin
        window_frame <= (window_frame == 4'd8) ? 4'd0 : window_frame + 4'd1;
      end
      if (frame_tick[2]) begin
        last_frame <= window_frame == 4'd8;
      end
      win_end <= frame_tick[10] & last_frame;
    end
  end

  // slot counter and filled flags
  logic [SLOT_BITS-1:0] slot_count;
  logic [SLOT_BITS-1:0] next_slot_count;
  logic [K-1:0]         filled;
  logic [K-1:0]         slot_write;
  (* keep *)
  logic                 accept;

  assign accept = frame_tick[10] & aligned_valid & (slot_count < SLOT_LIMIT);

  always_comb begin
    if (win_end) begin
      next_slot_count = '0;
    end else if (accept) begin
      next_slot_count = slot_count + 1'b1;
    end else begin
      next_slot_count = slot_count;
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      slot_count <= '0;
      filled <= '0;
    end else begin
      slot_count <= next_slot_count;
      if (win_end) begin
        filled <= '0;
      end else if (accept) begin
        for (int s = 0; s < K; s++) begin
          if (slot_count == SLOT_BITS'(s)) begin
            filled[s] <= 1'b1;
          end
        end
      end
    end
  end

  // The slot of a frame is chosen at E3, which can be the edge of the last frame's accept, so the
  // counter's next value is taken. Frame 0 writes slot 0 whatever the counter shows, because its
  // first lane can arrive on the edge that restarts the counter.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      slot_write <= '0;
    end else if (frame_tick[2]) begin
      for (int s = 0; s < K; s++) begin
        slot_write[s] <= (window_frame == 4'd0) ? (s == 0) : (next_slot_count == SLOT_BITS'(s));
      end
    end
  end

  // capture register, gated per slot and lane
  for (genvar s = 0; s < K; s++) begin : g_slot
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      logic        capture_clk;
      logic        operand_clk;
      logic [15:0] captured;
      logic [15:0] held;

      cwe_clock_gate u_capture_gate (
        .clk(clk),
        .enable(slot_write[s] & frame_tick[3 + lane % 8]),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        captured <= (lane < 8) ? lane_a : lane_b;
      end

      // operand register, loaded at the window boundary; unfilled slots load zero
      cwe_clock_gate u_operand_gate (
        .clk(clk),
        .enable(win_end),
        .test_enable(scan_en),
        .gated_clk(operand_clk)
      );

      always_ff @(posedge operand_clk) begin
        held <= filled[s] ? captured : 16'd0;
      end

      assign operand[256*s + 16*lane +: 16] = held;
    end
  end

endmodule
