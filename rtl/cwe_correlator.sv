module cwe_correlator #(
  parameter int MAC_COUNT = 4
) (
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic                     test_mode,
  input  logic [MAC_COUNT*128-1:0] operand,
  input  logic                     pass_start,
  input  logic                     pass_first,
  input  logic                     pass_last,
  input  logic                     pi_cv_ren,
  input  logic [1:0]               pi_cv_bank,
  input  logic [5:0]               pi_cv_addr,
  output logic [255:0]             cv_rdata,
  output logic [31:0]              pi_max_diag,
  output logic [3:0]               pi_dlane
);

  localparam int K = MAC_COUNT / 2;
  localparam logic [6:0] LAST_STEP = 7'd70;
  localparam logic [6:0] LAST_PAIR = 7'd67;

  // lane pair (i, j) of the entry after (i, j) in row-major upper-triangle order
  function automatic logic [7:0] next_entry(input logic [7:0] entry);
    logic [3:0] row;
    logic [3:0] column;
    row = entry[7:4];
    column = entry[3:0];
    if (column == 4'd15) begin
      next_entry = {row + 4'd1, row + 4'd1};
    end else begin
      next_entry = {row, column + 4'd1};
    end
  endfunction

  // pass sequencing
  logic       pass_active;
  logic [6:0] step;
  logic       first_q;
  logic       last_q;
  logic       next_active;
  logic [6:0] next_step;
  logic       next_first;

  assign next_active = pass_start | (pass_active & (step != LAST_STEP));
  assign next_step = pass_start ? 7'd0 : step + 7'd1;
  assign next_first = pass_start ? pass_first : first_q;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      pass_active <= 1'b0;
      step <= 7'd0;
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      pass_active <= next_active;
      if (next_active) begin
        step <= next_step;
      end
      if (pass_start) begin
        first_q <= pass_first;
        last_q <= pass_last;
      end
    end
  end

  // bank commands for the next cycle
  // CV0 and CV1 read address h on even steps and write it back three steps later. CV2 and CV3 run one
  // step behind, so that one set of product registers serves both pairs and the last write lands on step 70.
  logic [5:0] half;
  logic       odd_step;
  logic       low_read;
  logic       low_write;
  logic [5:0] low_addr;
  logic       high_read;
  logic       high_write;
  logic [5:0] high_addr;

  assign half = next_step[6:1];
  assign odd_step = next_step[0];
  assign low_read = next_active & ~odd_step & (half <= 6'd33) & ~next_first;
  assign low_write = next_active & odd_step & (half >= 6'd1) & (half <= 6'd34);
  assign low_addr = odd_step ? half - 6'd1 : half;
  assign high_read = next_active & odd_step & (half <= 6'd33) & ~next_first;
  assign high_write = next_active & ~odd_step & (half >= 6'd2);
  assign high_addr = odd_step ? half : half - 6'd2;

  logic [3:0]      bank_men;
  logic [3:0]      bank_wen;
  logic [3:0]      bank_ren;
  logic [3:0][5:0] bank_addr;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bank_men <= 4'd0;
      bank_wen <= 4'd0;
      bank_ren <= 4'd0;
    end else begin
      bank_men <= {{2{high_read | high_write}}, {2{low_read | low_write}}};
      bank_wen <= {{2{high_write}}, {2{low_write}}};
      bank_ren <= {{2{high_read}}, {2{low_read}}};
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= {high_addr, high_addr, low_addr, low_addr};
  end

  // lane counters of the two entries in the crossbar
  logic [7:0] even_entry;
  logic [7:0] odd_entry;
  logic [7:0] after_odd;

  assign after_odd = next_entry(odd_entry);

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      even_entry <= 8'h00;
      odd_entry <= 8'h01;
    end else if (pass_start) begin
      even_entry <= 8'h00;
      odd_entry <= 8'h01;
    end else if (pass_active) begin
      even_entry <= after_odd;
      odd_entry <= next_entry(after_odd);
    end
  end

  // operand crossbar
  logic [1:0][K-1:0][15:0] row_sample;
  logic [1:0][K-1:0][15:0] column_sample;

  always_ff @(posedge clk) begin
    for (int s = 0; s < K; s++) begin
      row_sample[0][s] <= operand[s*256 + 16*even_entry[7:4] +: 16];
      column_sample[0][s] <= operand[s*256 + 16*even_entry[3:0] +: 16];
      row_sample[1][s] <= operand[s*256 + 16*odd_entry[7:4] +: 16];
      column_sample[1][s] <= operand[s*256 + 16*odd_entry[3:0] +: 16];
    end
  end

  // complex multipliers, x_i * conj(x_j)
  logic signed [16:0] product_re [2][K];
  logic signed [16:0] product_im [2][K];

  for (genvar p = 0; p < 2; p++) begin : g_parity
    for (genvar s = 0; s < K; s++) begin : g_slot
      logic signed [7:0] row_re;
      logic signed [7:0] row_im;
      logic signed [7:0] column_re;
      logic signed [7:0] column_im;

      assign row_re = row_sample[p][s][7:0];
      assign row_im = row_sample[p][s][15:8];
      assign column_re = column_sample[p][s][7:0];
      assign column_im = column_sample[p][s][15:8];

      always_ff @(posedge clk) begin
        product_re[p][s] <= 17'(row_re * column_re) + 17'(row_im * column_im);
        product_im[p][s] <= 17'(row_im * column_re) - 17'(row_re * column_im);
      end
    end
  end

  // product sums per entry
  logic signed [31:0] sum_re [2];
  logic signed [31:0] sum_im [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      sum_re[p] = 32'sd0;
      sum_im[p] = 32'sd0;
      for (int s = 0; s < K; s++) begin
        sum_re[p] = sum_re[p] + 32'(product_re[p][s]);
        sum_im[p] = sum_im[p] + 32'(product_im[p][s]);
      end
    end
  end

  // read-add-write, one adder at each bank
  logic [3:0][63:0] bank_rdata;
  logic [3:0][63:0] bank_din;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [31:0] old_re;
    logic [31:0] old_im;

    assign old_re = first_q ? 32'd0 : bank_rdata[b][31:0];
    assign old_im = first_q ? 32'd0 : bank_rdata[b][63:32];

    always_ff @(posedge clk) begin
      bank_din[b][31:0] <= old_re + sum_re[b % 2];
      bank_din[b][63:32] <= old_im + sum_im[b % 2];
    end
  end

  // macro pins, shared with the power iteration between passes
  logic [3:0]      pin_men;
  logic [3:0]      pin_ren;
  logic [3:0][5:0] pin_addr;

  for (genvar b = 0; b < 4; b++) begin : g_pins
    logic iteration_read;

    assign iteration_read = pi_cv_ren & (pi_cv_bank == 2'(b));
    assign pin_men[b] = bank_men[b] | iteration_read;
    assign pin_ren[b] = bank_ren[b] | iteration_read;
    assign pin_addr[b] = bank_men[b] ? bank_addr[b] : pi_cv_addr;
  end

  cwe_sram_64x64 u_cv0 (
    .clk(clk),
    .test_mode(test_mode),
    .men(pin_men[0]),
    .wen(bank_wen[0]),
    .ren(pin_ren[0]),
    .addr(pin_addr[0]),
    .din(bank_din[0]),
    .rdata(bank_rdata[0])
  );

  cwe_sram_64x64 u_cv1 (
    .clk(clk),
    .test_mode(test_mode),
    .men(pin_men[1]),
    .wen(bank_wen[1]),
    .ren(pin_ren[1]),
    .addr(pin_addr[1]),
    .din(bank_din[1]),
    .rdata(bank_rdata[1])
  );

  cwe_sram_64x64 u_cv2 (
    .clk(clk),
    .test_mode(test_mode),
    .men(pin_men[2]),
    .wen(bank_wen[2]),
    .ren(pin_ren[2]),
    .addr(pin_addr[2]),
    .din(bank_din[2]),
    .rdata(bank_rdata[2])
  );

  cwe_sram_64x64 u_cv3 (
    .clk(clk),
    .test_mode(test_mode),
    .men(pin_men[3]),
    .wen(bank_wen[3]),
    .ren(pin_ren[3]),
    .addr(pin_addr[3]),
    .din(bank_din[3]),
    .rdata(bank_rdata[3])
  );

  assign cv_rdata = bank_rdata;

  // largest diagonal, followed from the crossbar to the write of its entry
  logic       diag_now;
  logic       diag_odd;
  logic [3:0] diag_lane_now;
  logic [2:0] diag_hit;
  logic [2:0][1:0] diag_bank;
  logic [2:0][3:0] diag_lane;

  assign diag_now = pass_active & (step <= LAST_PAIR) & ((even_entry[7:4] == even_entry[3:0]) | diag_odd);
  assign diag_odd = odd_entry[7:4] == odd_entry[3:0];
  assign diag_lane_now = diag_odd ? odd_entry[3:0] : even_entry[3:0];

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      diag_hit <= 3'd0;
    end else begin
      diag_hit <= {diag_hit[1:0], diag_now};
    end
  end

  always_ff @(posedge clk) begin
    diag_bank <= {diag_bank[1:0], {step[0], diag_odd}};
    diag_lane <= {diag_lane[1:0], diag_lane_now};
  end

  logic [31:0] diag_value;

  assign diag_value = bank_din[diag_bank[2]][31:0];

  // diagonal entries are sums of |x|^2, never negative, so an unsigned compare serves
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      pi_max_diag <= 32'd0;
      pi_dlane <= 4'd0;
    end else if (pass_start & pass_last) begin
      pi_max_diag <= 32'd0;
      pi_dlane <= 4'd0;
    end else if (last_q & diag_hit[2] & (diag_value > pi_max_diag)) begin
      pi_max_diag <= diag_value;
      pi_dlane <= diag_lane[2];
    end
  end

endmodule
