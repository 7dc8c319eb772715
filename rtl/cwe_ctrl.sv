module cwe_ctrl (
  input  logic        clk,
  input  logic        rst_sync_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // only the phase of the aligned flags is read here
  input  logic [13:0] frame_tick,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        win_end,
  input  logic        delay_changed,
  input  logic        aligned_valid,
  input  logic        aligned_clip,
  input  logic        cfg_enable,
  input  logic [13:0] cfg_int_len,
  input  logic [4:0]  cfg_iter,
  input  logic        pi_done,
  input  logic [3:0]  pi_dlane,
  output logic        busy,
  output logic        pass_start,
  output logic        pass_first,
  output logic        pass_last,
  output logic        pi_start,
  output logic [4:0]  pi_iter,
  output logic [3:0]  pi_perturb_lane,
  output logic [17:0] res_clip_count,
  output logic [15:0] res_int_count,
  output logic [3:0]  res_dlane
);

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    ITERATE
  } phase_t;

  phase_t      phase;
  phase_t      next_phase;
  logic [14:0] count;
  logic [14:0] next_count;
  logic [13:0] int_len;
  logic [14:0] pass_count;
  logic        collecting;
  logic        abandon;
  logic        start_allowed;
  logic        start;
  logic        iteration_due;

  // In COLLECT the count is the number of boundaries since the start, in ITERATE the number still
  // to pass before the next integration may start.
  assign pass_count = {1'b0, int_len};
  assign collecting = phase == COLLECT;
  assign abandon = collecting & (delay_changed | ~cfg_enable);
  assign start_allowed = (phase == IDLE) | abandon | ((phase == ITERATE) & (count == 15'd0));
  assign start = win_end & start_allowed & cfg_enable;
  assign pass_start = win_end & collecting & ~abandon & (count <= pass_count);
  assign pass_first = count == 15'd0;
  assign pass_last = count == pass_count;
  assign iteration_due = win_end & collecting & ~abandon & (count == pass_count + 15'd1);

  always_comb begin
    next_phase = phase;
    next_count = count;
    if (start) begin
      next_phase = COLLECT;
      next_count = 15'd0;
    end else if (win_end & start_allowed) begin
      next_phase = IDLE;
    end else if (abandon) begin
      next_phase = IDLE;
    end else if (pass_start) begin
      next_count = count + 15'd1;
    end else if (iteration_due) begin
      next_phase = ITERATE;
      next_count = {9'd0, pi_iter, 1'b0} + 15'd2;
    end else if (win_end & (phase == ITERATE)) begin
      next_count = count - 15'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      phase <= IDLE;
      count <= 15'd0;
      busy <= 1'b0;
      pi_start <= 1'b0;
      int_len <= 14'd0;
      pi_iter <= 5'd0;
    end else begin
      phase <= next_phase;
      count <= next_count;
      busy <= next_phase != IDLE;
      pi_start <= iteration_due;
      if (start) begin
        int_len <= cfg_int_len;
        pi_iter <= cfg_iter;
      end
    end
  end

  // clipped valid aligned snapshots of the windows being collected
  logic        clip_event;
  logic [17:0] clip_count;

  assign clip_event = frame_tick[10] & aligned_valid & aligned_clip & collecting & (count <= pass_count);

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      clip_count <= 18'd0;
    end else if (start) begin
      clip_count <= 18'd0;
    end else if (clip_event & (clip_count != 18'h3ffff)) begin
      clip_count <= clip_count + 18'd1;
    end
  end

  // integrations completed since reset
  logic [15:0] int_count;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      int_count <= 16'd0;
    end else if (pi_done) begin
      int_count <= int_count + 16'd1;
    end
  end

  assign pi_perturb_lane = int_count[3:0];
  assign res_clip_count = clip_count;
  assign res_int_count = int_count + 16'd1;
  assign res_dlane = pi_dlane;

endmodule
