module power_iter_miter (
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

  logic         ren [2];
  logic [1:0]   bank [2];
  logic [5:0]   addr [2];
  logic         done [2];
  logic         empty [2];
  logic [383:0] weights [2];
  logic [4:0]   scale [2];

  cwe_power_iter u_orig (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .pi_start(pi_start),
    .pi_max_diag(pi_max_diag),
    .pi_dlane(pi_dlane),
    .pi_iter(pi_iter),
    .pi_perturb_lane(pi_perturb_lane),
    .pi_cv_ren(ren[0]),
    .pi_cv_bank(bank[0]),
    .pi_cv_addr(addr[0]),
    .cv_rdata(cv_rdata),
    .active_weights(active_weights),
    .pi_done(done[0]),
    .pi_empty(empty[0]),
    .pi_weights(weights[0]),
    .pi_scale(scale[0])
  );

  mutant_cwe_power_iter u_mutant (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .pi_start(pi_start),
    .pi_max_diag(pi_max_diag),
    .pi_dlane(pi_dlane),
    .pi_iter(pi_iter),
    .pi_perturb_lane(pi_perturb_lane),
    .pi_cv_ren(ren[1]),
    .pi_cv_bank(bank[1]),
    .pi_cv_addr(addr[1]),
    .cv_rdata(cv_rdata),
    .active_weights(active_weights),
    .pi_done(done[1]),
    .pi_empty(empty[1]),
    .pi_weights(weights[1]),
    .pi_scale(scale[1])
  );

  // position of entry (row, col) in row-major upper-triangle order, as the entries of the rows above
  // plus the offset in the row. A table here would become a memory, whose contents induction leaves free.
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

  // Both copies start in reset, and registers without a reset power up alike in both, because the
  // claim is about one chip with and without the change.
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (!rst_sync_n);
      assume (u_orig.weights == u_mutant.weights);
      assume (u_orig.scaled_re == u_mutant.scaled_re && u_orig.scaled_im == u_mutant.scaled_im);
      assume (u_orig.col_weight_re == u_mutant.col_weight_re && u_orig.col_weight_im == u_mutant.col_weight_im);
      assume (u_orig.row_weight_re == u_mutant.row_weight_re && u_orig.row_weight_im == u_mutant.row_weight_im);
      assume (u_orig.row_product_re == u_mutant.row_product_re && u_orig.row_product_im == u_mutant.row_product_im);
      assume (u_orig.conj_product_re == u_mutant.conj_product_re && u_orig.conj_product_im == u_mutant.conj_product_im);
      assume (u_orig.row_sum_re == u_mutant.row_sum_re && u_orig.row_sum_im == u_mutant.row_sum_im);
      assume (u_orig.magnitude_or == u_mutant.magnitude_or);
      for (int k = 0; k < 16; k++) begin
        assume (u_orig.y_re[k] == u_mutant.y_re[k] && u_orig.y_im[k] == u_mutant.y_im[k]);
      end
    end
  end

  // The proof script cuts the product registers of both copies, so that the solver never compares two
  // multipliers. Each product is then free, except that equal operands give equal products.
  logic operands_equal;

  always_ff @(posedge clk) begin
    operands_equal <= u_orig.scaled_re == u_mutant.scaled_re && u_orig.scaled_im == u_mutant.scaled_im &&
                      u_orig.col_weight_re == u_mutant.col_weight_re && u_orig.col_weight_im == u_mutant.col_weight_im &&
                      u_orig.row_weight_re == u_mutant.row_weight_re && u_orig.row_weight_im == u_mutant.row_weight_im;
  end

  always_comb begin
    if (!power_up && operands_equal) begin
      assume (u_orig.row_product_re == u_mutant.row_product_re && u_orig.row_product_im == u_mutant.row_product_im);
      assume (u_orig.conj_product_re == u_mutant.conj_product_re && u_orig.conj_product_im == u_mutant.conj_product_im);
    end
  end

  // ports of the unit
  always_comb begin
    if (!power_up) begin
      assert (ren[0] == ren[1] && bank[0] == bank[1] && addr[0] == addr[1]);
      assert (done[0] == done[1] && empty[0] == empty[1]);
      assert (weights[0] == weights[1]);
      assert (scale[0] == scale[1]);
    end
  end

  // sequencer of the unchanged unit
  always_comb begin
    if (!power_up) begin
      assert (u_orig.slot <= 8'd140);
      assert (u_orig.running || (u_orig.slot == 8'd0));
      if (!u_orig.running || u_orig.slot >= 8'd136) begin
        assert (u_orig.issue_row == 4'd0 && u_orig.issue_col == 4'd0);
      end else begin
        assert (u_orig.issue_col >= u_orig.issue_row);
        assert (entry_index(u_orig.issue_row, u_orig.issue_col) == u_orig.slot);
      end
    end
  end

  // A stage without a read carries entry (0, 0), and the first read after such a stage is entry (0, 0).
  always_comb begin
    if (!power_up) begin
      if (!u_orig.req_read) assert (u_orig.req_row == 4'd0 && u_orig.req_col == 4'd0);
      if (!u_orig.wait_read) assert (u_orig.wait_row == 4'd0 && u_orig.wait_col == 4'd0);
      if (!u_orig.data_read) assert (u_orig.data_row == 4'd0 && u_orig.data_col == 4'd0);
      if (!u_orig.scaled_read) assert (u_orig.scaled_row == 4'd0 && u_orig.scaled_col == 4'd0);
      if (!u_orig.acc_row_en && u_mutant.acc_row_en) assert (u_orig.acc_row_start);
      if (u_orig.req_flush) assert (u_orig.wait_read);
      if (u_orig.wait_flush) assert (u_orig.data_read);
      if (u_orig.data_flush) assert (u_orig.scaled_read);
      if (u_orig.scaled_flush) assert (u_orig.acc_row_en);
      if (!u_orig.req_read && u_orig.issue_read) assert (u_orig.issue_row == 4'd0 && u_orig.issue_col == 4'd0);
      if (!u_orig.wait_read && u_orig.req_read) assert (u_orig.req_row == 4'd0 && u_orig.req_col == 4'd0);
      if (!u_orig.data_read && u_orig.wait_read) assert (u_orig.wait_row == 4'd0 && u_orig.wait_col == 4'd0);
      if (!u_orig.scaled_read && u_orig.data_read) assert (u_orig.data_row == 4'd0 && u_orig.data_col == 4'd0);
      if (!u_orig.acc_row_en && u_orig.scaled_read) assert (u_orig.scaled_row == 4'd0 && u_orig.scaled_col == 4'd0);
      if (!u_mutant.acc_row_en) assert (!u_orig.scaled_read && !u_orig.scaled_flush);
    end
  end

  // registers that the change leaves alike in both copies
  always_comb begin
    if (!power_up) begin
      assert (u_orig.running == u_mutant.running && u_orig.slot == u_mutant.slot && u_orig.product == u_mutant.product);
      assert (u_orig.issue_row == u_mutant.issue_row && u_orig.issue_col == u_mutant.issue_col);
      assert (u_orig.req_read == u_mutant.req_read && u_orig.req_flush == u_mutant.req_flush && u_orig.req_last == u_mutant.req_last);
      assert (u_orig.req_row == u_mutant.req_row && u_orig.req_col == u_mutant.req_col);
      assert (u_orig.wait_read == u_mutant.wait_read && u_orig.wait_flush == u_mutant.wait_flush && u_orig.wait_last == u_mutant.wait_last);
      assert (u_orig.wait_bank == u_mutant.wait_bank && u_orig.wait_row == u_mutant.wait_row && u_orig.wait_col == u_mutant.wait_col);
      assert (u_orig.data_read == u_mutant.data_read && u_orig.data_flush == u_mutant.data_flush && u_orig.data_last == u_mutant.data_last);
      assert (u_orig.data_bank == u_mutant.data_bank && u_orig.data_row == u_mutant.data_row && u_orig.data_col == u_mutant.data_col);
      assert (u_orig.scaled_flush == u_mutant.scaled_flush && u_orig.scaled_last == u_mutant.scaled_last);
      assert (u_orig.scaled_row == u_mutant.scaled_row && u_orig.scaled_col == u_mutant.scaled_col);
      assert (u_orig.scaled_re == u_mutant.scaled_re && u_orig.scaled_im == u_mutant.scaled_im);
      assert (u_orig.col_weight_re == u_mutant.col_weight_re && u_orig.col_weight_im == u_mutant.col_weight_im);
      assert (u_orig.row_weight_re == u_mutant.row_weight_re && u_orig.row_weight_im == u_mutant.row_weight_im);
      assert (u_orig.row_product_re == u_mutant.row_product_re && u_orig.row_product_im == u_mutant.row_product_im);
      assert (u_orig.conj_product_re == u_mutant.conj_product_re && u_orig.conj_product_im == u_mutant.conj_product_im);
      assert (u_orig.acc_row_start == u_mutant.acc_row_start && u_orig.acc_y_en == u_mutant.acc_y_en);
      assert (u_orig.acc_first == u_mutant.acc_first && u_orig.acc_use_row_sum == u_mutant.acc_use_row_sum);
      assert (u_orig.acc_flush == u_mutant.acc_flush && u_orig.acc_last == u_mutant.acc_last && u_orig.acc_target == u_mutant.acc_target);
      assert (u_orig.magnitude_or == u_mutant.magnitude_or);
      assert (u_orig.flush_done == u_mutant.flush_done && u_orig.flush_last == u_mutant.flush_last);
      assert (u_orig.norm_valid == u_mutant.norm_valid && u_orig.norm_last == u_mutant.norm_last);
      assert (u_orig.norm_zero == u_mutant.norm_zero && u_orig.norm_shift == u_mutant.norm_shift);
      for (int k = 0; k < 16; k++) begin
        assert (u_orig.y_re[k] == u_mutant.y_re[k] && u_orig.y_im[k] == u_mutant.y_im[k]);
      end
    end
  end

  // The row sum may differ only while no stage will read it: it is reloaded by the diagonal entry
  // that starts the next product before any accumulator or row term takes it.
  always_comb begin
    if (!power_up) begin
      if (u_orig.acc_row_en) assert (u_mutant.acc_row_en);
      if ((u_orig.acc_row_en && !u_orig.acc_row_start) || (u_orig.acc_y_en && u_orig.acc_use_row_sum)) begin
        assert (u_orig.row_sum_re == u_mutant.row_sum_re && u_orig.row_sum_im == u_mutant.row_sum_im);
      end
    end
  end

endmodule
