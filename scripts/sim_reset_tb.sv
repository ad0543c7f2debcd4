// Control outputs after reset

`timescale 1ns/1ps

module reset_tb;

  localparam real PLL_HALF = 0.339084;
  localparam real ACLK_HALF = 0.678168;
  localparam int RESET_CYCLES = 64;
  localparam int SETTLE_CYCLES = 64;
  localparam int CHECK_CYCLES = 2000;

  logic        clk_pll = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        align_strobe = 1'b0;
  logic        checking = 1'b0;
  logic        cancel_valid;
  logic [15:0] cancel_i;
  logic [15:0] cancel_q;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [7:0]  scan_out;
  int          unknown_count = 0;
  int          sample_count = 0;

  always #(PLL_HALF) clk_pll = ~clk_pll;
  always #(ACLK_HALF) aclk = ~aclk;

  // Hold every data input at 0 and the scan controls off
  imc dut (
    .clk_pll(clk_pll),
    .rst_n(rst_n),
    .align_strobe(align_strobe),
    .tx_valid(1'b0),
    .tx_band(2'b00),
    .tx_i(16'h0000),
    .tx_q(16'h0000),
    .rx_valid(1'b0),
    .rx_i(16'h0000),
    .rx_q(16'h0000),
    .cancel_valid(cancel_valid),
    .cancel_i(cancel_i),
    .cancel_q(cancel_q),
    .aclk(aclk),
    .aresetn(aresetn),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'h000),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'h0000_0000),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'h000),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Check the control outputs on every falling clk_pll edge once reset has ended
  always @(negedge clk_pll) begin
    if (checking) begin
      sample_count++;
      if ($isunknown({cancel_valid, s_axi_awready, s_axi_wready, s_axi_arready,
                      s_axi_bvalid, s_axi_rvalid, scan_out})) begin
        unknown_count++;
        if (unknown_count <= 8) begin
          $display("reset: unknown at %0.3f ns: cancel_valid %b awready %b wready %b arready %b bvalid %b rvalid %b scan_out %b",
                   $realtime, cancel_valid, s_axi_awready, s_axi_wready, s_axi_arready,
                   s_axi_bvalid, s_axi_rvalid, scan_out);
        end
      end
    end
  end

  initial begin
    // Set the clock phase with a strobe, which the reset leaves alone
    $display("reset: both resets low, strobe after 8 clk_pll cycles");
    repeat (8) @(posedge clk_pll);
    align_strobe <= 1'b1;
    @(posedge clk_pll);
    align_strobe <= 1'b0;

    // Release both resets
    repeat (RESET_CYCLES) @(posedge clk_pll);
    $display("reset: releasing rst_n and aresetn at %0.3f ns", $realtime);
    rst_n <= 1'b1;
    @(posedge aclk);
    aresetn <= 1'b1;

    // Check the outputs after the synchronizers and the restore pass have run
    repeat (SETTLE_CYCLES) @(posedge clk_pll);
    $display("reset: checking the control outputs for %0d clk_pll cycles", CHECK_CYCLES);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_pll);
    checking = 1'b0;

    $display("reset: %0d samples, %0d with an unknown control output", sample_count, unknown_count);
    if (unknown_count > 0 || sample_count == 0) begin
      $error("reset: FAIL");
    end else begin
      $display("reset: pass");
    end
    $finish;
  end

endmodule
