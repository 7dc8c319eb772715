module cwe_power_iter (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         pi_start,
  input  logic [31:0]  pi_max_diag,
  input  logic [3:0]   pi_dlane,
  input  logic [4:0]   pi_iter,
  input  logic [3:0]   pi_perturb_lane,
  output logic         pi_cv_ren,
  output logic [1:0]   pi_cv_bank,
  output logic [5:0]   pi_cv_addr,
  input  logic [255:0] cv_rdata,
  input  logic [383:0] active_weights,
  output logic         pi_done,
  output logic         pi_empty,
  output logic [383:0] pi_weights,
  output logic [4:0]   pi_scale
);

  localparam int LANES = 16;
  localparam int ENTRIES = 136;
  localparam int LAST_SLOT = 140;
  localparam logic [23:0] UNIT_WEIGHT = 24'h000400;

  function automatic logic [4:0] shift_to_11_bits(input logic [31:0] magnitude);
    logic [4:0] shift;
    shift = '0;
    for (int b = 11; b < 32; b++) begin
      if (magnitude[b]) begin
        shift = 5'(b - 10);
      end
    end
    return shift;
  endfunction

  function automatic logic signed [24:0] multiply(input logic signed [11:0] a, input logic signed [11:0] b);
    return 25'(a) * 25'(b);
  endfunction

  logic               running;
  logic [7:0]         slot;
  logic [4:0]         product;
  logic [3:0]         issue_row;
  logic [3:0]         issue_col;
  logic               issue_read;
  logic               issue_flush;
  logic               last_slot;
  logic               accept_start;
  logic               diag_zero;

  logic [4:0]         scale;
  logic [383:0]       weights;
  logic [383:0]       perturbed;
  logic [383:0]       unit_vector;
  logic               perturbed_zero;

  logic               req_read;
  logic               req_flush;
  logic               req_last;
  logic [3:0]         req_row;
  logic [3:0]         req_col;
  logic               wait_read;
  logic               wait_flush;
  logic               wait_last;
  logic [1:0]         wait_bank;
  logic [3:0]         wait_row;
  logic [3:0]         wait_col;
  logic               data_read;
  logic               data_flush;
  logic               data_last;
  logic [1:0]         data_bank;
  logic [3:0]         data_row;
  logic [3:0]         data_col;

  logic [63:0]        entry;
  logic signed [31:0] entry_re;
  logic signed [31:0] entry_im;
  logic               scaled_read;
  logic               scaled_flush;
  logic               scaled_last;
  logic [3:0]         scaled_row;
  logic [3:0]         scaled_col;
  logic signed [11:0] scaled_re;
  logic signed [11:0] scaled_im;
  logic signed [11:0] col_weight_re;
  logic signed [11:0] col_weight_im;
  logic signed [11:0] row_weight_re;
  logic signed [11:0] row_weight_im;
  logic               scaled_diag;

  logic               acc_row_en;
  logic               acc_row_start;
  logic               acc_y_en;
  logic               acc_first;
  logic               acc_use_row_sum;
  logic               acc_flush;
  logic               acc_last;
  logic [3:0]         acc_target;
  logic signed [24:0] row_product_re;
  logic signed [24:0] row_product_im;
  logic signed [24:0] conj_product_re;
  logic signed [24:0] conj_product_im;

  logic signed [28:0] row_sum_re;
  logic signed [28:0] row_sum_im;
  logic signed [28:0] y_re [LANES];
  logic signed [28:0] y_im [LANES];
  logic signed [28:0] addend_re;
  logic signed [28:0] addend_im;
  logic signed [28:0] base_re;
  logic signed [28:0] base_im;
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;

  logic [27:0]        magnitude_or;
  logic               flush_done;
  logic               flush_last;
  logic               norm_valid;
  logic               norm_last;
  logic               norm_zero;
  logic [4:0]         norm_shift;

  // start of an iteration
  assign accept_start = pi_start & ~running;
  assign diag_zero = (pi_max_diag == 32'd0);

  always_comb begin
    perturbed = active_weights;
    for (int k = 0; k < LANES; k++) begin
      if (4'(k) == pi_perturb_lane) begin
        perturbed[24 * k + 8] = ~active_weights[24 * k + 8];
      end
    end
  end

  always_comb begin
    unit_vector = '0;
    for (int k = 0; k < LANES; k++) begin
      if (4'(k) == pi_dlane) begin
        unit_vector[24 * k +: 24] = UNIT_WEIGHT;
      end
    end
  end

  assign perturbed_zero = (perturbed == '0);

  // entry sequencer
  assign issue_read = running & (slot < 8'(ENTRIES));
  assign issue_flush = running & (slot == 8'(ENTRIES));
  assign last_slot = (slot == 8'(LAST_SLOT));

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      running <= 1'b0;
      slot <= '0;
      product <= '0;
      issue_row <= '0;
      issue_col <= '0;
      pi_empty <= 1'b0;
      scale <= '0;
    end else if (accept_start) begin
      running <= ~diag_zero;
      slot <= '0;
      product <= '0;
      issue_row <= '0;
      issue_col <= '0;
      pi_empty <= diag_zero;
      scale <= shift_to_11_bits(pi_max_diag);
    end else if (running) begin
      if (last_slot) begin
        slot <= '0;
        product <= product + 5'd1;
        running <= (product != pi_iter);
      end else begin
        slot <= slot + 8'd1;
      end
      // row 15 wraps both counters to zero, ready for the next product
      if (issue_read) begin
        if (issue_col == 4'd15) begin
          issue_row <= issue_row + 4'd1;
          issue_col <= issue_row + 4'd1;
        end else begin
          issue_col <= issue_col + 4'd1;
        end
      end
    end
  end

  // read request and entry tags
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      pi_cv_ren <= 1'b0;
      pi_cv_bank <= '0;
      pi_cv_addr <= '0;
      req_read <= 1'b0;
      req_flush <= 1'b0;
      req_last <= 1'b0;
      req_row <= '0;
      req_col <= '0;
      wait_read <= 1'b0;
      wait_flush <= 1'b0;
      wait_last <= 1'b0;
      wait_bank <= '0;
      wait_row <= '0;
      wait_col <= '0;
      data_read <= 1'b0;
      data_flush <= 1'b0;
      data_last <= 1'b0;
      data_bank <= '0;
      data_row <= '0;
      data_col <= '0;
    end else begin
      pi_cv_ren <= issue_read;
      pi_cv_bank <= slot[1:0];
      pi_cv_addr <= slot[7:2];
      req_read <= issue_read;
      req_flush <= issue_flush;
      req_last <= (product == pi_iter);
      req_row <= issue_row;
      req_col <= issue_col;
      wait_read <= req_read;
      wait_flush <= req_flush;
      wait_last <= req_last;
      wait_bank <= pi_cv_bank;
      wait_row <= req_row;
      wait_col <= req_col;
      data_read <= wait_read;
      data_flush <= wait_flush;
      data_last <= wait_last;
      data_bank <= wait_bank;
      data_row <= wait_row;
      data_col <= wait_col;
    end
  end

  // scale the entry and pick its weights
  assign entry = cv_rdata[64 * data_bank +: 64];
  assign entry_re = entry[31:0];
  assign entry_im = entry[63:32];

  always_ff @(posedge clk) begin
    scaled_re <= 12'(entry_re >>> scale);
    scaled_im <= 12'(entry_im >>> scale);
    col_weight_re <= weights[24 * data_col +: 12];
    col_weight_im <= weights[24 * data_col + 12 +: 12];
    row_weight_re <= weights[24 * data_row +: 12];
    row_weight_im <= weights[24 * data_row + 12 +: 12];
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      scaled_read <= 1'b0;
      scaled_flush <= 1'b0;
      scaled_last <= 1'b0;
      scaled_row <= '0;
      scaled_col <= '0;
    end else begin
      scaled_read <= data_read;
      scaled_flush <= data_flush;
      scaled_last <= data_last;
      scaled_row <= data_row;
      scaled_col <= data_col;
    end
  end

  // row and conjugate products
  always_ff @(posedge clk) begin
    row_product_re <= multiply(scaled_re, col_weight_re) - multiply(scaled_im, col_weight_im);
    row_product_im <= multiply(scaled_re, col_weight_im) + multiply(scaled_im, col_weight_re);
    conj_product_re <= multiply(scaled_re, row_weight_re) + multiply(scaled_im, row_weight_im);
    conj_product_im <= multiply(scaled_re, row_weight_im) - multiply(scaled_im, row_weight_re);
  end

  // a diagonal entry starts the row sum and hands the finished sum of the row above to its
  // accumulator through the conjugate adder, which a diagonal entry leaves free. The flush
  // slot after entry 135 does the same for row 15, as if it were row 16 (counters wrapped).
  assign scaled_diag = (scaled_row == scaled_col);

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      acc_row_en <= 1'b0;
      acc_row_start <= 1'b0;
      acc_y_en <= 1'b0;
      acc_first <= 1'b0;
      acc_use_row_sum <= 1'b0;
      acc_flush <= 1'b0;
      acc_last <= 1'b0;
      acc_target <= '0;
    end else begin
      acc_row_en <= scaled_read;
      acc_row_start <= scaled_diag;
      acc_y_en <= scaled_flush | (scaled_read & ~(scaled_diag & (scaled_row == 4'd0)));
      acc_first <= scaled_read & (scaled_diag ? (scaled_row == 4'd1) : (scaled_row == 4'd0));
      acc_use_row_sum <= scaled_diag;
      acc_flush <= scaled_flush;
      acc_last <= scaled_last;
      acc_target <= scaled_diag ? scaled_row - 4'd1 : scaled_col;
    end
  end

  // accumulate
  assign addend_re = acc_use_row_sum ? row_sum_re : 29'(conj_product_re);
  assign addend_im = acc_use_row_sum ? row_sum_im : 29'(conj_product_im);
  assign base_re = acc_first ? '0 : y_re[acc_target];
  assign base_im = acc_first ? '0 : y_im[acc_target];
  assign sum_re = base_re + addend_re;
  assign sum_im = base_im + addend_im;

  always_ff @(posedge clk) begin
    if (acc_row_en) begin
      if (acc_row_start) begin
        row_sum_re <= 29'(row_product_re);
        row_sum_im <= 29'(row_product_im);
      end else begin
        row_sum_re <= row_sum_re + 29'(row_product_re);
        row_sum_im <= row_sum_im + 29'(row_product_im);
      end
    end
    if (acc_y_en) begin
      y_re[acc_target] <= sum_re;
      y_im[acc_target] <= sum_im;
    end
  end

  // renormalization shift
  // adding the row sum is the last write to an accumulator, so the magnitudes are gathered
  // as the rows finish instead of over all 32 components at the end.
  always_ff @(posedge clk) begin
    if (acc_y_en & acc_use_row_sum) begin
      magnitude_or <= (acc_target == 4'd0 ? '0 : magnitude_or) | 28'(sum_re ^ (sum_re >>> 28)) | 28'(sum_im ^ (sum_im >>> 28));
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      flush_done <= 1'b0;
      flush_last <= 1'b0;
      norm_valid <= 1'b0;
      norm_last <= 1'b0;
      norm_zero <= 1'b0;
      norm_shift <= '0;
      pi_done <= 1'b0;
    end else begin
      flush_done <= acc_flush;
      flush_last <= acc_last;
      norm_valid <= flush_done;
      norm_last <= flush_last;
      norm_zero <= (magnitude_or == '0);
      norm_shift <= shift_to_11_bits(32'(magnitude_or));
      pi_done <= (accept_start & diag_zero) | (norm_valid & norm_last);
    end
  end

  // weight vector
  always_ff @(posedge clk) begin
    if (accept_start) begin
      if (diag_zero) begin
        weights <= active_weights;
      end else if (perturbed_zero) begin
        weights <= unit_vector;
      end else begin
        weights <= perturbed;
      end
    end else if (norm_valid) begin
      for (int k = 0; k < LANES; k++) begin
        if (norm_zero) begin
          weights[24 * k +: 24] <= unit_vector[24 * k +: 24];
        end else begin
          weights[24 * k +: 12] <= 12'(y_re[k] >>> norm_shift);
          weights[24 * k + 12 +: 12] <= 12'(y_im[k] >>> norm_shift);
        end
      end
    end
  end

  assign pi_weights = weights;
  assign pi_scale = scale;

endmodule
