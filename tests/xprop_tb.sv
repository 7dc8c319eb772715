`timescale 1ns/1ps

module xprop_tb;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 1;
  logic hresetn = 1;
  logic [255:0] snap_data = '0;
  logic snap_valid = 0;
  logic snap_clip = 0;
  logic ahb_hsel = 0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic ahb_hready = 1;
  logic [31:0] ahb_hwdata = '0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = '0;
  wire out_valid;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [7:0] scan_out;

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

  int errors = 0;
  int outputs = 0;
  bit checking = 0;

  // clocks
  always #3.67645 clk = ~clk;

  initial begin
    #3.217;
    forever #5 hclk = ~hclk;
  end

  // control outputs, sampled between edges
  task automatic check_controls(string domain);
    if (!checking)
      return;
    if ($isunknown({out_valid, ahb_hreadyout, ahb_hresp, scan_out})) begin
      errors++;
      $error("xprop: at %0t (%s): out_valid %b ahb_hreadyout %b ahb_hresp %b scan_out %b", $time, domain, out_valid,
             ahb_hreadyout, ahb_hresp, scan_out);
    end
  endtask

  always @(negedge clk) begin
    check_controls("clk");
    if (checking && out_valid === 1'b1)
      outputs++;
  end

  always @(negedge hclk)
    check_controls("hclk");

  // snapshots every 8 cycles once rst_n is released
  int phase = 0;

  always @(negedge clk) begin
    snap_valid <= 1'b0;
    if (rst_n) begin
      phase = (phase + 1) % 8;
      if (phase == 0) begin
        snap_valid <= 1'b1;
        snap_data <= {8{$urandom}};
        snap_clip <= $urandom % 2;
      end
    end
  end

  // single AHB transfers
  task automatic ahb_transfer(bit write, logic [7:0] addr, logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
  endtask

  initial begin
    #2;
    rst_n = 0;
    hresetn = 0;
    repeat (4) @(posedge hclk);
    repeat (4) @(posedge clk);
    checking = 1;
    repeat (4) @(posedge clk);
    @(negedge hclk);
    hresetn = 1;
    @(negedge clk);
    rst_n = 1;

    // one pass and one product per integration, so results arrive within the run
    ahb_transfer(1, 8'h08, 32'd0);
    ahb_transfer(1, 8'h0c, 32'd0);
    ahb_transfer(1, 8'h00, 32'd3);
    repeat (1500) @(posedge clk);
    repeat (20)
      ahb_transfer(0, 8'h04, 32'd0);
    ahb_transfer(1, 8'h04, 32'd1);
    repeat (500) @(posedge clk);

    if (outputs < 200) begin
      errors++;
      $error("xprop: only %0d outputs", outputs);
    end
    $display("xprop: %0d outputs, %0d errors", outputs, errors);
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

  initial begin
    #100us;
    $error("xprop: watchdog");
    $display("XPROP FAIL");
    $finish;
  end

endmodule
