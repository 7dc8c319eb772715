`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 160;

  logic shift_clk = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire out_valid;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  // shift mode as a tester drives it, with both clocks at 40 ns and the resets held high
  cwe dut (
    .snap_data(256'd0),
    .snap_valid(1'b0),
    .snap_clip(1'b0),
    .clk(shift_clk),
    .rst_n(1'b1),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .hclk(shift_clk),
    .hresetn(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(8'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hready(1'b1),
    .ahb_hwdata(32'd0),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #20 shift_clk = ~shift_clk;

  int length[CHAINS];
  int matched[CHAINS];
  int errors = 0;

  // one LFSR stream per chain, so that a chain of another length or a crossed chain shows
  bit stream[CHAINS][];

  function automatic void fill_stream(int chain, int bits);
    logic [15:0] state = 16'hace1 ^ 16'(chain * 16'h3b5d);
    stream[chain] = new[bits];
    for (int n = 0; n < bits; n++) begin
      stream[chain][n] = state[0];
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
  endfunction

  initial begin
    int longest;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $error("scan shift: no length for chain %0d", c);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[c] > longest)
        longest = length[c];
    end
    for (int c = 0; c < CHAINS; c++)
      fill_stream(c, longest + PATTERN_BITS);

    // at the falling edge before rising edge n, scan_out shows the bit driven before edge n - length
    for (int n = 0; n < longest + PATTERN_BITS; n++) begin
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        automatic int source = n - length[c];
        if (source >= 0 && source < PATTERN_BITS) begin
          if (scan_out[c] === stream[c][source])
            matched[c]++;
          else if (errors++ < 20)
            $error("scan shift: chain %0d at shift %0d reads %b, expected %b from shift %0d", c, n, scan_out[c],
                   stream[c][source], source);
        end
        scan_in[c] = stream[c][n];
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("scan shift: chain %0d, length %0d, %0d of %0d bits out after exactly %0d shifts", c, length[c], matched[c],
               PATTERN_BITS, length[c]);
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
