// Mutant beside the unchanged design

`timescale 1ns / 1ps

module imc_mutant_compare;

  localparam longint PROGRESS_CYCLES = 32768;
  localparam int     REPORTED = 8;

  imc_tb bench ();

  // Mutant copy, fed every bench input
  wire        cancel_valid;
  wire [15:0] cancel_i;
  wire [15:0] cancel_q;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire [7:0]  scan_out;

  mutant_imc mutant (
    .clk_pll       (bench.clk_pll),
    .rst_n         (bench.rst_n),
    .align_strobe  (bench.align_strobe),
    .tx_valid      (bench.tx_valid),
    .tx_band       (bench.tx_band),
    .tx_i          (bench.tx_i),
    .tx_q          (bench.tx_q),
    .rx_valid      (bench.rx_valid),
    .rx_i          (bench.rx_i),
    .rx_q          (bench.rx_q),
    .cancel_valid  (cancel_valid),
    .cancel_i      (cancel_i),
    .cancel_q      (cancel_q),
    .aclk          (bench.aclk),
    .aresetn       (bench.aresetn),
    .s_axi_awvalid (bench.s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (bench.s_axi_awaddr),
    .s_axi_wvalid  (bench.s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (bench.s_axi_wdata),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (bench.s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (bench.s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (bench.s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (bench.s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_clk      (bench.scan_clk),
    .scan_mode     (bench.scan_mode),
    .scan_en       (bench.scan_en),
    .scan_in       (bench.scan_in),
    .scan_out      (scan_out)
  );

  // Output ports by interface, unchanged design and mutant
  wire [32:0] cancel_reference = {bench.cancel_valid, bench.cancel_i, bench.cancel_q};
  wire [32:0] cancel_mutant = {cancel_valid, cancel_i, cancel_q};
  wire [40:0] axi_reference = {bench.s_axi_awready, bench.s_axi_wready, bench.s_axi_bvalid, bench.s_axi_bresp,
                               bench.s_axi_arready, bench.s_axi_rvalid, bench.s_axi_rdata, bench.s_axi_rresp};
  wire [40:0] axi_mutant = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                            s_axi_rdata, s_axi_rresp};

  string  run_name = "";
  longint cycle = 0;
  longint port_samples = 0;
  longint port_differences = 0;
  longint first_port_cycle = -1;

  initial begin
    if (!$value$plusargs("compare_run=%s", run_name)) void'($value$plusargs("test=%s", run_name));
  end

  // Count clk_pll cycles and report progress
  always @(posedge bench.clk_pll) begin
    cycle <= cycle + 1;
    if (cycle > 0 && cycle % PROGRESS_CYCLES == 0)
      $display("compare: clk_pll cycle %0d, %0d of %0d samples differ", cycle, port_differences, port_samples);
  end

  // Compare the ports midway through every clk_pll, aclk and scan_clk cycle
  always @(negedge bench.clk_pll or negedge bench.aclk or negedge bench.scan_clk) begin
    port_samples++;
    if (cancel_reference !== cancel_mutant || axi_reference !== axi_mutant || bench.scan_out !== scan_out) begin
      port_differences++;
      if (first_port_cycle < 0) begin
        first_port_cycle = cycle;
        $display("compare: first port difference at clk_pll cycle %0d (%0.3f ns): cancel %h / %h, AXI %h / %h, scan_out %h / %h",
                 cycle, $realtime, cancel_reference, cancel_mutant, axi_reference, axi_mutant, bench.scan_out, scan_out);
      end
    end
  end

  // Compare lane 6's copy, bank 1 apart, and report each word as it starts to differ
  longint copy_cycles = 0;
  longint copy_first = -1;
  longint copy_last = -1;
  longint bank1_cycles = 0;
  longint bank1_first = -1;
  longint bank1_last = -1;
  bit     copy_word_differs [32];
  int     copy_reported = 0;

  always @(negedge bench.clk_pll) begin
    bit any_word;
    bit bank1_word;
    any_word = 1'b0;
    bank1_word = 1'b0;
    for (int word = 0; word < 32; word++) begin
      bit differs;
      differs = bench.dut.g_lane[6].u_lane.u_copy.u_macro.mem[word] !== mutant.g_lane[6].u_lane.u_copy.u_macro.mem[word];
      if (differs && !copy_word_differs[word] && copy_reported < REPORTED) begin
        copy_reported++;
        $display("compare: lane 6 copy word %0d differs from clk_pll cycle %0d: reference %h, mutant %h", word, cycle,
                 bench.dut.g_lane[6].u_lane.u_copy.u_macro.mem[word], mutant.g_lane[6].u_lane.u_copy.u_macro.mem[word]);
      end
      copy_word_differs[word] = differs;
      any_word |= differs;
      if (word >= 16) bank1_word |= differs;
    end
    if (any_word) begin
      copy_cycles++;
      if (copy_first < 0) copy_first = cycle;
      copy_last = cycle;
    end
    if (bank1_word) begin
      bank1_cycles++;
      if (bank1_first < 0) bank1_first = cycle;
      bank1_last = cycle;
    end
  end

  // Compare each lane 6 copy read as the lane takes it, tagged with its frame
  // The read is registered at the clk_pll edge after col_valid is seen, so the
  // word is compared one falling edge later with the tags held from the first.
  longint     copy_reads = 0;
  longint     copy_read_differences = 0;
  longint     used_read_differences = 0;
  int         read_reported = 0;
  bit         read_pending = 1'b0;
  logic [4:0] read_address;
  logic [7:0] read_frame;
  logic       read_emit;
  logic       read_train;

  always @(negedge bench.clk_pll) begin
    if (read_pending) begin
      copy_reads++;
      if (bench.dut.g_lane[6].u_lane.copy_rdata !== mutant.g_lane[6].u_lane.copy_rdata) begin
        copy_read_differences++;
        if (read_emit || read_train) used_read_differences++;
        if (read_reported < REPORTED) begin
          read_reported++;
          $display("compare: lane 6 copy read of word %0d at clk_pll cycle %0d (frame %0d, emit %b, train %b): reference %h, mutant %h",
                   read_address, cycle, read_frame, read_emit, read_train,
                   bench.dut.g_lane[6].u_lane.copy_rdata, mutant.g_lane[6].u_lane.copy_rdata);
        end
      end
    end
    read_pending = bench.dut.g_lane[6].u_lane.col_valid;
    read_address = bench.dut.g_lane[6].u_lane.copy_raddr;
    read_frame = bench.dut.col_frame[1];
    read_emit = bench.dut.col_emit[1];
    read_train = bench.dut.col_train[1];
  end

  // Compare the read word of pending macro 3
  longint pending_cycles = 0;
  longint pending_first = -1;

  always @(negedge bench.clk_pll) begin
    if (bench.dut.u_training.u_pending.rdata[3] !== mutant.u_training.u_pending.rdata[3]) begin
      pending_cycles++;
      if (pending_first < 0) pending_first = cycle;
    end
  end

  // Summary, with one line per run for the run script
  final begin
    $display("compare: lane 6 copy differs in %0d clk_pll cycles (first %0d, last %0d), bank 1 in %0d (first %0d, last %0d)",
             copy_cycles, copy_first, copy_last, bank1_cycles, bank1_first, bank1_last);
    $display("compare: lane 6 copy reads %0d, %0d with another word, %0d of them by an emitting or training frame",
             copy_reads, copy_read_differences, used_read_differences);
    $display("compare: pending macro 3 read word differs in %0d clk_pll cycles (first %0d)", pending_cycles, pending_first);
    if (port_differences == 0)
      $display("compare: pass %s, 0 of %0d samples differ in %0d clk_pll cycles", run_name, port_samples, cycle);
    else
      $display("compare: FAIL %s, %0d of %0d samples differ in %0d clk_pll cycles, first at cycle %0d", run_name,
               port_differences, port_samples, cycle, first_port_cycle);
  end

endmodule
