// Clocking unit testbench

`timescale 1ns / 1ps

module imc_clocking_tb;

  localparam int H = 16;
  localparam real ACLK_NS = 1.356336;

  logic         clk_pll = 1'b0;
  logic         aclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         align_strobe = 1'b0;
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;
  logic         train_open = 1'b0;
  wire          clk_core;
  wire          clk_axi;
  wire          clk_s_west;
  wire          clk_s_east;
  wire          clk_half_east;
  wire          clk_train_east;
  wire  [H-1:0] clk_train_lane;
  wire          rst_core;
  wire          rst_axi;
  wire          s_edge_next;
  wire          half_edge_next;

  imc_clocking #(.H(H)) dut (.*);

  real period_ns = 0.678168;
  int failures = 0;
  int checked_edges = 0;
  int worst_settle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_pll = ~clk_pll;
  end

  initial begin
    #0.4127;
    forever #(ACLK_NS / 2.0) aclk = ~aclk;
  end

  initial forever #5.0 scan_clk = ~scan_clk;

  task automatic fail(input string reason);
    failures++;
    $display("BENCH FAIL imc_clocking: %s (edge %0d)", reason, pll_edge);
    $error("%s", reason);
    $finish;
  endtask

  // Expected edges of both divided clocks, by the strobe rule
  longint pll_edge = 0;
  int cur_phase = -1;
  int prev_phase = -1;
  longint strobe_edge = -100;
  longint last_s = -100;
  longint last_half = -100;
  longint checking_from = 1 << 40;
  longint strobe_queue[$];
  longint pending_settle = -1;
  longint actual_s = -100;
  longint actual_half = -100;

  function automatic bit rule(input longint n, input longint last, input int period);
    int phase = n <= strobe_edge + 1 ? prev_phase : cur_phase;
    return phase >= 0 && int'(n % period) == phase % period && n - last >= period;
  endfunction

  always @(posedge clk_pll) pll_edge <= pll_edge + 1;

  // Drive the strobe on the falling edge before the edge that samples it
  always @(negedge clk_pll) begin
    align_strobe = 1'b0;
    if (strobe_queue.size() > 0 && strobe_queue[0] == pll_edge + 1) begin
      void'(strobe_queue.pop_front());
      align_strobe = 1'b1;
    end
  end

  // Sample the gated clocks in the high phase of each clk_pll cycle
  always @(posedge clk_pll) begin
    longint n;
    bit expect_s;
    bit expect_half;
    #(period_ns / 4.0);
    n = pll_edge;
    if (align_strobe === 1'b1) begin
      if (cur_phase < 0) begin
        last_s = n + 4;
        last_half = n + 2;
        checking_from = n + 8;
      end
      prev_phase = cur_phase;
      cur_phase = int'(n % 4);
      strobe_edge = n;
      pending_settle = n;
    end
    expect_s = rule(n, last_s, 4);
    expect_half = rule(n, last_half, 2);
    if (n >= checking_from) begin
      if (clk_s_west !== expect_s || clk_s_east !== expect_s)
        fail($sformatf("clk_s %b/%b at edge %0d, expected %b", clk_s_west, clk_s_east, n, expect_s));
      if (clk_half_east !== expect_half)
        fail($sformatf("clk_half %b at edge %0d, expected %b", clk_half_east, n, expect_half));
      if (expect_s && !expect_half) fail("a clk_s edge without a clk_half edge");
      checked_edges++;
    end
    if (clk_s_west === 1'b1) begin
      if (n - actual_s < 4) fail($sformatf("clk_s rose %0d edges after its last rise", n - actual_s));
      actual_s = n;
    end
    if (clk_half_east === 1'b1) begin
      if (n - actual_half < 2) fail($sformatf("clk_half rose %0d edges after its last rise", n - actual_half));
      actual_half = n;
    end
    if (expect_s) begin
      last_s = n;
      if (pending_settle >= 0 && n > pending_settle + 1) begin
        if (n - pending_settle > 8) fail($sformatf("clk_s took %0d edges to reach the new phase", n - pending_settle));
        if (n - pending_settle > worst_settle) worst_settle = int'(n - pending_settle);
        pending_settle = -1;
      end
    end
    if (expect_half) last_half = n;
  end

  // Training gates: open in reset and while train_open is high, closed otherwise
  int train_pulses = 0;
  always @(posedge clk_pll) begin
    #(period_ns / 4.0);
    if (clk_train_east === 1'b1 || |clk_train_lane) train_pulses++;
    if (clk_train_east !== (|clk_train_lane) && pll_edge >= checking_from)
      fail("training gates of the east and of the lanes disagree");
    if ((clk_train_east === 1'b1) && clk_half_east !== 1'b1) fail("a training clock pulse off a clk_half edge");
  end

  task automatic expect_training(input bit open, input string when);
    int pulses_before;

    // Allow the registered gate enables to follow first
    repeat (4) @(negedge clk_pll);
    pulses_before = train_pulses;
    repeat (16) @(negedge clk_pll);
    if (open && train_pulses == pulses_before) fail({"training gates closed ", when});
    if (!open && train_pulses != pulses_before) fail({"training gates open ", when});
  endtask

  task automatic strobe_at(input longint edge_number);
    strobe_queue.push_back(edge_number);
    strobe_queue.sort();
  endtask

  // Release rst_n so that it is first sampled high at edge X, and check the core's reset
  task automatic pulse_rst_n(input int length);
    longint release_edge;
    @(negedge clk_pll);
    rst_n = 1'b0;
    repeat (length - 1) @(negedge clk_pll);
    if (rst_core !== 1'b1) fail("rst_core low after rst_n was held low");
    expect_training(1'b1, "while rst_core is asserted");
    @(negedge clk_pll);
    rst_n = 1'b1;
    release_edge = pll_edge + 1;
    wait (pll_edge == release_edge + 2);
    @(negedge clk_pll);
    if (rst_core !== 1'b1) fail("rst_core left reset before edge X + 3");
    @(negedge clk_pll);
    if (rst_core !== 1'b0) fail("rst_core still high at edge X + 4");
  endtask

  initial begin
    int offsets[$] = '{0, 1, 2, 3, 5, 6, 7, 9, 10, 11};
    $display("bench: imc_clocking, clk_pll %0.6f ns", period_ns);

    // Power-up strobe during both resets
    strobe_at(3);
    repeat (20) @(negedge clk_pll);
    aresetn = 1'b1;
    repeat (4) @(negedge clk_pll);
    if (rst_axi !== 1'b0) fail("rst_axi still high four aclk cycles after aresetn");
    rst_n = 1'b1;
    repeat (8) @(negedge clk_pll);
    if (rst_core !== 1'b0) fail("rst_core high after rst_n was released");
    expect_training(1'b0, "with no pass and no access");
    train_open = 1'b1;
    expect_training(1'b1, "while train_open is high");
    train_open = 1'b0;
    expect_training(1'b0, "after train_open fell");

    // Strobes at every offset from the last clk_s edge, one at a time
    foreach (offsets[k]) begin
      repeat (13 + k) @(negedge clk_pll);
      strobe_at(last_s + 8 + offsets[k]);
      repeat (24) @(negedge clk_pll);
    end
    $display("bench: single strobes at every phase: done, %0d edges checked", checked_edges);

    // Two strobes close together
    for (int gap = 1; gap <= 6; gap++) begin
      repeat (11) @(negedge clk_pll);
      strobe_at(pll_edge + 3);
      strobe_at(pll_edge + 3 + gap);
      repeat (28) @(negedge clk_pll);
    end
    $display("bench: strobe pairs: done, %0d edges checked", checked_edges);

    // rst_n released at each phase of clk_s never moves the phase
    for (int phase = 0; phase < 4; phase++) begin
      wait (pll_edge % 4 == phase);
      pulse_rst_n(16 + phase);
      repeat (12) @(negedge clk_pll);
    end
    $display("bench: rst_n at every phase: done, %0d edges checked", checked_edges);

    // aresetn alone
    @(negedge aclk);
    aresetn = 1'b0;
    repeat (3) @(negedge aclk);
    if (rst_axi !== 1'b1) fail("rst_axi low three aclk cycles into aresetn");
    aresetn = 1'b1;
    repeat (3) @(negedge aclk);
    if (rst_axi !== 1'b0) fail("rst_axi high three aclk cycles after aresetn");

    $display("FIGURE strobe_settle_clk_pll_cycles %0d", worst_settle);
    $display("bench: %0d clk_pll edges checked against the strobe rule", checked_edges);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #20000;
    fail("watchdog");
  end

endmodule
