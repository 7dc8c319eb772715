`include "d0_macro_pins.svh"

module d0_delay_line_miter (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         test_mode,
  input  logic [255:0] frame_data,
  input  logic         frame_clip,
  input  logic         frame_valid,
  input  logic         frame_next,
  input  logic [13:0]  frame_tick,
  input  logic         frame_clear,
  input  logic [5:0]   wp,
  input  logic [5:0]   wp_next,
  input  logic [95:0]  cfg_delay
);

  logic [15:0]  lane_a [2];
  logic [15:0]  lane_b [2];
  logic         aligned_valid [2];
  logic         aligned_clip [2];
  logic         delay_changed [2];

  cwe_delay_line u_c0 (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .test_mode(test_mode),
    .frame_data(frame_data),
    .frame_clip(frame_clip),
    .frame_valid(frame_valid),
    .frame_next(frame_next),
    .frame_tick(frame_tick),
    .frame_clear(frame_clear),
    .wp(wp),
    .wp_next(wp_next),
    .cfg_delay(cfg_delay),
    .lane_a(lane_a[0]),
    .lane_b(lane_b[0]),
    .aligned_valid(aligned_valid[0]),
    .aligned_clip(aligned_clip[0]),
    .delay_changed(delay_changed[0])
  );

  d0_cwe_delay_line u_d0 (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .frame_data(frame_data),
    .frame_clip(frame_clip),
    .frame_valid(frame_valid),
    .frame_next(frame_next),
    .frame_tick(frame_tick),
    .frame_clear(frame_clear),
    .wp(wp),
    .wp_next(wp_next),
    .cfg_delay(cfg_delay),
    .lane_a(lane_a[1]),
    .lane_b(lane_b[1]),
    .aligned_valid(aligned_valid[1]),
    .aligned_clip(aligned_clip[1]),
    .delay_changed(delay_changed[1])
  );

  // Both copies start in reset, and the registers without a reset power up alike in both. Each SRAM
  // read register holds its macro's output, as C0's does after any cycle without a read of it.
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (!rst_sync_n);
      assume (u_c0.bank_addr == u_d0.bank_addr);
      assume (u_c0.u_dl0.u_macro.held == u_d0.u_dl0.u_macro.held && u_c0.u_dl0.rdata == u_c0.u_dl0.u_macro.held);
      assume (u_c0.u_dl1.u_macro.held == u_d0.u_dl1.u_macro.held && u_c0.u_dl1.rdata == u_c0.u_dl1.u_macro.held);
      assume (u_c0.u_dl2.u_macro.held == u_d0.u_dl2.u_macro.held && u_c0.u_dl2.rdata == u_c0.u_dl2.u_macro.held);
      assume (u_c0.u_dl3.u_macro.held == u_d0.u_dl3.u_macro.held && u_c0.u_dl3.rdata == u_c0.u_dl3.u_macro.held);
      assume (u_d0.u_dl0.rdata == u_c0.u_dl0.rdata);
      assume (u_d0.u_dl1.rdata == u_c0.u_dl1.rdata);
      assume (u_d0.u_dl2.rdata == u_c0.u_dl2.rdata);
      assume (u_d0.u_dl3.rdata == u_c0.u_dl3.rdata);
    end
  end

  // ports
  always_comb begin
    assert (lane_a[0] == lane_a[1]);
    assert (lane_b[0] == lane_b[1]);
    assert (aligned_valid[0] == aligned_valid[1]);
    assert (aligned_clip[0] == aligned_clip[1]);
    assert (delay_changed[0] == delay_changed[1]);
  end

  // macro pins
  `MACRO_PINS(u_c0.u_dl0.u_macro, u_d0.u_dl0.u_macro)
  `MACRO_PINS(u_c0.u_dl1.u_macro, u_d0.u_dl1.u_macro)
  `MACRO_PINS(u_c0.u_dl2.u_macro, u_d0.u_dl2.u_macro)
  `MACRO_PINS(u_c0.u_dl3.u_macro, u_d0.u_dl3.u_macro)

endmodule
