module d0_power_iter_miter (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         pi_start,
  input  logic [31:0]  pi_max_diag,
  input  logic [3:0]   pi_dlane,
  input  logic [4:0]   pi_iter,
  input  logic [3:0]   pi_perturb_lane,
  input  logic [255:0] cv_rdata,
  input  logic [383:0] active_weights
);

  logic         pi_cv_ren [2];
  logic [1:0]   pi_cv_bank [2];
  logic [5:0]   pi_cv_addr [2];
  logic         pi_done [2];
  logic         pi_empty [2];
  logic [383:0] pi_weights [2];
  logic [4:0]   pi_scale [2];

  cwe_power_iter u_c0 (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .pi_start(pi_start),
    .pi_max_diag(pi_max_diag),
    .pi_dlane(pi_dlane),
    .pi_iter(pi_iter),
    .pi_perturb_lane(pi_perturb_lane),
    .pi_cv_ren(pi_cv_ren[0]),
    .pi_cv_bank(pi_cv_bank[0]),
    .pi_cv_addr(pi_cv_addr[0]),
    .cv_rdata(cv_rdata),
    .active_weights(active_weights),
    .pi_done(pi_done[0]),
    .pi_empty(pi_empty[0]),
    .pi_weights(pi_weights[0]),
    .pi_scale(pi_scale[0])
  );

  d0_cwe_power_iter u_d0 (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .pi_start(pi_start),
    .pi_max_diag(pi_max_diag),
    .pi_dlane(pi_dlane),
    .pi_iter(pi_iter),
    .pi_perturb_lane(pi_perturb_lane),
    .pi_cv_ren(pi_cv_ren[1]),
    .pi_cv_bank(pi_cv_bank[1]),
    .pi_cv_addr(pi_cv_addr[1]),
    .cv_rdata(cv_rdata),
    .active_weights(active_weights),
    .pi_done(pi_done[1]),
    .pi_empty(pi_empty[1]),
    .pi_weights(pi_weights[1]),
    .pi_scale(pi_scale[1])
  );

  // Both copies start in reset, and the registers without a reset power up alike in both.
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (!rst_sync_n);
      assume (u_c0.weights == u_d0.weights);
      assume (u_c0.scaled_re == u_d0.scaled_re && u_c0.scaled_im == u_d0.scaled_im);
      assume (u_c0.col_weight_re == u_d0.col_weight_re && u_c0.col_weight_im == u_d0.col_weight_im);
      assume (u_c0.row_weight_re == u_d0.row_weight_re && u_c0.row_weight_im == u_d0.row_weight_im);
      assume (u_c0.row_product_re == u_d0.row_product_re && u_c0.row_product_im == u_d0.row_product_im);
      assume (u_c0.conj_product_re == u_d0.conj_product_re && u_c0.conj_product_im == u_d0.conj_product_im);
      assume (u_c0.row_sum_re == u_d0.row_sum_re && u_c0.row_sum_im == u_d0.row_sum_im);
      assume (u_c0.magnitude_or == u_d0.magnitude_or);
      for (int k = 0; k < 16; k++) begin
        assume (u_c0.y_re[k] == u_d0.y_re[k] && u_c0.y_im[k] == u_d0.y_im[k]);
      end
    end
  end

  // The proof script cuts the product registers of both copies, so that the solver never compares two
  // multipliers. Each product is then free, except that equal operands give equal products in a cycle
  // after both copies loaded them. C0's products load in every cycle, D0's while their gate is open.
  logic operands_equal;

  always_ff @(posedge clk) begin
    operands_equal <= u_c0.scaled_re == u_d0.scaled_re && u_c0.scaled_im == u_d0.scaled_im &&
                      u_c0.col_weight_re == u_d0.col_weight_re && u_c0.col_weight_im == u_d0.col_weight_im &&
                      u_c0.row_weight_re == u_d0.row_weight_re && u_c0.row_weight_im == u_d0.row_weight_im &&
                      u_d0.u_product_gate.enable;
  end

  always_comb begin
    if (!power_up && operands_equal) begin
      assume (u_c0.row_product_re == u_d0.row_product_re && u_c0.row_product_im == u_d0.row_product_im);
      assume (u_c0.conj_product_re == u_d0.conj_product_re && u_c0.conj_product_im == u_d0.conj_product_im);
    end
  end

  // ports
  always_comb begin
    assert (pi_cv_ren[0] == pi_cv_ren[1]);
    assert (pi_cv_bank[0] == pi_cv_bank[1]);
    assert (pi_cv_addr[0] == pi_cv_addr[1]);
    assert (pi_done[0] == pi_done[1]);
    assert (pi_empty[0] == pi_empty[1]);
    assert (pi_weights[0] == pi_weights[1]);
    assert (pi_scale[0] == pi_scale[1]);
  end

  // Lemmas for the induction, which the ports alone do not give. The first two groups are facts of
  // C0's sequencer, the rest say where the two copies agree.
  function automatic logic [7:0] entry_index(input logic [3:0] row, input logic [3:0] col);
    logic [7:0] index;
    index = 8'(col) - 8'(row);
    for (int i = 0; i < 15; i++) begin
      if (4'(i) < row) begin
        index = index + 8'(16 - i);
      end
    end
    return index;
  endfunction

  // sequencer, entries issued in row-major upper-triangle order
  always_comb begin
    assert (u_c0.slot <= 8'd140);
    assert (u_c0.running || (u_c0.slot == 8'd0));
    if (!u_c0.running || u_c0.slot >= 8'd136) begin
      assert (u_c0.issue_row == 4'd0 && u_c0.issue_col == 4'd0);
    end else begin
      assert (u_c0.issue_col >= u_c0.issue_row);
      assert (entry_index(u_c0.issue_row, u_c0.issue_col) == u_c0.slot);
    end
  end

  // A stage without a read carries entry (0, 0), so a flush item is a diagonal one.
  always_comb begin
    if (!u_c0.req_read) assert (u_c0.req_row == 4'd0 && u_c0.req_col == 4'd0);
    if (!u_c0.wait_read) assert (u_c0.wait_row == 4'd0 && u_c0.wait_col == 4'd0);
    if (!u_c0.data_read) assert (u_c0.data_row == 4'd0 && u_c0.data_col == 4'd0);
    if (!u_c0.scaled_read) assert (u_c0.scaled_row == 4'd0 && u_c0.scaled_col == 4'd0);
    if (u_c0.req_flush) assert (u_c0.wait_read);
    if (u_c0.wait_flush) assert (u_c0.data_read);
    if (u_c0.data_flush) assert (u_c0.scaled_read);
    if (u_c0.scaled_flush) assert (u_c0.acc_row_en);
    if (!u_c0.req_read && u_c0.issue_read) assert (u_c0.issue_row == 4'd0 && u_c0.issue_col == 4'd0);
    if (!u_c0.wait_read && u_c0.req_read) assert (u_c0.req_row == 4'd0 && u_c0.req_col == 4'd0);
    if (!u_c0.data_read && u_c0.wait_read) assert (u_c0.wait_row == 4'd0 && u_c0.wait_col == 4'd0);
    if (!u_c0.scaled_read && u_c0.data_read) assert (u_c0.data_row == 4'd0 && u_c0.data_col == 4'd0);
    if (!u_c0.acc_row_en && u_c0.scaled_read) assert (u_c0.scaled_row == 4'd0 && u_c0.scaled_col == 4'd0);
    if (u_c0.acc_y_en && !u_c0.acc_use_row_sum) assert (u_c0.acc_row_en);
  end

  // control registers, unchanged by the gates
  always_comb begin
    assert (u_c0.running == u_d0.running && u_c0.slot == u_d0.slot && u_c0.product == u_d0.product);
    assert (u_c0.issue_row == u_d0.issue_row && u_c0.issue_col == u_d0.issue_col && u_c0.scale == u_d0.scale);
    assert (u_c0.req_read == u_d0.req_read && u_c0.req_flush == u_d0.req_flush && u_c0.req_last == u_d0.req_last);
    assert (u_c0.req_row == u_d0.req_row && u_c0.req_col == u_d0.req_col);
    assert (u_c0.wait_read == u_d0.wait_read && u_c0.wait_flush == u_d0.wait_flush && u_c0.wait_last == u_d0.wait_last);
    assert (u_c0.wait_bank == u_d0.wait_bank && u_c0.wait_row == u_d0.wait_row && u_c0.wait_col == u_d0.wait_col);
    assert (u_c0.data_read == u_d0.data_read && u_c0.data_flush == u_d0.data_flush && u_c0.data_last == u_d0.data_last);
    assert (u_c0.data_bank == u_d0.data_bank && u_c0.data_row == u_d0.data_row && u_c0.data_col == u_d0.data_col);
    assert (u_c0.scaled_read == u_d0.scaled_read && u_c0.scaled_flush == u_d0.scaled_flush && u_c0.scaled_last == u_d0.scaled_last);
    assert (u_c0.scaled_row == u_d0.scaled_row && u_c0.scaled_col == u_d0.scaled_col);
    assert (u_c0.acc_row_en == u_d0.acc_row_en && u_c0.acc_row_start == u_d0.acc_row_start && u_c0.acc_y_en == u_d0.acc_y_en);
    assert (u_c0.acc_first == u_d0.acc_first && u_c0.acc_use_row_sum == u_d0.acc_use_row_sum);
    assert (u_c0.acc_flush == u_d0.acc_flush && u_c0.acc_last == u_d0.acc_last && u_c0.acc_target == u_d0.acc_target);
    assert (u_c0.flush_done == u_d0.flush_done && u_c0.flush_last == u_d0.flush_last);
    assert (u_c0.norm_valid == u_d0.norm_valid && u_c0.norm_last == u_d0.norm_last);
    assert (u_c0.norm_zero == u_d0.norm_zero && u_c0.norm_shift == u_d0.norm_shift);
  end

  // The gated data path holds other values than C0's while its stage is empty, and agrees with it
  // whenever a stage takes an item.
  always_comb begin
    assert (u_c0.weights == u_d0.weights && u_c0.magnitude_or == u_d0.magnitude_or);
    assert (u_c0.row_sum_re == u_d0.row_sum_re && u_c0.row_sum_im == u_d0.row_sum_im);
    if (u_c0.scaled_read) begin
      assert (u_c0.scaled_re == u_d0.scaled_re && u_c0.scaled_im == u_d0.scaled_im);
      assert (u_c0.col_weight_re == u_d0.col_weight_re && u_c0.col_weight_im == u_d0.col_weight_im);
      assert (u_c0.row_weight_re == u_d0.row_weight_re && u_c0.row_weight_im == u_d0.row_weight_im);
    end
    if (u_c0.acc_row_en) begin
      assert (u_c0.row_product_re == u_d0.row_product_re && u_c0.row_product_im == u_d0.row_product_im);
      assert (u_c0.conj_product_re == u_d0.conj_product_re && u_c0.conj_product_im == u_d0.conj_product_im);
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_accumulator
    always_comb begin
      assert (u_c0.y_re[k] == u_d0.y_re[k] && u_c0.y_im[k] == u_d0.y_im[k]);
    end
  end

endmodule
