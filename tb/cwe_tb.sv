`timescale 1ns/1ps

`include "cwe_config.svh"

module cwe_tb;
  import cwe_model_pkg::*;

  localparam int MAC_COUNT = `CWE_MAC_COUNT;

  localparam logic [7:0] A_CTRL = 8'h00;
  localparam logic [7:0] A_STATUS = 8'h04;
  localparam logic [7:0] A_INT_LEN = 8'h08;
  localparam logic [7:0] A_ITER = 8'h0c;
  localparam logic [7:0] A_OUT_SHIFT = 8'h10;
  localparam logic [7:0] A_CLIP_COUNT = 8'h14;
  localparam logic [7:0] A_SCALE = 8'h18;
  localparam logic [7:0] A_INT_COUNT = 8'h1c;
  localparam logic [7:0] A_DELAY = 8'h40;
  localparam logic [7:0] A_WEIGHT = 8'h80;

  localparam int S_DONE = 0;
  localparam int S_BUSY = 1;
  localparam int S_APPLY_BUSY = 2;
  localparam int S_EMPTY = 3;
  localparam int S_OVERRUN = 4;
  localparam int S_FRAME_ERR = 5;
  localparam int S_SAT = 6;

  localparam real PI = 3.14159265358979;

  // ports

  logic clk = 0;
  logic rst_n = 0;
  logic [255:0] snap_data = '0;
  logic snap_valid = 0;
  logic snap_clip = 0;
  logic out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic hclk = 0;
  logic hresetn = 0;
  logic ahb_hsel = 0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic ahb_hready = 1;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cwe dut (
    .snap_data(snap_data),
    .snap_valid(snap_valid),
    .snap_clip(snap_clip),
    .clk(clk),
    .rst_n(rst_n),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  cwe_model model;
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  real period_ns = 7.3529;
  bit clk_run = 1;
  event stepped;

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk_run || clk)
        clk = ~clk;
    end
  end

  // hclk runs at 10 ns with an offset that keeps the two clocks from lining up
  initial begin
    #3.217;
    forever #5 hclk = ~hclk;
  end

  // random numbers

  int unsigned rng_state = 32'h1234567;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h = a * 32'h9e3779b1 ^ (b + 32'h7f4a7c15) * 32'h85ebca77 ^ (c + 32'h165667b1) * 32'hc2b2ae3d ^ seed;
    h ^= h >> 15;
    h *= 32'h2c1b3c6d;
    h ^= h >> 12;
    h *= 32'h297a2d39;
    h ^= h >> 15;
    return h;
  endfunction

  bit verbose = 0;

  function automatic void note(string msg);
    if (verbose)
      $display("tb: %0t cycle %0d: %s", $time, model.cycle, msg);
  endfunction

  function automatic void fail(string msg);
    errors++;
    $error("tb: %s", msg);
  endfunction

  // snapshot source

  bit source_on = 0;
  int gap_percent = 0;
  int clip_percent = 0;
  bit alternate = 0;
  bit orthogonal = 0;
  real strong_amp = 40.0;
  real weak_amp = 20.0;
  int noise_amp = 4;
  real strong_phase[16];
  real weak_phase[16];
  int source_delay[16];
  longint offphase_edge = -1;
  longint frames_sent = 0;
  bit pattern_on = 0;
  snapshot_t pattern = '0;

  // frame plans of even and odd windows: c clean, x clipped, - no snapshot
  bit plan_on = 0;
  string plan_even = "ccccccccc";
  string plan_odd = "ccccccccc";

  function automatic int clamp8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic real symbol_phase(int source, longint n);
    return 2.0 * PI * real'(mix(source, n[31:0], 77) % 4096) / 4096.0;
  endfunction

  function automatic snapshot_t make_snapshot(longint frame);
    snapshot_t x = '0;
    if (pattern_on)
      return pattern;
    for (int k = 0; k < lane_count; k++) begin
      longint n = frame + source_delay[k];
      real re = 0.0;
      real im = 0.0;
      int lane;
      bit strong_here = !alternate || n[0] == 1'b0;
      bit weak_here = !alternate || n[0] == 1'b1;
      if (strong_here) begin
        re += strong_amp * $cos(strong_phase[k] + symbol_phase(1, n));
        im += strong_amp * $sin(strong_phase[k] + symbol_phase(1, n));
      end
      if (weak_here) begin
        re += weak_amp * $cos(weak_phase[k] + symbol_phase(2, n));
        im += weak_amp * $sin(weak_phase[k] + symbol_phase(2, n));
      end
      if (noise_amp > 0) begin
        re += real'(int'(mix(3, frame[31:0], k) % (2 * noise_amp + 1)) - noise_amp);
        im += real'(int'(mix(4, frame[31:0], k) % (2 * noise_amp + 1)) - noise_amp);
      end
      x[16*k +: 8] = 8'(clamp8(int'(re)));
      x[16*k+8 +: 8] = 8'(clamp8(int'(im)));
    end
    // the orthogonal source must sum to exactly zero over the lanes
    if (orthogonal)
      for (int k = 0; k < 8; k++)
        if (!alternate || (frame + source_delay[k]) % 2 == 0) begin
          x[16*(k+8) +: 8] = -x[16*k +: 8];
          x[16*(k+8)+8 +: 8] = -x[16*k+8 +: 8];
        end
    return x;
  endfunction

  // Clean frame f leads with lane f and clipped frames with lane 15, on different phase ramps, so
  // DLANE and the weights show which frame filled a slot.
  function automatic snapshot_t plan_snapshot(int frame, bit clipped);
    snapshot_t x = '0;
    int lead = clipped ? 15 : frame;
    int turns = clipped ? 5 : 1;
    for (int k = 0; k < lane_count; k++) begin
      real amplitude = k == lead ? 100.0 : 24.0;
      real phase = 2.0 * PI * real'(turns * k) / 16.0;
      x[16*k +: 8] = 8'(int'(amplitude * $cos(phase)));
      x[16*k+8 +: 8] = 8'(int'(amplitude * $sin(phase)));
    end
    return x;
  endfunction

  function automatic byte plan_kind(longint frame);
    string plan = (frame / WINDOW_FRAMES) % 2 == 0 ? plan_even : plan_odd;
    return plan[int'(frame % WINDOW_FRAMES)];
  endfunction

  function automatic void random_steering();
    for (int k = 0; k < lane_count; k++) begin
      strong_phase[k] = 2.0 * PI * real'(random32() % 1000) / 1000.0;
      weak_phase[k] = 2.0 * PI * real'(random32() % 1000) / 1000.0;
    end
  endfunction

  // model step and output check

  bit checking = 0;

  always @(posedge clk) begin
    model.clk_edge(rst_n, snap_valid, snap_data, snap_clip);
    -> stepped;
  end

  always @(negedge rst_n)
    model.reset_sample();

  always @(negedge clk) begin
    longint next_edge;
    bit send;

    if (checking && rst_n)
      model.observe(out_valid, {out_q, out_i});
    if (checking && !rst_n && (out_valid !== 1'b0 || out_i !== '0 || out_q !== '0))
      fail("outputs not cleared while rst_n is low");

    next_edge = model.cycle + 1;
    send = 0;
    if (source_on && rst_n) begin
      if (!model.locked)
        send = 1;
      else if (next_edge == model.next_e0) begin
        send = random_range(0, 99) >= gap_percent;
        if (plan_on)
          send = plan_kind(model.frame_count) != "-";
      end
    end
    snap_valid <= 1'b0;
    snap_clip <= 1'b0;
    if (send) begin
      snap_valid <= 1'b1;
      snap_data <= make_snapshot(model.locked ? model.frame_count : 0);
      snap_clip <= random_range(0, 99) < clip_percent;
      if (plan_on && model.locked) begin
        snap_data <= plan_snapshot(int'(model.frame_count % WINDOW_FRAMES), plan_kind(model.frame_count) == "x");
        snap_clip <= plan_kind(model.frame_count) == "x";
      end
      frames_sent++;
    end else if (next_edge == offphase_edge) begin
      snap_valid <= 1'b1;
      snap_data <= {8{random32()}};
      snap_clip <= random32() % 2;
    end else begin
      snap_data <= {8{random32()}};
    end
  end

  // ahb master

  typedef enum int {T_READ, T_WRITE, T_IDLE, T_BUSY, T_OTHER} transfer_kind_t;

  typedef struct {
    transfer_kind_t kind;
    logic [7:0] addr;
    logic [31:0] data;
    logic [2:0] size;
    int waits;
  } transfer_t;

  function automatic transfer_t xfer(transfer_kind_t kind, logic [7:0] addr, logic [31:0] data = 0,
                                     logic [2:0] size = 3'd2, int waits = 0);
    transfer_t t;
    t.kind = kind;
    t.addr = addr;
    t.data = data;
    t.size = size;
    t.waits = waits;
    return t;
  endfunction

  // one process drives the bus, so that its code is built once
  transfer_t request_items[$];
  logic [31:0] request_data[$];
  bit request_at_once;
  int requests = 0;
  int served = 0;

  // at_once drives the first address phase in the current hclk low phase instead of the next one
  task automatic ahb_run(transfer_t items[$], output logic [31:0] read_data[$], input bit at_once = 0);
    request_items = items;
    request_at_once = at_once;
    requests++;
    wait (served == requests);
    read_data = request_data;
  endtask

  initial forever begin
    wait (requests != served);
    ahb_serve(request_items, request_data, request_at_once);
    served = requests;
  end

  task automatic ahb_serve(transfer_t items[$], output logic [31:0] read_data[$], input bit at_once);
    int next = 0;
    bit first_cycle = 1;
    bit have_address = 0;
    bit have_data = 0;
    bit ready_before = 1;
    int waits = 0;
    transfer_t address_item;
    transfer_t data_item;
    read_data.delete();
    forever begin
      if (!(at_once && first_cycle))
        @(negedge hclk);
      first_cycle = 0;
      if (!hresetn) begin
        fail("ahb transfer attempted in reset");
        break;
      end
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));

      // the address phase of the last cycle moves on only if hready was high
      if (ready_before) begin
        have_data = have_address && address_item.kind inside {T_READ, T_WRITE, T_OTHER};
        data_item = address_item;
        waits = address_item.waits;
        have_address = 0;
      end
      if (!have_data && !have_address && next >= items.size())
        break;

      // data phase
      ahb_hready = !(have_data && data_item.kind == T_OTHER && waits > 0);
      if (!ahb_hready)
        waits--;
      ahb_hwdata = random32();
      if (have_data && data_item.kind == T_WRITE)
        ahb_hwdata = data_item.data;
      if (have_data && data_item.kind == T_READ)
        read_data.push_back(ahb_hrdata);

      // address phase, held while hready is low
      if (!have_address && next < items.size()) begin
        address_item = items[next];
        next++;
        have_address = 1;
        ahb_haddr = address_item.addr;
        ahb_hsize = address_item.size;
        ahb_hwrite = address_item.kind == T_WRITE || (address_item.kind != T_READ && random32() % 2 == 1);
        ahb_hsel = address_item.kind != T_OTHER;
        case (address_item.kind)
          T_IDLE: ahb_htrans = 2'b00;
          T_BUSY: ahb_htrans = 2'b01;
          default: ahb_htrans = 2'b10;
        endcase
      end else if (!have_address) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      ready_before = ahb_hready;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hready = 1'b1;
  endtask

  task automatic ahb_write(logic [7:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    transfer_t items[$];
    logic [31:0] read_data[$];
    items.push_back(xfer(T_WRITE, addr, data, size));
    ahb_run(items, read_data);
    if (addr == A_STATUS && size == 3'd2 && data[S_SAT])
      model.sat_clear();
  endtask

  task automatic ahb_read(logic [7:0] addr, output logic [31:0] data, input logic [2:0] size = 3'd2);
    transfer_t items[$];
    logic [31:0] read_data[$];
    items.push_back(xfer(T_READ, addr, 0, size));
    ahb_run(items, read_data);
    data = read_data[0];
  endtask

  task automatic expect_read_body(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read %02h gives %h, expected %h", what, addr, data, expected));
  endtask

  // register file as firmware sees it

  logic reg_enable;
  logic [13:0] reg_int_len;
  logic [4:0] reg_iter;
  logic [3:0] reg_out_shift;
  logic [5:0] reg_delay[16];
  cwe_cfg_t applied;

  function automatic void registers_reset();
    reg_enable = 0;
    reg_int_len = 14'd15;
    reg_iter = 5'd7;
    reg_out_shift = 4'd8;
    foreach (reg_delay[k])
      reg_delay[k] = '0;
    applied = reset_config();
  endfunction

  function automatic cwe_cfg_t registers_config();
    cwe_cfg_t cfg;
    cfg.enable = reg_enable;
    cfg.int_len = 15'(reg_int_len) + 15'd1;
    cfg.iter = 6'(reg_iter) + 6'd1;
    cfg.out_shift = reg_out_shift;
    for (int k = 0; k < lane_count; k++)
      cfg.delay[6*k +: 6] = reg_delay[k];
    return cfg;
  endfunction

  function automatic cwe_cfg_t make_config(bit enable, int int_len, int iter, int out_shift, int delays[16]);
    cwe_cfg_t cfg;
    cfg.enable = enable;
    cfg.int_len = 15'(int_len);
    cfg.iter = 6'(iter);
    cfg.out_shift = 4'(out_shift);
    for (int k = 0; k < lane_count; k++)
      cfg.delay[6*k +: 6] = 6'(delays[k]);
    return cfg;
  endfunction

  task automatic write_registers_body(cwe_cfg_t cfg);
    transfer_t items[$];
    logic [31:0] read_data[$];
    if (14'(cfg.int_len - 1) != reg_int_len)
      items.push_back(xfer(T_WRITE, A_INT_LEN, 32'(cfg.int_len - 1)));
    if (5'(cfg.iter - 1) != reg_iter)
      items.push_back(xfer(T_WRITE, A_ITER, 32'(cfg.iter - 1)));
    if (cfg.out_shift != reg_out_shift)
      items.push_back(xfer(T_WRITE, A_OUT_SHIFT, 32'(cfg.out_shift)));
    for (int k = 0; k < lane_count; k++)
      if (cfg.delay[6*k +: 6] != reg_delay[k])
        items.push_back(xfer(T_WRITE, A_DELAY + 8'(4 * k), 32'(cfg.delay[6*k +: 6])));
    if (items.size() > 0)
      ahb_run(items, read_data);
    reg_int_len = 14'(cfg.int_len - 1);
    reg_iter = 5'(cfg.iter - 1);
    reg_out_shift = cfg.out_shift;
    for (int k = 0; k < lane_count; k++)
      reg_delay[k] = cfg.delay[6*k +: 6];
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(stepped);
  endtask

  task automatic wait_boundary(int offset);
    longint seen = model.boundary_count;
    do @(stepped);
    while (!(model.boundary_count > seen && model.cycle >= model.last_boundary_edge + offset));
  endtask

  task automatic wait_apply_idle_body();
    logic [31:0] status;
    for (int n = 0; n < 200; n++) begin
      ahb_read(A_STATUS, status);
      if (!status[S_APPLY_BUSY])
        return;
    end
    fail("APPLY_BUSY never clears");
  endtask

  // configuration is applied two edges after a window boundary so that it lands inside one window
  task automatic apply_config_body(cwe_cfg_t cfg, bit wait_idle = 1);
    longint first;
    write_registers_body(cfg);
    if (model.locked && !model.in_reset)
      wait_boundary(2);
    first = model.cycle;
    model.expect_config(cfg, first, first + 48);
    ahb_write(A_CTRL, {30'd0, 1'b1, cfg.enable});
    reg_enable = cfg.enable;
    applied = cfg;
    if (wait_idle)
      wait_apply_idle_body();
  endtask

  function automatic void set_source_delays(cwe_cfg_t cfg);
    for (int k = 0; k < lane_count; k++)
      source_delay[k] = int'(cfg.delay[6*k +: 6]);
  endfunction

  // resets

  longint sample_release_cycle;
  longint fabric_release_cycle;
  bit first_write_pending = 0;
  logic [7:0] first_write_addr;
  logic [31:0] first_write_data;

  task automatic sample_reset_pulse_body(int clk_cycles = 4, int hclk_cycles = 4);
    int clk_seen = 0;
    int hclk_seen = 0;
    #1.3;
    rst_n = 0;
    fork
      begin
        while (clk_seen < clk_cycles) begin
          @(posedge clk);
          clk_seen++;
        end
      end
      begin
        while (hclk_seen < hclk_cycles) begin
          @(posedge hclk);
          hclk_seen++;
        end
      end
    join
    @(negedge clk);
    rst_n = 1;
    sample_release_cycle = model.cycle;
  endtask

  task automatic after_sample_reset();
    model.expect_config(applied, sample_release_cycle, sample_release_cycle + 40);
  endtask

  // hresetn is asserted at any time and released on a falling hclk cycle
  task automatic fabric_reset_pulse_body(int hclk_cycles = 4, int clk_cycles = 4);
    int clk_seen = 0;
    int hclk_seen = 0;
    hresetn = 0;
    ahb_hsel = 0;
    ahb_htrans = 0;
    ahb_hready = 1;
    fork
      begin
        while (clk_seen < clk_cycles) begin
          @(posedge clk);
          clk_seen++;
        end
      end
      begin
        while (hclk_seen < hclk_cycles) begin
          @(posedge hclk);
          hclk_seen++;
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail("hreadyout or hresp wrong in reset");
        end
      end
    join
    @(negedge hclk);
    hresetn = 1;
    fabric_release_cycle = model.cycle;
    model.fabric_reset();
    if (first_write_pending) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_haddr = first_write_addr;
      ahb_hsize = 3'd2;
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = first_write_data;
      @(posedge hclk);
      first_write_pending = 0;
    end
  endtask

  function automatic void after_fabric_reset(longint first);
    registers_reset();
    model.expect_config(reset_config(), first, fabric_release_cycle + 40);
  endfunction

  // results

  task automatic read_result(output logic [31:0] values[$]);
    transfer_t items[$];
    items.push_back(xfer(T_READ, A_STATUS));
    for (int k = 0; k < lane_count; k++)
      items.push_back(xfer(T_READ, A_WEIGHT + 8'(4 * k)));
    items.push_back(xfer(T_READ, A_SCALE));
    items.push_back(xfer(T_READ, A_CLIP_COUNT));
    items.push_back(xfer(T_READ, A_INT_COUNT));
    ahb_run(items, values);
  endtask

  function automatic logic [31:0] weight_word(weights_t w, int k);
    logic [11:0] re = w[24*k +: 12];
    logic [11:0] im = w[24*k+12 +: 12];
    return {{4{im[11]}}, im, {4{re[11]}}, re};
  endfunction

  function automatic void compare_result(logic [31:0] values[$], string what);
    logic [31:0] status = values[0];
    bit done = model.done;
    cwe_result held = model.held;
    if (status[S_DONE] !== done)
      fail($sformatf("%s: STATUS.DONE %b, expected %b", what, status[S_DONE], done));
    if (status[S_OVERRUN] !== model.overrun)
      fail($sformatf("%s: STATUS.OVERRUN %b, expected %b", what, status[S_OVERRUN], model.overrun));
    if (status[S_FRAME_ERR] !== model.frame_err)
      fail($sformatf("%s: STATUS.FRAME_ERR %b, expected %b", what, status[S_FRAME_ERR], model.frame_err));
    if (status[S_APPLY_BUSY] !== 1'b0)
      fail($sformatf("%s: STATUS.APPLY_BUSY set at a quiet time", what));
    if (status[31:7] !== '0)
      fail($sformatf("%s: STATUS reads %h, reserved bits set", what, status));
    model.resolve_sat_rise();
    if (model.sat_status == SAT_EITHER)
      model.sat_status = sat_of(status[S_SAT]);
    else if (status[S_SAT] !== (model.sat_status == SAT_YES))
      fail($sformatf("%s: STATUS.SAT %b, expected %s", what, status[S_SAT], sat_text(model.sat_status)));
    if (status[S_EMPTY] !== (done && held.empty))
      fail($sformatf("%s: STATUS.EMPTY %b, expected %b", what, status[S_EMPTY], done && held.empty));
    for (int k = 0; k < lane_count; k++) begin
      logic [31:0] expected = done ? weight_word(held.weights, k) : 32'd0;
      if (values[1 + k] !== expected)
        fail($sformatf("%s: WEIGHT%0d reads %h, expected %h", what, k, values[1 + k], expected));
    end
    if (values[17] !== (done ? {20'd0, 4'(held.dlane), 3'd0, 5'(held.scale)} : 32'd0))
      fail($sformatf("%s: SCALE reads %h, expected s %0d dlane %0d", what, values[17], held.scale, held.dlane));
    if (values[18] !== (done ? 32'(held.clip_count) : 32'd0))
      fail($sformatf("%s: CLIP_COUNT reads %0d, expected %0d", what, values[18], done ? held.clip_count : 0));
    if (values[19] !== (done ? 32'(held.int_count) : 32'd0))
      fail($sformatf("%s: INT_COUNT reads %0d, expected %0d", what, values[19], done ? held.int_count : 0));
  endfunction

  task automatic check_result_body(string what, bit acknowledge = 1);
    logic [31:0] values[$];
    while (!model.result_settled(40))
      wait_edges(8);
    read_result(values);
    compare_result(values, what);
    if (acknowledge && model.done) begin
      ahb_write(A_STATUS, 32'd1);
      model.acknowledge();
      wait_edges(40);
    end
  endtask

  task automatic wait_result_body(string what, bit acknowledge = 1);
    int count_before = model.results_total;
    longint limit = model.cycle + 200000;
    while (model.results_total == count_before && model.cycle < limit)
      wait_edges(16);
    if (model.results_total == count_before)
      fail($sformatf("%s: the model posts no result", what));
    check_result_body(what, acknowledge);
  endtask

  function automatic real correlation(weights_t w, real phase[16]);
    real dot_re = 0.0;
    real dot_im = 0.0;
    real norm = 0.0;
    for (int k = 0; k < lane_count; k++) begin
      real wr = real'(weight_re(w, k));
      real wi = real'(weight_im(w, k));
      dot_re += wr * $cos(phase[k]) + wi * $sin(phase[k]);
      dot_im += wr * $sin(phase[k]) - wi * $cos(phase[k]);
      norm += wr * wr + wi * wi;
    end
    if (norm == 0.0)
      return 0.0;
    return (dot_re * dot_re + dot_im * dot_im) / (norm * 16.0);
  endfunction

  task automatic check_convergence(string what);
    weights_t w = model.held.weights;
    real strong_match = correlation(w, strong_phase);
    real weak_match = correlation(w, weak_phase);
    $display("tb: %s: correlation with the stronger source %.3f, with the weaker %.3f", what, strong_match, weak_match);
    if (strong_match < 0.8 || weak_match > strong_match / 2.0)
      fail($sformatf("%s: weights did not converge on the stronger source", what));
  endtask

  // operations run by one server process, so that their code is built once

  typedef enum int {OP_WRITE_REGISTERS, OP_WAIT_APPLY_IDLE, OP_APPLY, OP_SAMPLE_RESET, OP_FABRIC_RESET,
                    OP_CHECK_RESULT, OP_WAIT_RESULT, OP_EXPECT_READ} operation_t;

  operation_t operation;
  cwe_cfg_t operation_cfg;
  bit operation_flag;
  int operation_count_a;
  int operation_count_b;
  string operation_text;
  logic [7:0] operation_addr;
  logic [31:0] operation_value;
  int operation_requests = 0;
  int operation_served = 0;

  task automatic run_operation(operation_t op);
    operation = op;
    operation_requests++;
    wait (operation_served == operation_requests);
  endtask

  initial forever begin
    wait (operation_requests != operation_served);
    case (operation)
      OP_WRITE_REGISTERS: write_registers_body(operation_cfg);
      OP_WAIT_APPLY_IDLE: wait_apply_idle_body();
      OP_APPLY: apply_config_body(operation_cfg, operation_flag);
      OP_SAMPLE_RESET: sample_reset_pulse_body(operation_count_a, operation_count_b);
      OP_FABRIC_RESET: fabric_reset_pulse_body(operation_count_a, operation_count_b);
      OP_CHECK_RESULT: check_result_body(operation_text, operation_flag);
      OP_WAIT_RESULT: wait_result_body(operation_text, operation_flag);
      OP_EXPECT_READ: expect_read_body(operation_addr, operation_value, operation_text);
    endcase
    operation_served = operation_requests;
  end

  task automatic write_registers(cwe_cfg_t cfg);
    operation_cfg = cfg;
    run_operation(OP_WRITE_REGISTERS);
  endtask

  task automatic wait_apply_idle();
    run_operation(OP_WAIT_APPLY_IDLE);
  endtask

  task automatic apply_config(cwe_cfg_t cfg, bit wait_idle = 1);
    operation_cfg = cfg;
    operation_flag = wait_idle;
    run_operation(OP_APPLY);
  endtask

  task automatic sample_reset_pulse(int clk_cycles = 4, int hclk_cycles = 4);
    operation_count_a = clk_cycles;
    operation_count_b = hclk_cycles;
    run_operation(OP_SAMPLE_RESET);
  endtask

  task automatic fabric_reset_pulse(int hclk_cycles = 4, int clk_cycles = 4);
    operation_count_a = hclk_cycles;
    operation_count_b = clk_cycles;
    run_operation(OP_FABRIC_RESET);
  endtask

  task automatic check_result(string what, bit acknowledge = 1);
    operation_text = what;
    operation_flag = acknowledge;
    run_operation(OP_CHECK_RESULT);
  endtask

  task automatic wait_result(string what, bit acknowledge = 1);
    operation_text = what;
    operation_flag = acknowledge;
    run_operation(OP_WAIT_RESULT);
  endtask

  task automatic expect_read(logic [7:0] addr, logic [31:0] expected, string what);
    operation_addr = addr;
    operation_value = expected;
    operation_text = what;
    run_operation(OP_EXPECT_READ);
  endtask

  // model self-test: a rank-one covariance must give its steering vector

  task automatic model_self_test();
    cwe_covariance cov = new();
    snapshot_t operand[$];
    weights_t w;
    int dlane;
    longint max_diag;
    random_steering();
    for (int n = 0; n < 8; n++) begin
      snapshot_t x;
      for (int k = 0; k < lane_count; k++) begin
        real phase = strong_phase[k] + symbol_phase(1, n);
        x[16*k +: 8] = 8'(int'(100.0 * $cos(phase)));
        x[16*k+8 +: 8] = 8'(int'(100.0 * $sin(phase)));
      end
      operand.push_back(x);
    end
    cov.add_pass(operand, 1);
    max_diag = cov.max_diagonal(dlane);
    w = power_iterate(cov, scale_shift(max_diag), dlane, unit_weights(), 6);
    if (correlation(w, strong_phase) < 0.99)
      fail($sformatf("model self-test: rank-one correlation %.3f", correlation(w, strong_phase)));
    if ((max_diag >> scale_shift(max_diag)) > 2047 || (max_diag >> (scale_shift(max_diag) - 1)) <= 2047
        || scale_shift(2047) != 0 || scale_shift(2048) != 1)
      fail("model self-test: scale");
    if (combine({16{16'h7f7f}}, unit_weights(), 0) !== {16'h7fff, 16'h7fff})
      fail("model self-test: saturation");
    if (combine({16{16'h0001}}, unit_weights(), 10) !== {16'h0000, 16'h0010})
      fail("model self-test: shift");
    cov.clear();
    if (power_iterate(cov, 0, 5, '0, 1) !== lane_vector(5) || power_iterate(cov, 0, 3, unit_weights(), 2) !== lane_vector(3))
      fail("model self-test: zero replacement");
    if (entry_index(15, 15) != 135 || entry_index(1, 1) != 16 || entry_index(0, 15) != 15)
      fail("model self-test: entry order");
  endtask

  // bring-up

  task automatic power_on();
    rst_n = 0;
    hresetn = 0;
    registers_reset();
    repeat (6) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1;
    @(negedge clk);
    rst_n = 1;
    sample_release_cycle = model.cycle;
    fabric_release_cycle = model.cycle;
    after_fabric_reset(model.cycle);
    checking = 1;
    wait_apply_idle();
  endtask

  function automatic cwe_cfg_t random_config(bit enable, int int_len, int iter, int max_delay);
    int delays[16];
    foreach (delays[k])
      delays[k] = random_range(0, max_delay);
    return make_config(enable, int_len, iter, random_range(5, 8), delays);
  endfunction

  // tests

  task automatic test_workload();
    cwe_cfg_t cfg;
    int delays[16];
    real interval;
    foreach (delays[k])
      delays[k] = random_range(0, 63);
    delays[0] = 0;
    delays[9] = 63;
    cfg = make_config(1, 8, 8, 7, delays);
    random_steering();
    strong_amp = 44.0;
    weak_amp = 22.0;
    noise_amp = 5;
    clip_percent = 3;
    set_source_delays(cfg);
    apply_config(cfg);
    source_on = 1;
    wait_edges(600);
    model.measure_interval = 1;
    for (int n = 0; n < 5; n++)
      wait_result($sformatf("workload result %0d", n));
    model.measure_interval = 0;
    check_convergence("workload");
    interval = real'(model.last_out_edge - model.first_out_edge) / real'(model.interval_outputs - 1);
    $display("FIGURE out_interval_cycles %0d", $rtoi(interval + 0.5));
    $display("FIGURE out_latency_cycles %0d", model.max_latency);
    if (interval > 8.0 + 1e-9)
      fail($sformatf("output interval %.3f cycles", interval));
  endtask

  task automatic test_resets();
    cwe_cfg_t cfg;
    cwe_cfg_t previous;
    cwe_cfg_t candidates[$];
    cwe_cfg_t unapplied;
    logic [31:0] data;
    longint first;

    // normal start
    cfg = random_config(1, 4, 4, 12);
    random_steering();
    set_source_delays(cfg);
    apply_config(cfg);
    source_on = 1;
    wait_result("before resets");
    check_convergence("before resets");

    // rst_n alone in mid-traffic after unapplied register writes
    note("rst_n alone in mid-traffic after unapplied register writes");
    unapplied = random_config(0, 2, 2, 12);
    write_registers(unapplied);
    wait_boundary(random_range(20, 60));
    sample_reset_pulse();
    after_sample_reset();
    wait_edges(3);
    if (model.frame_count == 0)
      fail("snapshot in the first cycle after rst_n not taken by the model");
    wait_result("after rst_n alone");
    if (model.held.int_count != 1)
      fail("INT_COUNT does not restart after rst_n");
    expect_read(A_OUT_SHIFT, 32'(unapplied.out_shift), "unapplied OUT_SHIFT kept");
    expect_read(A_DELAY + 8'd4, 32'(unapplied.delay[11:6]), "unapplied DELAY1 kept");
    write_registers(cfg);

    // hresetn alone with a result held, and a write in its first cycle
    note("hresetn alone with a result held, and a write in its first cycle");
    wait_result("before hresetn", 0);
    wait_boundary(2);
    first = model.cycle;
    first_write_pending = 1;
    first_write_addr = A_INT_LEN;
    first_write_data = 32'd5;
    fabric_reset_pulse();
    after_fabric_reset(first);
    reg_int_len = 14'd5;
    expect_read(A_INT_LEN, 32'd5, "write in the first cycle after hresetn");
    wait_edges(100);
    check_result("held result after hresetn");
    wait_apply_idle();
    expect_read(A_OUT_SHIFT, 32'd8, "OUT_SHIFT after hresetn");
    expect_read(A_CTRL, 32'd0, "CTRL after hresetn");

    // APPLY with clk stopped, then with rst_n held low
    note("APPLY with clk stopped, then with rst_n held low");
    wait_edges(50);
    cfg = random_config(1, 3, 3, 12);
    set_source_delays(cfg);
    write_registers(cfg);
    wait_boundary(2);
    @(negedge clk);
    clk_run = 0;
    ahb_write(A_CTRL, 32'h3);
    reg_enable = 1;
    applied = cfg;
    ahb_read(A_STATUS, data);
    if (!data[S_APPLY_BUSY])
      fail("APPLY_BUSY clear while clk is stopped");
    repeat (5) @(posedge hclk);
    first = model.cycle;
    model.expect_config(cfg, first, first + 48);
    clk_run = 1;
    wait_apply_idle();
    wait_result("after APPLY with clk stopped");

    note("apply in rst_n");
    previous = applied;
    cfg = random_config(1, 2, 2, 12);
    #1.3;
    rst_n = 0;
    set_source_delays(cfg);
    write_registers(cfg);
    ahb_write(A_CTRL, 32'h3);
    reg_enable = 1;
    applied = cfg;
    ahb_read(A_STATUS, data);
    if (!data[S_APPLY_BUSY])
      fail("APPLY_BUSY clear while rst_n is low");
    @(negedge clk);
    rst_n = 1;
    sample_release_cycle = model.cycle;
    // the previous set is sent again first, then the new one
    candidates = {previous, reset_config()};
    model.expect_config_any(candidates, cfg, sample_release_cycle, sample_release_cycle + 60);
    wait_apply_idle();
    wait_result("after APPLY in rst_n");

    // both resets at the minimum length from a random state
    note("both resets at the minimum length from a random state");
    gap_percent = 20;
    clip_percent = 20;
    cfg = random_config(1, random_range(1, 3), random_range(1, 4), 40);
    set_source_delays(cfg);
    apply_config(cfg);
    wait_edges(random_range(300, 900));
    offphase_edge = model.cycle + 5;
    wait_edges(random_range(10, 200));
    fork
      sample_reset_pulse_body();
      fabric_reset_pulse_body();
    join
    first = model.cycle;
    after_fabric_reset(first);
    gap_percent = 0;
    clip_percent = 0;
    ahb_read(A_STATUS, data);
    if (data !== 32'h4)
      fail($sformatf("STATUS after both resets reads %h, expected APPLY_BUSY alone", data));
    wait_apply_idle();
    expect_read(A_CTRL, 32'd0, "CTRL reset");
    expect_read(A_INT_LEN, 32'd15, "INT_LEN reset");
    expect_read(A_ITER, 32'd7, "ITER reset");
    expect_read(A_OUT_SHIFT, 32'd8, "OUT_SHIFT reset");
    for (int k = 0; k < lane_count; k++) begin
      expect_read(A_DELAY + 8'(4 * k), 32'd0, "DELAY reset");
      expect_read(A_WEIGHT + 8'(4 * k), 32'd0, "WEIGHT reset");
    end
    expect_read(A_SCALE, 32'd0, "SCALE reset");
    expect_read(A_CLIP_COUNT, 32'd0, "CLIP_COUNT reset");
    expect_read(A_INT_COUNT, 32'd0, "INT_COUNT reset");
    cfg = random_config(1, 4, 4, 12);
    set_source_delays(cfg);
    apply_config(cfg);
    wait_result("after both resets");
    if (model.held.int_count != 1)
      fail("INT_COUNT does not restart after both resets");
    wait_result("after both resets, second");
    check_convergence("after both resets");
  endtask

  // resets in each cycle of the two handshakes
  task automatic test_transfer_resets();
    cwe_cfg_t config_a;
    cwe_cfg_t config_b;
    cwe_cfg_t result_cfg;
    cwe_cfg_t candidates[$];
    longint first;
    longint post_offset;
    longint target;
    logic [31:0] values[$];
    int delays[16];

    random_steering();
    source_on = 1;

    // configuration handshake, rst_n
    for (int offset = 0; offset < 24; offset++) begin
      config_a = random_config(0, 16, 8, 20);
      config_b = random_config(0, 16, 8, 20);
      apply_config(config_a);
      write_registers(config_b);
      wait_boundary(2);
      first = model.cycle;
      model.expect_config(config_b, first, first + 48);
      fork
        ahb_write(A_CTRL, 32'h2);
        begin
          wait_edges(offset);
          sample_reset_pulse();
        end
      join
      applied = config_b;
      candidates = {config_a, config_b, reset_config()};
      model.expect_config_any(candidates, config_b, model.cycle, model.cycle + 60);
      wait_apply_idle();
      wait_edges(150);
    end

    // configuration handshake, hresetn
    for (int offset = 0; offset < 13; offset++) begin
      config_a = random_config(0, 16, 8, 20);
      config_b = random_config(0, 16, 8, 20);
      apply_config(config_a);
      write_registers(config_b);
      wait_boundary(2);
      first = model.cycle;
      model.expect_config(config_b, first, first + 48);
      ahb_write(A_CTRL, 32'h2);
      repeat (offset) @(posedge hclk);
      fabric_reset_pulse();
      candidates = {config_a, config_b, reset_config()};
      registers_reset();
      model.expect_config_any(candidates, reset_config(), first, model.cycle + 60);
      wait_apply_idle();
      wait_edges(150);
    end

    // result handshake: find when the first result is posted
    foreach (delays[k])
      delays[k] = 0;
    result_cfg = make_config(1, 1, 1, 8, delays);
    set_source_delays(result_cfg);
    apply_config(result_cfg);
    begin
      int count_before = model.results_total;
      logic [31:0] status;
      while (model.results_total == count_before)
        wait_edges(4);
      status = 0;
      while (!status[S_DONE]) begin
        ahb_read(A_STATUS, status);
        if (model.cycle > model.post_last + 50) begin
          fail("DONE never rises");
          break;
        end
      end
      post_offset = model.cycle - model.post_first;
      check_result("first result of the handshake test");
    end

    // rst_n around the post and around the acknowledge
    for (int offset = -16; offset < 7; offset++) begin
      int count_before = model.results_total;
      while (model.results_total == count_before)
        wait_edges(1);
      target = model.post_first + post_offset + offset - 4;
      while (model.cycle < target)
        wait_edges(1);
      sample_reset_pulse();
      after_sample_reset();
      wait_edges(20);
      check_result($sformatf("rst_n at post offset %0d", offset), 0);
    end
    for (int offset = 0; offset < lane_count; offset++) begin
      int count_before = model.results_total;
      while (model.results_total == count_before)
        wait_edges(4);
      while (!model.result_settled(40))
        wait_edges(4);
      fork
        ahb_write(A_STATUS, 32'd1);
        begin
          wait_edges(offset);
          sample_reset_pulse();
        end
      join
      model.acknowledge();
      after_sample_reset();
      wait_edges(20);
      check_result($sformatf("rst_n at acknowledge offset %0d", offset), 0);
    end

    // hresetn around the post and around the acknowledge
    for (int offset = -8; offset < 5; offset++) begin
      int count_before = model.results_total;
      while (model.results_total == count_before)
        wait_edges(1);
      target = model.post_first + post_offset + offset;
      while (model.cycle < target)
        wait_edges(1);
      first = model.cycle;
      fabric_reset_pulse();
      after_fabric_reset(first);
      wait_apply_idle();
      check_result($sformatf("hresetn at post offset %0d", offset));
      apply_config(result_cfg);
    end
    for (int offset = 0; offset < 13; offset++) begin
      int count_before = model.results_total;
      logic [31:0] status;
      while (model.results_total == count_before)
        wait_edges(4);
      while (!model.result_settled(40))
        wait_edges(4);
      ahb_write(A_STATUS, 32'd1);
      repeat (offset) @(posedge hclk);
      first = model.cycle;
      fabric_reset_pulse();
      after_fabric_reset(first);
      wait_apply_idle();
      ahb_read(A_STATUS, status);
      // the acknowledge may or may not have reached the sample side
      if (!status[S_DONE])
        model.acknowledge();
      check_result($sformatf("hresetn at acknowledge offset %0d", offset));
      apply_config(result_cfg);
    end
    wait_result("after the handshake resets");
  endtask

  task automatic test_delays();
    cwe_cfg_t cfg;
    int delays[16];
    random_steering();

    // extreme delays straight after reset, count_before the timer locks
    foreach (delays[k])
      delays[k] = (k % 3 == 0) ? 63 : (k % 3 == 1) ? 0 : random_range(1, 62);
    cfg = make_config(1, 4, 4, 7, delays);
    set_source_delays(cfg);
    apply_config(cfg);
    source_on = 1;
    wait_result("delays 0 and 63");
    wait_result("delays 0 and 63, second");

    // change in mid-integration
    for (int n = 0; n < 3; n++) begin
      int count_before = model.integrations_started;
      while (!(model.state == COLLECT && model.boundary_count == model.start_boundary + 2))
        wait_edges(8);
      foreach (delays[k])
        delays[k] = random_range(0, 63);
      if (n == 1)
        foreach (delays[k])
          delays[k] = 63;
      if (n == 2)
        foreach (delays[k])
          delays[k] = 0;
      cfg = make_config(1, 4, 4, 7, delays);
      set_source_delays(cfg);
      apply_config(cfg);
      wait_boundary(2);
      if (model.integrations_started != count_before + 1 || model.start_boundary != model.boundary_count)
        fail("model did not restart the integration on a delay change");
      wait_result($sformatf("after delay change %0d", n));
    end
    if (model.max_latency > 17)
      fail($sformatf("latency above 17 + 8 d cycles (%0d)", model.max_latency));
  endtask

  task automatic test_framing();
    cwe_cfg_t cfg;
    int delays[16];
    int slots[2] = '{3, 8};
    random_steering();
    foreach (delays[k])
      delays[k] = random_range(0, 6);
    cfg = make_config(1, 3, 2, 6, delays);
    set_source_delays(cfg);
    apply_config(cfg);
    source_on = 1;
    gap_percent = 15;
    clip_percent = 10;
    wait_result("gaps");
    wait_result("gaps, second");
    gap_percent = 5;

    // framing errors at every phase, in frame 8 (capture and copy) and frame 3 (pass running)
    for (int phase = 1; phase < 8; phase++)
      foreach (slots[i]) begin
        int slot = slots[i];
        while (!(model.state == COLLECT && (model.frame_count - 1) % 9 == slot && model.cycle == model.frame_e0))
          wait_edges(1);
        offphase_edge = model.frame_e0 + phase;
        wait_edges(phase + 2);
        if (!model.frame_err)
          fail("model missed the framing error");
        if ((phase + slot) % 3 == 0) begin
          wait_result($sformatf("framing error at phase %0d in frame %0d", phase, slot));
        end
      end
    wait_result("after framing errors");

    // two off-phase snapshots in one stretched frame
    while (!((model.frame_count - 1) % 9 == 5 && model.cycle == model.frame_e0))
      wait_edges(1);
    offphase_edge = model.frame_e0 + 3;
    wait_edges(6);
    offphase_edge = model.cycle + 4;
    wait_result("double framing error");
  endtask

  task automatic test_lengths();
    cwe_cfg_t cfg;
    int delays[16];
    foreach (delays[k])
      delays[k] = 0;

    // one integration without input
    source_on = 1;
    wait_edges(3);
    source_on = 0;
    cfg = make_config(1, 2, 2, 8, delays);
    apply_config(cfg);
    wait_result("empty integration");
    if (!model.held.empty)
      fail("model: integration without input not empty");

    // then two sources, length 1 and iteration counts 1 and 32
    random_steering();
    foreach (delays[k])
      delays[k] = random_range(0, 5);
    cfg = make_config(1, 1, 1, 7, delays);
    set_source_delays(cfg);
    source_on = 1;
    apply_config(cfg);
    for (int n = 0; n < 4; n++)
      wait_result($sformatf("length 1, iteration 1, result %0d", n));
    cfg = make_config(1, 12, 32, 7, delays);
    apply_config(cfg);
    wait_result("iteration 32");
    wait_result("iteration 32, second");
    check_convergence("after an empty integration");

    // INT_LEN and ITER written during an integration apply from the next start
    cfg = make_config(1, 6, 2, 7, delays);
    apply_config(cfg);
    while (!(model.state == COLLECT && model.int_len == 6 && model.boundary_count == model.start_boundary + 2))
      wait_edges(8);
    cfg = make_config(1, 2, 3, 7, delays);
    apply_config(cfg);
    wait_result("INT_LEN shortened during an integration");
    wait_result("shortened INT_LEN from the next start");
    while (!(model.state == COLLECT && model.int_len == 2 && model.boundary_count == model.start_boundary + 1))
      wait_edges(8);
    cfg = make_config(1, 9, 1, 7, delays);
    apply_config(cfg);
    wait_result("INT_LEN lengthened during an integration");
    wait_result("lengthened INT_LEN from the next start");

    cfg = make_config(1, 16384, 1, 7, delays);
    apply_config(cfg);
    wait_edges(2000);
    cfg.enable = 0;
    apply_config(cfg);

    // a weaker source along the start vector and an orthogonal stronger one
    source_on = 0;
    wait_edges(20);
    sample_reset_pulse();
    after_sample_reset();
    wait_apply_idle();
    wait_edges(60);
    foreach (delays[k])
      delays[k] = 0;
    cfg = make_config(1, 2, 8, 7, delays);
    foreach (strong_phase[k]) begin
      strong_phase[k] = 2.0 * PI * real'(k) / 16.0;
      weak_phase[k] = 0.0;
    end
    set_source_delays(cfg);
    apply_config(cfg);
    alternate = 1;
    orthogonal = 1;
    noise_amp = 0;
    strong_amp = 60.0;
    weak_amp = 40.0;
    source_on = 1;
    wait_result("orthogonal sources");
    wait_result("orthogonal sources, second");
    check_convergence("orthogonal sources");

    // one snapshot a window, chosen so that a start vector and then a product come out all zero
    alternate = 0;
    orthogonal = 0;
    pattern_on = 1;
    pattern = vanishing_pattern(0);
    foreach (delays[k])
      delays[k] = 0;
    cfg = make_config(1, 1, 1, 8, delays);
    set_source_delays(cfg);
    apply_config(cfg);
    sample_reset_pulse();
    after_sample_reset();
    wait_apply_idle();
    for (int n = 0; n < 18; n++) begin
      int count_before = model.results_total;
      while (model.results_total == count_before)
        wait_edges(4);
      pattern = vanishing_pattern(n + 1);
      check_result($sformatf("vanishing weights, integration %0d", n));
      // the pattern gives one snapshot a window only at K = 1; wider correlators still check every result
      if (MAC_COUNT == 2 && n == 16 && model.held.weights !== lane_vector(0))
        fail("model: the all-zero start vector is not replaced by lane 0");
      if (MAC_COUNT == 2 && n == 17 && model.held.weights !== lane_vector(1))
        fail("model: the all-zero product is not replaced by lane 1");
    end
    pattern_on = 0;
  endtask

  // Integration n after rst_n sees this snapshot alone. The first gives weights 256 and -256 in
  // lanes 0 and 1, the next leave 256 in lane 0, the perturbation of lane 0 at n = 16 clears it,
  // and at n = 17 the snapshot is orthogonal to the start vector 1024 (lane 0) + 256 (lane 1).
  function automatic snapshot_t vanishing_pattern(int n);
    snapshot_t x = '0;
    x[7:0] = 8'd1;
    if (n == 0)
      x[23:16] = -8'sd1;
    if (n == 17)
      x[23:16] = -8'sd4;
    return x;
  endfunction

  task automatic test_saturation();
    cwe_cfg_t cfg;
    int delays[16];
    int shifts[5] = '{0, 2, 5, 15, 11};
    random_steering();
    strong_amp = 90.0;
    weak_amp = 20.0;
    foreach (delays[k])
      delays[k] = random_range(0, 3);
    cfg = make_config(1, 2, 4, 8, delays);
    set_source_delays(cfg);
    apply_config(cfg);
    source_on = 1;
    wait_result("saturation setup");
    foreach (shifts[i]) begin
      cfg.out_shift = 4'(shifts[i]);
      cfg.enable = i < 3;
      apply_config(cfg);
      wait_edges(400);
    end
    if (model.saturated_outputs < 50)
      fail($sformatf("only %0d saturated outputs", model.saturated_outputs));
    cfg.enable = 1;
    apply_config(cfg);
    wait_result("after saturation");
  endtask

  task automatic test_ahb();
    transfer_t items[$];
    logic [31:0] values[$];
    logic [31:0] data;
    cwe_cfg_t cfg;
    int delays[16];
    weights_t first_weights;
    logic [7:0] read_only[5] = '{8'h14, 8'h18, 8'h1c, 8'h80, 8'hbc};
    logic [7:0] unmapped[5] = '{8'h20, 8'h3c, 8'hc0, 8'hfc, 8'h24};

    // reset values and field widths
    expect_read(A_STATUS, 32'd0, "STATUS after reset");
    ahb_write(A_INT_LEN, 32'hffff_ffff);
    expect_read(A_INT_LEN, 32'h3fff, "INT_LEN width");
    ahb_write(A_ITER, 32'hffff_ffff);
    expect_read(A_ITER, 32'h1f, "ITER width");
    ahb_write(A_OUT_SHIFT, 32'hffff_fff0);
    expect_read(A_OUT_SHIFT, 32'h0, "OUT_SHIFT width");
    for (int k = 0; k < lane_count; k++)
      ahb_write(A_DELAY + 8'(4 * k), 32'hffff_ffc0 | 32'(k));
    for (int k = 0; k < lane_count; k++)
      expect_read(A_DELAY + 8'(4 * k), 32'(k), "DELAY width");
    ahb_write(A_CTRL, 32'hffff_fffc);
    expect_read(A_CTRL, 32'h0, "CTRL width");

    // back-to-back, write then read of one register, mixed sizes
    items = {xfer(T_WRITE, A_INT_LEN, 32'd100), xfer(T_READ, A_INT_LEN), xfer(T_WRITE, A_ITER, 32'd3),
             xfer(T_READ, A_ITER), xfer(T_READ, A_INT_LEN), xfer(T_WRITE, A_OUT_SHIFT, 32'd5, 3'd0),
             xfer(T_WRITE, A_OUT_SHIFT, 32'd6, 3'd1), xfer(T_READ, A_OUT_SHIFT, 0, 3'd0),
             xfer(T_READ, A_DELAY + 8'd8, 0, 3'd1), xfer(T_WRITE, A_OUT_SHIFT, 32'd7),
             xfer(T_READ, A_OUT_SHIFT)};
    ahb_run(items, values);
    if (values[0] !== 32'd100 || values[1] !== 32'd3 || values[2] !== 32'd100)
      fail($sformatf("back-to-back reads %h %h %h", values[0], values[1], values[2]));
    if (values[3] !== 32'd0)
      fail($sformatf("non-word write taken: OUT_SHIFT reads %h", values[3]));
    if (values[4] !== 32'd2)
      fail($sformatf("halfword read of DELAY2 gives %h", values[4]));
    if (values[5] !== 32'd7)
      fail($sformatf("read after write gives %h", values[5]));

    // wait states from another slave, idle and busy transfers, unselected writes
    items = {xfer(T_OTHER, 8'h00, 0, 2, 3), xfer(T_WRITE, A_OUT_SHIFT, 32'd9), xfer(T_OTHER, 8'h04, 0, 2, 2),
             xfer(T_READ, A_OUT_SHIFT), xfer(T_OTHER, 8'h08, 0, 2, 1), xfer(T_BUSY, A_OUT_SHIFT),
             xfer(T_IDLE, A_OUT_SHIFT), xfer(T_READ, A_OUT_SHIFT), xfer(T_OTHER, A_OUT_SHIFT, 0, 2, 0),
             xfer(T_READ, A_OUT_SHIFT)};
    ahb_run(items, values);
    if (values[0] !== 32'd9 || values[1] !== 32'd9 || values[2] !== 32'd9)
      fail($sformatf("wait-state sequence reads %h %h %h", values[0], values[1], values[2]));

    // read-only and unmapped addresses
    foreach (read_only[i]) begin
      ahb_write(read_only[i], 32'hffff_ffff);
      expect_read(read_only[i], 32'd0, "read-only write");
    end
    ahb_write(A_STATUS, 32'hffff_fffe);
    expect_read(A_STATUS, 32'd0, "STATUS write");
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hffff_ffff);
      expect_read(unmapped[i], 32'd0, "unmapped address");
    end
    expect_read(A_CTRL, 32'd0, "CTRL after unmapped writes");
    expect_read(A_OUT_SHIFT, 32'd9, "OUT_SHIFT after unmapped writes");

    // results are held until acknowledged
    registers_reset();
    reg_int_len = 14'd100;
    reg_iter = 5'd3;
    reg_out_shift = 4'd9;
    for (int k = 0; k < lane_count; k++)
      reg_delay[k] = 6'(k);
    random_steering();
    foreach (delays[k])
      delays[k] = random_range(0, 4);
    cfg = make_config(1, 1, 2, 7, delays);
    set_source_delays(cfg);
    apply_config(cfg);
    source_on = 1;
    wait_result("first result", 0);
    first_weights = model.held.weights;
    wait_result("overrun", 0);
    if (!model.overrun || model.held.weights !== first_weights)
      fail("model: second result not dropped");
    ahb_write(A_STATUS, 32'd0);
    check_result("after writing zero to DONE", 0);
    ahb_write(A_STATUS, 32'h40);
    check_result("after writing one to STATUS bit 6", 0);
    ahb_write(A_STATUS, 32'd1, 3'd0);
    check_result("after a byte write to DONE", 0);
    check_result("acknowledge");
    wait_result("after acknowledge");
    ahb_read(A_STATUS, data);
    if (data[S_DONE])
      fail("DONE after acknowledge");
    if (model.state != IDLE) begin
      ahb_read(A_STATUS, data);
      if (model.state == COLLECT && model.cycle > model.last_boundary_edge + 40 && !data[S_BUSY])
        fail("BUSY clear during an integration");
    end
    cfg.enable = 0;
    apply_config(cfg);
    wait_edges(72 * 8);
    ahb_read(A_STATUS, data);
    if (data[S_BUSY])
      fail("BUSY set with integrations disabled");
    check_result("disabled");

    // The sample side needs six clk edges after the request rises to load, acknowledge and see the
    // request fall, so with clk stopped at most five edges after the APPLY the transfer stays busy.
    for (int trial = 0; trial < 36; trial++) begin
      longint first;
      int edges = 3 + trial % 3;
      wait_edges(random_range(1, 9));
      first = model.cycle;
      model.expect_config(cfg, first, first + 48);
      ahb_write(A_CTRL, {30'd0, 1'b1, cfg.enable});
      repeat (edges) @(posedge clk);
      clk_run = 0;
      repeat (12) @(posedge hclk);
      ahb_read(A_STATUS, data);
      if (!data[S_APPLY_BUSY])
        fail($sformatf("APPLY_BUSY clear with clk stopped %0d edges after the APPLY", edges));
      clk_run = 1;
      wait_apply_idle();
    end
  endtask

  // test mode as a tester drives it

  task automatic test_test_mode();
    cwe_cfg_t cfg;
    int delays[16];
    logic [31:0] values[$];
    logic [31:0] data;
    logic [31:0] frozen;
    longint limit;
    longint lock_edge;
    int outputs;
    int dlane;

    // zero snapshots leave zero in the read registers of every covariance bank
    foreach (delays[k])
      delays[k] = 0;
    strong_amp = 0.0;
    weak_amp = 0.0;
    noise_amp = 0;
    cfg = make_config(1, 2, 1, 8, delays);
    set_source_delays(cfg);
    apply_config(cfg);
    source_on = 1;
    wait_result("zero snapshots");
    if (!model.held.empty)
      fail("model: zero snapshots give a result that is not empty");
    cfg.enable = 0;
    apply_config(cfg);
    while (model.state != IDLE)
      wait_edges(8);
    wait_edges(200);

    // the delay lines last read a snapshot that is not zero
    random_steering();
    strong_amp = 44.0;
    weak_amp = 22.0;
    noise_amp = 5;
    wait_edges(40);
    checking = 0;
    @(negedge clk);
    test_mode = 1;

    // disabled delay lines repeat their last read, whatever arrives
    outputs = 0;
    repeat (8 * 15) begin
      @(negedge clk);
      if (out_valid === 1'b1) begin
        outputs++;
        if (outputs == 3)
          frozen = {out_q, out_i};
        else if (outputs > 3 && {out_q, out_i} !== frozen)
          fail($sformatf("test mode: output %h follows the input, expected %h from the held read data", {out_q, out_i}, frozen));
      end
    end
    if (outputs < 14)
      fail($sformatf("test mode: %0d outputs in 15 frames", outputs));

    // disabled covariance banks read zero, so the one product is zero and gives lane dlane
    cfg = make_config(1, 1, 1, 8, delays);
    apply_config(cfg);
    limit = model.cycle + 2000;
    data = 0;
    while (!data[S_DONE] && model.cycle < limit)
      ahb_read(A_STATUS, data);
    if (!data[S_DONE])
      fail("test mode: no result");
    read_result(values);
    dlane = int'(values[17][11:8]);
    if (values[0][S_EMPTY])
      fail("test mode: result empty");
    for (int k = 0; k < lane_count; k++)
      if (values[1 + k] !== (k == dlane ? 32'h0000_0400 : 32'd0))
        fail($sformatf("test mode: WEIGHT%0d reads %h with DLANE %0d, so a covariance bank was read", k, values[1 + k], dlane));
    ahb_write(A_STATUS, 32'd1);
    cfg.enable = 0;
    apply_config(cfg);
    wait_edges(300);

    // with the synchronizer bypassed, rst_n clears the outputs at once and the first edge after
    // its release takes snap_valid
    source_on = 0;
    @(negedge clk);
    if ({out_q, out_i} === 32'd0)
      fail("test mode: outputs zero before rst_n, so its effect cannot be seen");
    rst_n = 0;
    #1;
    if (out_valid !== 1'b0 || out_i !== 16'd0 || out_q !== 16'd0)
      fail("test mode: rst_n does not clear the outputs at once");
    repeat (4) @(posedge hclk);
    repeat (3) @(posedge clk);
    @(negedge clk);
    lock_edge = model.cycle + 2;
    offphase_edge = lock_edge;
    @(negedge clk);
    rst_n = 1;
    repeat (40) begin
      @(negedge clk);
      if (out_valid !== (model.cycle == lock_edge + 14))
        fail($sformatf("test mode: out_valid %b %0d edges after the first edge that follows rst_n", out_valid,
                       model.cycle - lock_edge));
    end

    // back to functional mode through both resets
    @(negedge clk);
    test_mode = 0;
    fork
      sample_reset_pulse_body();
      fabric_reset_pulse_body();
    join
    after_fabric_reset(model.cycle);
    checking = 1;
    wait_apply_idle();
    cfg = random_config(1, 2, 4, 12);
    set_source_delays(cfg);
    apply_config(cfg);
    source_on = 1;
    wait_result("after test mode");
    wait_result("after test mode, second");
    check_convergence("after test mode");
  endtask

  // capture of clipped snapshots

  // Expected capture of windows first_window onwards at delay 0, worked out from the plans alone
  function automatic void plan_outcome(longint first_window, int windows, output bit empty, output int dlane,
                                       output int clipped);
    longint diagonal[16];
    longint best = 0;
    foreach (diagonal[k])
      diagonal[k] = 0;
    clipped = 0;
    for (longint window = first_window; window < first_window + windows; window++) begin
      int taken = 0;
      for (int f = 0; f < WINDOW_FRAMES; f++) begin
        byte kind = plan_kind(window * WINDOW_FRAMES + f);
        snapshot_t x;
        if (kind == "-")
          continue;
        if (kind == "x")
          clipped++;
        if (taken == MAC_COUNT / 2 || (kind == "x" && model.revision_a1))
          continue;
        taken++;
        x = plan_snapshot(f, kind == "x");
        for (int k = 0; k < lane_count; k++)
          diagonal[k] += lane_re(x, k) * lane_re(x, k) + lane_im(x, k) * lane_im(x, k);
      end
    end
    dlane = 0;
    for (int k = 0; k < lane_count; k++)
      if (diagonal[k] > best) begin
        best = diagonal[k];
        dlane = k;
      end
    empty = best == 0;
  endfunction

  task automatic wait_integration_after(longint boundary);
    while (!(model.state == COLLECT && model.start_boundary > boundary))
      wait_edges(4);
  endtask

  task automatic wait_post();
    int count_before = model.results_total;
    while (model.results_total == count_before)
      wait_edges(4);
  endtask

  task automatic check_plan_result(string what, longint first_window, int windows);
    bit empty;
    int dlane;
    int clipped;
    plan_outcome(first_window, windows, empty, dlane, clipped);
    if (model.overrun || model.held.empty != empty || (!empty && model.held.dlane != dlane)
        || model.held.clip_count != clipped)
      fail($sformatf("%s: model gives %s, the plans give empty %0d dlane %0d clip_count %0d", what,
                     model.held.show(), empty, dlane, clipped));
  endtask

  task automatic test_clip_skip();
    cwe_cfg_t cfg;
    int delays[16];
    string names[$];
    string even_plans[$];
    string odd_plans[$];
    longint plan_boundary;
    longint first_window;
    int passes = 3;

    names = {"frame 0 clipped", "frames 0 to 7 clipped", "frame 8 clipped, no other valid frame",
             "frame 8 clipped after one clean frame", "every frame clipped", "one clean frame in nine",
             "clipped and invalid frames mixed", "clean frame 8 after invalid and clipped frames",
             "windows with and without a clean frame", "a window without snapshots beside a mixed one"};
    even_plans = {"xcccccccc", "xxxxxxxxc", "--------x", "-------cx", "xxxxxxxxx", "xxxcxxxxx", "-x-xc-xcx",
                  "-x-x-x-xc", "xxxxxxxxx", "---------"};
    odd_plans = {"xcccccccc", "xxxxxxxxc", "--------x", "-------cx", "xxxxxxxxx", "xxxcxxxxx", "-x-xc-xcx",
                 "-x-x-x-xc", "xxxcxxxxx", "x---c-x--"};

    foreach (delays[k])
      delays[k] = 0;
    cfg = make_config(1, passes, 1, 10, delays);
    apply_config(cfg);
    source_on = 1;
    plan_on = 1;

    // Each plan is set as soon as the previous result is posted, because the next integration
    // starts before that result settles.
    plan_even = even_plans[0];
    plan_odd = odd_plans[0];
    plan_boundary = model.boundary_count;
    foreach (names[n]) begin
      wait_integration_after(plan_boundary);
      first_window = model.start_boundary;
      wait_post();
      check_plan_result(names[n], first_window, passes);
      if (n + 1 < names.size()) begin
        plan_even = even_plans[n + 1];
        plan_odd = odd_plans[n + 1];
        plan_boundary = model.boundary_count;
      end
      check_result(names[n]);
    end

    // a clipped source reaches a later frame through its lane delay
    delays[5] = 2;
    cfg = make_config(1, passes, 1, 10, delays);
    plan_even = "x-ccccccc";
    plan_odd = "x-ccccccc";
    apply_config(cfg);
    plan_boundary = model.boundary_count;
    wait_integration_after(plan_boundary);
    wait_post();
    check_result("clip flag through a lane delay");

    // A clipped source spoils every aligned snapshot that reads it, so the rates stay low enough for
    // most windows to hold a clean frame.
    plan_on = 0;
    random_steering();
    gap_percent = 10;
    clip_percent = 8;
    cfg = random_config(1, 2, 2, 3);
    set_source_delays(cfg);
    apply_config(cfg);
    for (int n = 0; n < 3; n++)
      wait_result($sformatf("random clips, result %0d", n));
  endtask

  // saturation status

  int watched_results;

  // STATUS read back to back over the load of the next result, so that SAT is seen to change with DONE
  task automatic watch_done_rise(string what, bit sat_after);
    transfer_t items[$];
    logic [31:0] values[$];
    cwe_sat_t sat_before = model.sat_status;
    bit risen = 0;
    bit reported = 0;
    if (!model.revision_a1)
      sat_after = 1'b0;
    while (model.results_total == watched_results)
      wait_edges(4);
    watched_results++;
    if (model.results_total != watched_results || model.cycle > model.post_first + 100)
      fail($sformatf("%s: the result was posted before the bench watched for it", what));
    while (model.cycle < model.post_first + 100)
      wait_edges(1);
    for (int n = 0; n < 128; n++)
      items.push_back(xfer(T_READ, A_STATUS));
    while (!risen && model.cycle < model.post_last + 100) begin
      ahb_run(items, values);
      foreach (values[n]) begin
        if (!risen && values[n][S_DONE]) begin
          risen = 1;
          if (values[n][S_SAT] !== sat_after)
            fail($sformatf("%s: SAT %b in the read at which DONE rises, expected %b", what, values[n][S_SAT], sat_after));
        end else if (!risen && sat_before != SAT_EITHER && values[n][S_SAT] !== (sat_before == SAT_YES)) begin
          fail($sformatf("%s: SAT %b before DONE rises, expected %s", what, values[n][S_SAT], sat_text(sat_before)));
        end else if (risen && !reported && (values[n][S_SAT] !== sat_after || !values[n][S_DONE])) begin
          fail($sformatf("%s: STATUS %h after DONE rose, expected DONE 1 and SAT %b", what, values[n], sat_after));
          reported = 1;
        end
      end
    end
    if (!risen)
      fail($sformatf("%s: DONE never rises", what));
    model.sat_rise_seen();
    if (model.sat_status != sat_of(sat_after))
      fail($sformatf("%s: model gives SAT %s, the test expects %b", what, sat_text(model.sat_status), sat_after));
  endtask

  task automatic expect_status_bits(string what, bit done, bit sat, bit check_done = 1);
    logic [31:0] status;
    ahb_read(A_STATUS, status);
    if (!model.revision_a1)
      sat = 1'b0;
    if (check_done && status[S_DONE] !== done)
      fail($sformatf("%s: STATUS.DONE %b, expected %b", what, status[S_DONE], done));
    if (status[S_SAT] !== sat)
      fail($sformatf("%s: STATUS.SAT %b, expected %b", what, status[S_SAT], sat));
  endtask

  // hresetn alone, then back-to-back transfers from the first edge with hresetn high
  task automatic fabric_reset_then(transfer_t items[$], output logic [31:0] values[$]);
    longint first = model.cycle;
    fabric_reset_pulse();
    after_fabric_reset(first);
    ahb_run(items, values, 1);
  endtask

  task automatic test_sat_flag();
    cwe_cfg_t cfg;
    int delays[16];
    transfer_t items[$];
    logic [31:0] values[$];
    int done_read;
    int sat_read;
    int set_read;
    int results_before;

    // one snapshot that every weight vector of the run combines into a large sum
    foreach (delays[k])
      delays[k] = 0;
    pattern_on = 1;
    pattern = {16{16'h0064}};
    cfg = make_config(1, 3, 1, 15, delays);
    watched_results = model.results_total;
    apply_config(cfg);
    source_on = 1;

    note("result without saturation");
    watch_done_rise("no saturation", 1'b0);
    check_result("no saturation");

    note("saturation sets SAT with DONE, and a write of one clears it");
    cfg.out_shift = 0;
    apply_config(cfg);
    watch_done_rise("saturated outputs", 1'b1);
    ahb_write(A_STATUS, 32'h40);
    expect_status_bits("SAT after a write of one", 1'b1, 1'b0);
    check_result("saturated outputs");

    note("bits 0 and 6 written together");
    watch_done_rise("saturated again", 1'b1);
    ahb_write(A_STATUS, 32'h41);
    model.acknowledge();
    // DONE may still read 1 while the acknowledge is in flight
    expect_status_bits("bits 0 and 6 written together", 1'b0, 1'b0, 0);
    wait_edges(40);
    expect_status_bits("after bits 0 and 6", 1'b0, 1'b0);
    watch_done_rise("saturated result after the acknowledge", 1'b1);
    check_result("saturated result after the acknowledge", 0);

    note("saturation of a dropped result carries to the next loaded one");
    ahb_write(A_STATUS, 32'h40);
    cfg.out_shift = 15;
    apply_config(cfg);
    wait_post();
    watched_results++;
    if (!model.overrun)
      fail("model: the result after an unacknowledged one is not dropped");
    check_result("dropped result");
    watch_done_rise("saturation carried past the dropped result", 1'b1);
    ahb_write(A_STATUS, 32'h41);
    model.acknowledge();
    wait_edges(40);

    note("the flag restarts at each load");
    watch_done_rise("no saturation since the last load", 1'b0);
    check_result("no saturation since the last load");
    cfg.out_shift = 0;
    apply_config(cfg);
    watch_done_rise("saturated result held over hresetn", 1'b1);
    check_result("saturated result held over hresetn", 0);

    note("hresetn alone with a saturated result held");
    for (int n = 0; n < 8; n++)
      items.push_back(xfer(T_READ, A_STATUS));
    fabric_reset_then(items, values);
    done_read = -1;
    sat_read = -1;
    foreach (values[n]) begin
      if (done_read < 0 && values[n][S_DONE])
        done_read = n;
      if (sat_read < 0 && values[n][S_SAT])
        sat_read = n;
    end
    if (values[0][S_DONE] !== 1'b0 || values[0][S_SAT] !== 1'b0 || values[0][S_APPLY_BUSY] !== 1'b1)
      fail($sformatf("STATUS in the first cycle after hresetn reads %h, expected APPLY_BUSY and neither DONE nor SAT",
                     values[0]));
    if (done_read < 1 || done_read > 3)
      fail($sformatf("DONE shows the held result in read %0d after hresetn, expected 1 to 3", done_read));
    if (model.revision_a1 && sat_read < 0)
      fail($sformatf("SAT does not rise after hresetn, DONE rises in read %0d", done_read));
    else if (model.revision_a1 && sat_read != done_read)
      fail($sformatf("SAT rises in read %0d after hresetn and DONE in read %0d", sat_read, done_read));
    if (!model.revision_a1 && sat_read >= 0)
      fail("SAT set although the bit is reserved");
    model.sat_rise_seen();
    wait_apply_idle();
    wait_edges(40);

    // the write's data phase ends at the edge that set SAT in the trial above
    set_read = sat_read >= 1 ? sat_read : done_read;
    if (set_read < 1)
      set_read = 1;
    note("write of one to bit 6 at the edge at which SAT is set");
    items.delete();
    for (int n = 0; n < 8; n++)
      items.push_back(n == set_read - 1 ? xfer(T_WRITE, A_STATUS, 32'h40) : xfer(T_READ, A_STATUS));
    fabric_reset_then(items, values);
    for (int n = set_read - 1; n < values.size(); n++)
      if (values[n][S_DONE] !== 1'b1 || values[n][S_SAT] !== model.revision_a1) begin
        fail($sformatf("write of one to bit 6 at the edge at which SAT sets: STATUS %h in read %0d after it, expected DONE and SAT %b",
                       values[n], n - set_read + 2, model.revision_a1));
        break;
      end
    model.sat_rise_seen();
    wait_apply_idle();
    wait_edges(40);

    note("write of one to bit 6 at the edge after");
    items.delete();
    for (int n = 0; n < 8; n++)
      items.push_back(n == set_read ? xfer(T_WRITE, A_STATUS, 32'h40) : xfer(T_READ, A_STATUS));
    fabric_reset_then(items, values);
    for (int n = set_read; n < values.size(); n++)
      if (values[n][S_DONE] !== 1'b1 || values[n][S_SAT] !== 1'b0) begin
        fail($sformatf("write of one to bit 6 one edge after SAT sets: STATUS %h in read %0d after it, expected DONE and SAT 0",
                       values[n], n - set_read + 1));
        break;
      end
    model.sat_rise_seen();
    model.sat_clear();
    wait_apply_idle();
    check_result("held result after the hresetn trials");

    note("rst_n alone clears the flag but not SAT");
    cfg = make_config(1, 4, 1, 0, delays);
    apply_config(cfg);
    watch_done_rise("saturated result before rst_n", 1'b1);
    check_result("saturated result before rst_n");
    results_before = model.results_total;
    while (model.state != COLLECT)
      wait_edges(4);
    cfg.out_shift = 15;
    apply_config(cfg);
    wait_edges(16);
    if (model.results_total != results_before || model.state != COLLECT)
      fail("bench: rst_n would come after the integration that saturated");
    sample_reset_pulse();
    after_sample_reset();
    expect_status_bits("SAT after rst_n alone", 1'b0, 1'b1);
    ahb_write(A_STATUS, 32'h40);
    expect_status_bits("SAT cleared after rst_n", 1'b0, 1'b0);
    watched_results = model.results_total;
    watch_done_rise("first result after rst_n", 1'b0);
    check_result("first result after rst_n");
    pattern_on = 0;
  endtask

  // run control

  initial begin
    longint watchdog_ns;
    watchdog_ns = 5_000_000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h1234567 ^ (seed * 32'h2545f491);
    if (rng_state == 0)
      rng_state = 1;
    model = new(MAC_COUNT);
    verbose = $test$plusargs("verbose");
    model.verbose = verbose;
    for (int k = 0; k < lane_count; k++)
      source_delay[k] = 0;
    fork
      begin
        #(watchdog_ns * 1ns);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    model_self_test();
    power_on();
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "transfer_resets": test_transfer_resets();
      "delays": test_delays();
      "framing": test_framing();
      "lengths": test_lengths();
      "saturation": test_saturation();
      "ahb": test_ahb();
      "test_mode": test_test_mode();
      "clip_skip": test_clip_skip();
      "sat_flag": test_sat_flag();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_edges(40);
    if (model.max_latency > 17)
      fail($sformatf("latency above 17 + 8 d cycles (%0d)", model.max_latency));
    errors += model.errors;
    $display("tb: %s: %0d outputs checked, %0d results, %0d framing errors, %0d saturated outputs, %0d errors",
             test_name, model.outputs_checked, model.results_total, model.frame_errors, model.saturated_outputs, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
