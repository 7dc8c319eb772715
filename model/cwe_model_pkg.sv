package cwe_model_pkg;

  localparam int LANES = 16;
  localparam int ENTRIES = 136;
  localparam int FRAME_CYCLES = 8;
  localparam int WINDOW_FRAMES = 9;
  localparam int OUT_EDGE = 14;
  localparam int PRODUCT_CYCLES = 144;
  localparam int CLIP_COUNT_MAX = 262143;
  // out_sat is taken to lie within SAT_MARGIN cycles of out_valid, and DONE to rise within
  // DONE_RISE_CYCLES of the result load
  localparam int SAT_MARGIN = 4;
  localparam int DONE_RISE_CYCLES = 24;

  // SAT as the model knows it, with SAT_EITHER where the timing leaves both values open
  typedef enum bit [1:0] {SAT_NO, SAT_YES, SAT_EITHER} cwe_sat_t;

  function automatic cwe_sat_t sat_of(bit value);
    return value ? SAT_YES : SAT_NO;
  endfunction

  function automatic cwe_sat_t sat_and(cwe_sat_t a, cwe_sat_t b);
    if (a == SAT_NO || b == SAT_NO)
      return SAT_NO;
    if (a == SAT_EITHER || b == SAT_EITHER)
      return SAT_EITHER;
    return SAT_YES;
  endfunction

  function automatic cwe_sat_t sat_or(cwe_sat_t a, cwe_sat_t b);
    if (a == SAT_YES || b == SAT_YES)
      return SAT_YES;
    if (a == SAT_EITHER || b == SAT_EITHER)
      return SAT_EITHER;
    return SAT_NO;
  endfunction

  function automatic string sat_text(cwe_sat_t value);
    return value == SAT_EITHER ? "x" : value == SAT_YES ? "1" : "0";
  endfunction

  // loop bound kept as a variable so that the simulator builds loops instead of unrolling them
  int lane_count = LANES;

  typedef logic [255:0] snapshot_t;
  typedef logic [383:0] weights_t;

  typedef struct packed {
    logic        enable;
    logic [14:0] int_len;
    logic [5:0]  iter;
    logic [3:0]  out_shift;
    logic [95:0] delay;
  } cwe_cfg_t;

  // lane and weight fields

  function automatic int lane_re(snapshot_t x, int k);
    return int'($signed(x[16*k +: 8]));
  endfunction

  function automatic int lane_im(snapshot_t x, int k);
    return int'($signed(x[16*k+8 +: 8]));
  endfunction

  function automatic int weight_re(weights_t w, int k);
    return int'($signed(w[24*k +: 12]));
  endfunction

  function automatic int weight_im(weights_t w, int k);
    return int'($signed(w[24*k+12 +: 12]));
  endfunction

  function automatic weights_t set_weight(weights_t w, int k, int re, int im);
    weights_t result = w;
    result[24*k +: 12] = re[11:0];
    result[24*k+12 +: 12] = im[11:0];
    return result;
  endfunction

  function automatic int cfg_delay(cwe_cfg_t cfg, int k);
    return int'(cfg.delay[6*k +: 6]);
  endfunction

  function automatic weights_t unit_weights();
    weights_t w = '0;
    for (int k = 0; k < lane_count; k++)
      w = set_weight(w, k, 1024, 0);
    return w;
  endfunction

  function automatic weights_t lane_vector(int lane);
    weights_t w = '0;
    return set_weight(w, lane, 1024, 0);
  endfunction

  function automatic cwe_cfg_t reset_config();
    cwe_cfg_t cfg;
    cfg.enable = 1'b0;
    cfg.int_len = 15'd16;
    cfg.iter = 6'd8;
    cfg.out_shift = 4'd8;
    cfg.delay = '0;
    return cfg;
  endfunction

  // covariance index

  function automatic int entry_index(int i, int j);
    return 16 * i - (i * (i - 1)) / 2 + (j - i);
  endfunction

  function automatic longint shift_floor(longint value, int shift);
    return value >>> shift;
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // combiner

  function automatic logic [31:0] combine(snapshot_t x, weights_t w, int out_shift);
    bit saturated;
    return combine_flagged(x, w, out_shift, saturated);
  endfunction

  // saturated is out_sat, raised when either half lies outside the 16-bit range after the shift
  function automatic logic [31:0] combine_flagged(snapshot_t x, weights_t w, int out_shift, output bit saturated);
    longint sum_re = 0;
    longint sum_im = 0;
    longint shifted_re;
    longint shifted_im;
    int out_i;
    int out_q;
    for (int k = 0; k < lane_count; k++) begin
      longint wr = weight_re(w, k);
      longint wi = weight_im(w, k);
      longint xr = lane_re(x, k);
      longint xi = lane_im(x, k);
      sum_re += wr * xr + wi * xi;
      sum_im += wr * xi - wi * xr;
    end
    shifted_re = shift_floor(sum_re, out_shift);
    shifted_im = shift_floor(sum_im, out_shift);
    out_i = saturate16(shifted_re);
    out_q = saturate16(shifted_im);
    saturated = longint'(out_i) != shifted_re || longint'(out_q) != shifted_im;
    return {out_q[15:0], out_i[15:0]};
  endfunction

  class cwe_covariance;
    longint re[ENTRIES];
    longint im[ENTRIES];

    function void clear();
      foreach (re[e]) begin
        re[e] = 0;
        im[e] = 0;
      end
    endfunction

    // one pass: the first pass of an integration overwrites every entry
    function void add_pass(snapshot_t operand[$], bit first);
      if (first)
        clear();
      foreach (operand[slot])
        for (int i = 0; i < lane_count; i++)
          for (int j = i; j < lane_count; j++) begin
            longint ar = lane_re(operand[slot], i);
            longint ai = lane_im(operand[slot], i);
            longint br = lane_re(operand[slot], j);
            longint bi = lane_im(operand[slot], j);
            int e = entry_index(i, j);
            re[e] += ar * br + ai * bi;
            im[e] += ai * br - ar * bi;
          end
    endfunction

    function longint max_diagonal(output int lane);
      longint best = 0;
      lane = 0;
      for (int i = 0; i < lane_count; i++)
        if (re[entry_index(i, i)] > best) begin
          best = re[entry_index(i, i)];
          lane = i;
        end
      return best;
    endfunction
  endclass

  function automatic int scale_shift(longint max_diag);
    int s = 0;
    while ((max_diag >> s) > 2047)
      s++;
    return s;
  endfunction

  function automatic int renorm_shift(longint y_re[LANES], longint y_im[LANES]);
    int t = 0;
    bit fits = 0;
    while (!fits) begin
      fits = 1;
      for (int k = 0; k < lane_count; k++)
        if ((y_re[k] >>> t) > 2047 || (y_re[k] >>> t) < -2048
            || (y_im[k] >>> t) > 2047 || (y_im[k] >>> t) < -2048)
          fits = 0;
      if (!fits)
        t++;
    end
    return t;
  endfunction

  function automatic weights_t perturb(weights_t w, int lane);
    weights_t result = w;
    result[24*lane + 8] = ~result[24*lane + 8];
    return result;
  endfunction

  // power iteration from a given start vector

  function automatic weights_t power_iterate(cwe_covariance cov, int s, int dlane, weights_t start, int products);
    weights_t w = start;
    longint rs_re[ENTRIES];
    longint rs_im[ENTRIES];

    foreach (rs_re[e]) begin
      rs_re[e] = cov.re[e] >>> s;
      rs_im[e] = cov.im[e] >>> s;
    end

    if (w == '0)
      w = lane_vector(dlane);

    for (int n = 0; n < products; n++) begin
      longint y_re[LANES];
      longint y_im[LANES];
      int t;
      bit zero = 1;
      foreach (y_re[k]) begin
        y_re[k] = 0;
        y_im[k] = 0;
      end
      for (int i = 0; i < lane_count; i++)
        for (int j = i; j < lane_count; j++) begin
          int e = entry_index(i, j);
          longint ar = rs_re[e];
          longint ai = rs_im[e];
          y_re[i] += ar * weight_re(w, j) - ai * weight_im(w, j);
          y_im[i] += ar * weight_im(w, j) + ai * weight_re(w, j);
          if (i != j) begin
            y_re[j] += ar * weight_re(w, i) + ai * weight_im(w, i);
            y_im[j] += ar * weight_im(w, i) - ai * weight_re(w, i);
          end
        end
      foreach (y_re[k])
        if (y_re[k] != 0 || y_im[k] != 0)
          zero = 0;
      if (zero) begin
        w = lane_vector(dlane);
      end else begin
        t = renorm_shift(y_re, y_im);
        for (int k = 0; k < lane_count; k++)
          w = set_weight(w, k, int'(y_re[k] >>> t), int'(y_im[k] >>> t));
      end
    end
    return w;
  endfunction

  class cwe_result;
    weights_t weights;
    bit empty;
    int scale;
    int dlane;
    int clip_count;
    int int_count;

    // cycles between which the result register may load, and those of the load or rst_n before it
    longint load_first;
    longint load_last;
    longint from_first;
    longint from_last;

    function string show();
      return $sformatf("empty %0d scale %0d dlane %0d clip_count %0d int_count %0d weights %h",
                       empty, scale, dlane, clip_count, int_count, weights);
    endfunction
  endclass

  class cwe_window;
    snapshot_t accepted[$];
    int clipped;
  endclass

  class cwe_expected_output;
    longint due_edge;
    longint e0_edge;
    logic [31:0] value[$];
    bit saturated[$];
    int cfg_rank[$];
    int weight_rank[$];
    int excess[$];
  endclass

  typedef enum int {IDLE, COLLECT, ITERATE} sched_state_t;

  class cwe_model;
    int k_slots;
    longint cycle;
    int errors;
    bit verbose;

    // reset synchronizer
    bit in_reset;
    int release_edges;

    // configuration
    cwe_cfg_t cfg_regs;
    cwe_cfg_t cfg_frame;
    cwe_cfg_t land_old;
    cwe_cfg_t land_new;
    cwe_cfg_t land_free[$];
    bit landing;
    bit land_applied;
    longint land_first;
    longint land_last;
    int cfg_gen;
    int cfg_seen;

    // frame timer
    bit locked;
    longint next_e0;
    longint frame_e0;
    bit stretched;
    longint frame_count;
    int wp;
    longint boundary_count;
    longint boundary_edge;
    longint last_boundary_edge;
    longint last_frame_error_edge;
    int frame_errors;

    // delay lines and histories
    snapshot_t dl[64];
    bit valid_hist[64];
    bit clip_hist[64];
    longint e0_hist[64];

    // capture
    cwe_window current_window;
    cwe_window closed_window;

    // schedule
    sched_state_t state;
    longint start_boundary;
    int int_len;
    int iter;
    longint next_start;
    bit delay_changed;
    int clip_total;
    int completed;
    int integrations_started;
    int results_total;
    cwe_covariance cov;

    // weights
    weights_t active;
    weights_t pending;
    bit swap_pending;
    longint swap_first;
    longint swap_deadline;
    int weight_gen;
    int weight_seen;

    // result handshake
    cwe_result held;
    bit done;
    bit overrun;
    bit frame_err;
    longint post_first;
    longint post_last;

    // saturation flag and STATUS.SAT of revision A1
    bit revision_a1;
    longint sat_outputs[$];
    longint sat_maybe_outputs[$];
    longint collect_first;
    longint collect_last;
    cwe_sat_t sat_status;
    bit sat_rise_pending;
    cwe_sat_t sat_rise_weight;
    longint sat_rise_due;
    bit sat_rise_after_fabric_reset;

    // outputs
    cwe_expected_output expected[$];
    logic [31:0] last_out;
    longint outputs_checked;
    longint saturated_outputs;
    int max_latency;
    longint first_out_edge;
    longint last_out_edge;
    longint interval_outputs;
    bit measure_interval;

    function new(int mac_count);
      k_slots = mac_count / 2;
      cov = new();
      held = new();
      cycle = 0;
      errors = 0;
      verbose = 0;
      max_latency = -1000;
      measure_interval = 0;
      interval_outputs = 0;
      outputs_checked = 0;
      saturated_outputs = 0;
`ifdef CWE_A1
      revision_a1 = 1;
`else
      revision_a1 = 0;
`endif
      sat_status = SAT_NO;
      sat_rise_pending = 0;
      for (int a = 0; a < 64; a++)
        dl[a] = '0;
      reset_sample();
    endfunction

    function void fail(string msg);
      errors++;
      $error("model: cycle %0d: %s", cycle, msg);
    endfunction

    // sample domain reset, asynchronous

    function void reset_sample();
      // a result withdrawn before the fabric saw DONE rise may or may not have set SAT
      if (sat_rise_pending) begin
        if (cycle <= sat_rise_due)
          sat_rise_weight = SAT_EITHER;
        if (held.load_last > cycle)
          held.load_last = cycle;
        resolve_sat_rise();
      end
      collect_first = cycle;
      collect_last = cycle;
      in_reset = 1;
      release_edges = 0;
      cfg_regs = reset_config();
      cfg_frame = reset_config();
      landing = 0;
      land_free.delete();
      locked = 0;
      stretched = 0;
      frame_count = 0;
      wp = 0;
      boundary_count = 0;
      boundary_edge = -1;
      for (int a = 0; a < 64; a++) begin
        valid_hist[a] = 0;
        clip_hist[a] = 0;
      end
      current_window = new();
      closed_window = null;
      state = IDLE;
      delay_changed = 0;
      completed = 0;
      active = unit_weights();
      swap_pending = 0;
      weight_gen++;
      cfg_gen++;
      done = 0;
      overrun = 0;
      frame_err = 0;
      post_first = -1;
      post_last = -1;
      expected.delete();
      last_out = '0;
    endfunction

    // configuration landing, between two edges that the bench can bound

    function void expect_config(cwe_cfg_t cfg, longint first, longint last);
      land_old = landing ? land_new : cfg_regs;
      land_new = cfg;
      land_free.delete();
      landing = 1;
      land_applied = 0;
      land_first = first;
      land_last = last;
      cfg_gen++;
    endfunction

    // any of the candidates may be in effect until the last cycle, in any order
    function void expect_config_any(cwe_cfg_t candidates[$], cwe_cfg_t final_cfg, longint first, longint last);
      expect_config(final_cfg, first, last);
      land_free = candidates;
    endfunction

    function void apply_landing();
      bit delays_differ = cfg_regs.delay != land_new.delay;
      if (land_applied)
        return;
      land_applied = 1;
      if (land_free.size() == 0 && (delays_differ || (land_new.enable && !cfg_regs.enable)))
        if (boundary_edge >= land_first && boundary_edge <= land_last + FRAME_CYCLES)
          fail($sformatf("bench: a configuration change between cycles %0d and %0d straddles the boundary at %0d (enable %0d to %0d)",
                         land_first, land_last, boundary_edge, cfg_regs.enable, land_new.enable));
      if (delays_differ && land_free.size() == 0)
        delay_changed = 1;
      cfg_regs = land_new;
    endfunction

    // candidate configurations of a frame

    function void frame_configs(longint e0, output cwe_cfg_t cands[$], output int ranks[$]);
      cands.delete();
      ranks.delete();
      if (landing && e0 >= land_first && e0 <= land_last + 1) begin
        if (land_free.size() > 0) begin
          foreach (land_free[c]) begin
            cands.push_back(land_free[c]);
            ranks.push_back(cfg_gen - 1);
          end
          cands.push_back(land_new);
          ranks.push_back(cfg_gen - 1);
        end else begin
          cands.push_back(land_old);
          ranks.push_back(cfg_gen - 1);
          cands.push_back(land_new);
          ranks.push_back(cfg_gen);
        end
      end else begin
        if (landing && e0 > land_last + 1) begin
          landing = 0;
          land_free.delete();
          apply_landing();
          cfg_frame = land_new;
        end
        cands.push_back(cfg_frame);
        ranks.push_back(cfg_gen);
      end
    endfunction

    // aligned snapshot of the current frame under one delay set

    function snapshot_t aligned(cwe_cfg_t cfg, output bit all_valid, output bit any_clip, output int excess);
      snapshot_t x = '0;
      all_valid = 1;
      any_clip = 0;
      excess = -1000;
      for (int k = 0; k < lane_count; k++) begin
        int d = cfg_delay(cfg, k);
        int src = (wp - d) & 63;
        if (valid_hist[src]) begin
          x[16*k +: 16] = dl[src][16*k +: 16];
          if (int'(frame_e0 - e0_hist[src]) - FRAME_CYCLES * d > excess)
            excess = int'(frame_e0 - e0_hist[src]) - FRAME_CYCLES * d;
        end else begin
          all_valid = 0;
        end
        if (clip_hist[src])
          any_clip = 1;
      end
      if (excess == -1000)
        excess = 0;
      return x;
    endfunction

    function void start_frame(bit valid, snapshot_t data, bit clip);
      cwe_cfg_t cands[$];
      int ranks[$];
      cwe_expected_output out;
      snapshot_t x;
      bit all_valid;
      bit any_clip;
      int excess;
      int state_index;
      int slot_frame;

      frame_e0 = cycle;
      next_e0 = cycle + FRAME_CYCLES;
      if (stretched)
        for (int a = 0; a < 64; a++) begin
          valid_hist[a] = 0;
          clip_hist[a] = 0;
        end
      stretched = 0;
      wp = int'(frame_count % 64);
      dl[wp] = valid ? data : '0;
      valid_hist[wp] = valid;
      clip_hist[wp] = valid & clip;
      e0_hist[wp] = cycle;

      frame_configs(cycle, cands, ranks);
      state_index = cands.size() - 1;

      out = new();
      out.due_edge = cycle + OUT_EDGE;
      out.e0_edge = cycle;
      foreach (cands[c]) begin
        weights_t wcands[$];
        int wranks[$];
        x = aligned(cands[c], all_valid, any_clip, excess);
        frame_weights(cycle + 3, wcands, wranks);
        foreach (wcands[w]) begin
          bit saturated;
          out.value.push_back(combine_flagged(x, wcands[w], int'(cands[c].out_shift), saturated));
          out.saturated.push_back(saturated);
          out.cfg_rank.push_back(ranks[c]);
          out.weight_rank.push_back(wranks[w]);
          out.excess.push_back(excess);
        end
        if (c == state_index) begin
          slot_frame = int'(frame_count % WINDOW_FRAMES);
          if (slot_frame == 0)
            current_window = new();
          if (all_valid && !(revision_a1 && any_clip) && current_window.accepted.size() < k_slots)
            current_window.accepted.push_back(x);
          if (all_valid && any_clip)
            current_window.clipped++;
          if (slot_frame == WINDOW_FRAMES - 1) begin
            closed_window = current_window;
            boundary_edge = cycle + 12;
          end
        end
      end
      if (valid)
        expected.push_back(out);
      frame_count++;
    endfunction

    // candidate weights of a frame whose rotators start at cycle e3

    function void frame_weights(longint e3, output weights_t cands[$], output int ranks[$]);
      cands.delete();
      ranks.delete();
      if (swap_pending && e3 > swap_deadline) begin
        active = pending;
        swap_pending = 0;
      end
      if (swap_pending && e3 >= swap_first) begin
        cands.push_back(active);
        ranks.push_back(weight_gen - 1);
        cands.push_back(pending);
        ranks.push_back(weight_gen);
      end else begin
        cands.push_back(active);
        ranks.push_back(swap_pending ? weight_gen - 1 : weight_gen);
      end
    endfunction

    // window boundary: passes, iteration, integration start

    function void boundary();
      bit enable_now = cfg_regs.enable;
      longint b;
      boundary_count++;
      b = boundary_count;
      last_boundary_edge = cycle;

      if (delay_changed && state == COLLECT)
        state = IDLE;
      delay_changed = 0;
      if (!enable_now && state == COLLECT)
        state = IDLE;

      if (state == COLLECT) begin
        longint p = b - 1 - start_boundary;
        if (p >= 0 && p < int_len) begin
          cov.add_pass(closed_window.accepted, p == 0);
          clip_total += closed_window.clipped;
        end
        if (b == start_boundary + int_len + 1) begin
          run_iteration();
          state = ITERATE;
          next_start = start_boundary + int_len + 2 + 2 * iter;
        end
      end

      if (state == ITERATE && b == next_start)
        state = IDLE;

      if (state == IDLE && enable_now) begin
        state = COLLECT;
        start_boundary = b;
        int_len = int'(cfg_regs.int_len);
        iter = int'(cfg_regs.iter);
        clip_total = 0;
        integrations_started++;
        if (verbose)
          $display("model: integration start at boundary %0d cycle %0d L %0d I %0d", b, cycle, int_len, iter);
      end
    endfunction

    function void run_iteration();
      cwe_result result = new();
      longint max_diag;
      int dlane;
      int s;
      weights_t start;

      max_diag = cov.max_diagonal(dlane);
      s = scale_shift(max_diag);
      result.scale = s;
      result.dlane = dlane;
      result.clip_count = clip_total > CLIP_COUNT_MAX ? CLIP_COUNT_MAX : clip_total;
      result.int_count = (completed + 1) & 16'hffff;
      if (max_diag == 0) begin
        result.empty = 1;
        result.weights = active;
      end else begin
        start = perturb(active, completed % 16);
        result.empty = 0;
        result.weights = power_iterate(cov, s, dlane, start, iter);
        pending = result.weights;
        swap_pending = 1;
        swap_first = cycle + 1;
        swap_deadline = cycle + 1 + iter * PRODUCT_CYCLES + 64;
        weight_gen++;
      end
      completed++;
      results_total++;
      post_first = cycle;
      post_last = cycle + 1 + iter * PRODUCT_CYCLES + 64;
      if (verbose)
        $display("model: result at cycle %0d: %s", cycle, result.show());

      // each product reads for 136 cycles, so a result with products cannot load earlier
      result.load_first = result.empty ? cycle : cycle + iter * ENTRIES - 8;
      result.load_last = post_last;
      result.from_first = collect_first;
      result.from_last = collect_last;
      if (!done) begin
        held = result;
        done = 1;
        collect_first = result.load_first;
        collect_last = result.load_last;
        while (sat_outputs.size() > 0 && sat_outputs[0] + SAT_MARGIN <= result.from_first)
          void'(sat_outputs.pop_front());
        while (sat_maybe_outputs.size() > 0 && sat_maybe_outputs[0] + SAT_MARGIN <= result.from_first)
          void'(sat_maybe_outputs.pop_front());
        if (revision_a1) begin
          sat_rise_pending = 1;
          sat_rise_weight = SAT_YES;
          sat_rise_due = result.load_last + DONE_RISE_CYCLES;
          sat_rise_after_fabric_reset = 0;
        end
      end else begin
        overrun = 1;
      end
    endfunction

    // firmware acknowledge, seen by the sample domain a few cycles later
    function void acknowledge();
      // after hresetn alone, DONE at 0 shows that the acknowledge was taken before DONE could rise again
      if (sat_rise_pending && sat_rise_after_fabric_reset)
        sat_rise_pending = 0;
      resolve_sat_rise();
      done = 0;
      overrun = 0;
      frame_err = 0;
    endfunction

    // one rising cycle of clk with the inputs that it samples

    function void clk_edge(bit rst_n, bit snap_valid, snapshot_t data, bit clip);
      cycle++;
      if (!rst_n) begin
        if (!in_reset)
          reset_sample();
        return;
      end
      if (in_reset) begin
        release_edges++;
        if (release_edges == 2)
          in_reset = 0;
        return;
      end

      if (landing && cycle >= land_last)
        apply_landing();
      if (swap_pending && cycle > swap_deadline + 16) begin
        active = pending;
        swap_pending = 0;
      end

      if (!locked) begin
        if (snap_valid) begin
          locked = 1;
          start_frame(1, data, clip);
        end
      end else if (cycle == next_e0) begin
        start_frame(snap_valid, data, clip);
      end else if (snap_valid) begin
        next_e0 = cycle + FRAME_CYCLES;
        stretched = 1;
        frame_err = 1;
        frame_errors++;
        last_frame_error_edge = cycle;
      end

      if (cycle == boundary_edge)
        boundary();
    endfunction

    // output port, observed after each rising cycle

    function void observe(bit out_valid, logic [31:0] value);
      cwe_expected_output out;
      while (expected.size() > 0 && expected[0].due_edge + 3 < cycle) begin
        fail($sformatf("missing output of the frame at cycle %0d (due %0d)", expected[0].e0_edge, expected[0].due_edge));
        void'(expected.pop_front());
      end
      if (!out_valid) begin
        if (value !== last_out)
          fail($sformatf("out_i/out_q changed while out_valid is low: %h -> %h", last_out, value));
        return;
      end
      if (expected.size() == 0 || expected[0].due_edge > cycle + 3) begin
        fail($sformatf("unexpected output %h", value));
        last_out = value;
        return;
      end
      out = expected.pop_front();
      if (out.due_edge != cycle)
        fail($sformatf("output of the frame at cycle %0d presented at cycle %0d, due %0d", out.e0_edge, cycle, out.due_edge));
      check_value(out, value);
      last_out = value;
      outputs_checked++;
      if (measure_interval) begin
        if (interval_outputs == 0)
          first_out_edge = cycle;
        last_out_edge = cycle;
        interval_outputs++;
      end
    endfunction

    function void check_value(cwe_expected_output out, logic [31:0] value);
      int match_cfg = 1000;
      int match_weight = 1000;
      int match_excess = 0;
      bit found = 0;
      string alternatives = "";
      foreach (out.value[c]) begin
        alternatives = {alternatives, $sformatf(" %h", out.value[c])};
        if (out.cfg_rank[c] >= cfg_seen && out.weight_rank[c] >= weight_seen && out.value[c] === value) begin
          found = 1;
          if (out.cfg_rank[c] < match_cfg)
            match_cfg = out.cfg_rank[c];
          if (out.weight_rank[c] < match_weight)
            match_weight = out.weight_rank[c];
          match_excess = out.excess[c];
        end
      end
      if (!found) begin
        fail($sformatf("output of the frame at cycle %0d is %h (q,i), expected one of%s", out.e0_edge, value, alternatives));
        sat_maybe_outputs.push_back(cycle);
        return;
      end
      note_saturation(out, value);
      if (match_cfg > cfg_seen)
        cfg_seen = match_cfg;
      if (match_weight > weight_seen)
        weight_seen = match_weight;
      if (value[15:0] == 16'h7fff || value[15:0] == 16'h8000 || value[31:16] == 16'h7fff || value[31:16] == 16'h8000)
        saturated_outputs++;
      if (cycle - out.e0_edge + match_excess > max_latency)
        max_latency = int'(cycle - out.e0_edge) + match_excess;
    endfunction

    // out_sat of a checked output; candidates that match the same value may differ in it
    function void note_saturation(cwe_expected_output out, logic [31:0] value);
      bit clipped = 0;
      bit clean = 0;
      foreach (out.value[c])
        if (out.cfg_rank[c] >= cfg_seen && out.weight_rank[c] >= weight_seen && out.value[c] === value) begin
          if (out.saturated[c])
            clipped = 1;
          else
            clean = 1;
        end
      if (clipped && !clean)
        sat_outputs.push_back(cycle);
      else if (clipped)
        sat_maybe_outputs.push_back(cycle);
    endfunction

    // result_sat of a loaded result, open where the load times leave it so
    function cwe_sat_t result_saturated(cwe_result r);
      cwe_sat_t flag = SAT_NO;
      foreach (sat_outputs[n]) begin
        longint t = sat_outputs[n];
        if (t - SAT_MARGIN > r.from_last && t + SAT_MARGIN <= r.load_first)
          return SAT_YES;
        if (t + SAT_MARGIN > r.from_first && t - SAT_MARGIN <= r.load_last)
          flag = SAT_EITHER;
      end
      foreach (sat_maybe_outputs[n]) begin
        longint t = sat_maybe_outputs[n];
        if (t + SAT_MARGIN > r.from_first && t - SAT_MARGIN <= r.load_last)
          flag = SAT_EITHER;
      end
      return flag;
    endfunction

    // STATUS.SAT takes result_sat when the fabric sees DONE rise
    function void resolve_sat_rise();
      if (!sat_rise_pending)
        return;
      sat_status = sat_or(sat_status, sat_and(result_saturated(held), sat_rise_weight));
      sat_rise_pending = 0;
    endfunction

    // the bench saw DONE rise, so the result loaded before this cycle
    function void sat_rise_seen();
      if (!sat_rise_pending)
        return;
      if (held.load_last > cycle)
        held.load_last = cycle;
      resolve_sat_rise();
    endfunction

    // a write of one to STATUS bit 6 that has completed
    function void sat_clear();
      if (!revision_a1)
        return;
      if (sat_rise_pending && cycle > sat_rise_due)
        resolve_sat_rise();
      sat_status = SAT_NO;
      if (sat_rise_pending)
        sat_rise_weight = SAT_EITHER;
    endfunction

    // hresetn clears SAT, and a result still held rises as DONE again
    function void fabric_reset();
      if (!revision_a1)
        return;
      sat_status = SAT_NO;
      if (done) begin
        sat_rise_pending = 1;
        sat_rise_weight = SAT_YES;
        sat_rise_due = (held.load_last > cycle ? held.load_last : cycle) + DONE_RISE_CYCLES;
        sat_rise_after_fabric_reset = 1;
      end
    endfunction

    // predictions for the bench

    function longint edges_to_boundary();
      if (boundary_edge > cycle)
        return boundary_edge - cycle;
      return -1;
    endfunction

    function bit result_settled(longint margin);
      return post_last < 0 || cycle > post_last + margin;
    endfunction

    function bit busy();
      return state != IDLE;
    endfunction

    function int perturb_lane();
      return completed % 16;
    endfunction
  endclass

endpackage
