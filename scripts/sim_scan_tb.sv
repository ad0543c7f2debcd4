// Scan shift through every chain

`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam real SCAN_HALF = 5.0;
  localparam int EXTRA_CYCLES = 256;

  logic             scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]      lfsr = 32'h1d872b41;
  int               longest;
  int               cycles;
  int               errors = 0;
  int               checked [CHAINS];
  bit               history [CHAINS][$];

  // Run the shift mode alone: scan clock at both roots, every flop on its scan input
  imc dut (
    .clk_pll(1'b0),
    .rst_n(1'b0),
    .align_strobe(1'b0),
    .tx_valid(1'b0),
    .tx_band(2'b00),
    .tx_i(16'h0000),
    .tx_q(16'h0000),
    .rx_valid(1'b0),
    .rx_i(16'h0000),
    .rx_q(16'h0000),
    .cancel_valid(),
    .cancel_i(),
    .cancel_q(),
    .aclk(1'b0),
    .aresetn(1'b0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'h000),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'h0000_0000),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'h000),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_clk(scan_clk),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      $display("scan: chain %0d expects %0d flops, %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTED[chain] ? "inverting" : "not inverting");
    end
    cycles = longest + EXTRA_CYCLES;
    $display("scan: shifting %0d cycles", cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Drive the next bits of the pattern while the clock is low
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
        history[chain].push_back(lfsr[0]);
      end
      #(SCAN_HALF);

      // Compare each output with the bit shifted in its chain length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          bit expected;
          expected = history[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 8) begin
              $display("scan: chain %0d cycle %0d gives %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      if (cycle % 500 == 0) $display("scan: cycle %0d, %0d mismatches", cycle, errors);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d checked %0d bits", chain, checked[chain]);
    end
    if (errors > 0) begin
      $error("scan: FAIL, %0d mismatches", errors);
    end else begin
      $display("scan: pass");
    end
    $finish;
  end

endmodule
