// Gondalen-IMC top-level testbench

`timescale 1ns / 1ps

module imc_tb;

  localparam int LANES = 12;
  localparam int WORDS = 13;
  localparam int SNAPSHOT_WORDS = LANES * WORDS;
  localparam real ACLK_NS = 1.356336;
  localparam real ACLK_PHASE_NS = 0.3171;
  localparam int AXI_TIMEOUT = 4000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] LOOP_DELAY = 12'h004;
  localparam logic [11:0] OUT_BIAS = 12'h008;
  localparam logic [11:0] COMMAND = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] PARITY_ERRORS = 12'h014;

  // Operation kinds and flags of the case files
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_COMMIT = 3;
  localparam int OP_LOAD = 4;
  localparam int OP_CHECK = 5;
  localparam int OP_RESET = 6;
  localparam int OP_ARESET = 7;
  localparam int OP_STROBE = 8;
  localparam int OP_MARK = 9;
  localparam int OP_FIGURE = 10;
  localparam int FLAG_BLOCKING = 0;
  localparam int FLAG_AFTER_RESET = 1;
  localparam int FLAG_AFTER_ARESET = 2;
  localparam int FLAG_CUTTABLE = 3;
  localparam int FLAG_ALT = 4;
  localparam int FLAG_ANY_RESP = 5;
  localparam int FLAG_WINDOW = 6;

  // Ports of the design
  logic        clk_pll = 1'b0;
  logic        rst_n = 1'b0;
  logic        align_strobe = 1'b0;
  logic        tx_valid = 1'b0;
  logic [1:0]  tx_band = '0;
  logic [15:0] tx_i = '0;
  logic [15:0] tx_q = '0;
  logic        rx_valid = 1'b0;
  logic [15:0] rx_i = '0;
  logic [15:0] rx_q = '0;
  wire         cancel_valid;
  wire  [15:0] cancel_i;
  wire  [15:0] cancel_q;
  logic        aclk = 1'b0;
  logic        aresetn = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  imc dut (.*);

  // Clocks
  real period_ns = 0.678168;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_pll = ~clk_pll;
  end

  // A slip stretches one low phase of aclk, to move it against clk_pll
  real aclk_slip_ns = 0.0;

  initial begin
    #(ACLK_PHASE_NS);
    forever begin
      #(ACLK_NS / 2.0) aclk = ~aclk;
      if (!aclk && aclk_slip_ns > 0.0) begin
        #(aclk_slip_ns);
        aclk_slip_ns = 0.0;
      end
    end
  end

  longint pll_edge = 0;
  longint aclk_edge = 0;

  always @(posedge clk_pll) pll_edge <= pll_edge + 1;
  always @(posedge aclk) aclk_edge <= aclk_edge + 1;

  // Failures and the watchdog
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int failures = 0;
  int max_failures = 1;
  bit trace_outputs = 1'b0;
  int samples_checked = 0;
  int samples_dropped = 0;
  int samples_optional = 0;
  int quiet_cycles = 0;
  bit first_sample_seen = 1'b0;
  int transfers = 0;

  task automatic fail(input string reason);
    failures++;
    $display("BENCH FAIL %s: %s (time %0t)", test_name, reason, $realtime);
    if (failures >= max_failures) begin
      $error("%s", reason);
      $finish;
    end
  endtask

  task automatic watchdog(input real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
        $finish;
      end
    join_none
  endtask

  // Case files
  logic [71:0]  stim [0:8191];
  logic [287:0] ops [0:1023];
  logic [135:0] outs [0:2047];
  logic [47:0]  weights [0:16383];
  logic [31:0]  meta [0:15];
  int n_slots;
  int n_ops;
  int n_outputs;

  task automatic load_case(input string name);
    string base = {cases_dir, "/", name, "/"};
    $readmemh({base, "meta.hex"}, meta);
    $readmemh({base, "stim.hex"}, stim);
    $readmemh({base, "ops.hex"}, ops);
    $readmemh({base, "expect.hex"}, outs);
    $readmemh({base, "weights.hex"}, weights);
    n_slots = int'(meta[0]);
    n_ops = int'(meta[1]);
    n_outputs = int'(meta[2]);
    if (n_slots == 0 || n_slots > 8192 || n_ops > 1024 || n_outputs > 2048 || meta[3] * SNAPSHOT_WORDS > 16384)
      fail($sformatf("case %s is missing or too large", name));
    $display("bench: case %s, %0d slots, %0d operations, %0d cancel samples, %0d weight snapshots",
             name, n_slots, n_ops, n_outputs, meta[3]);
  endtask

  function automatic logic [31:0] op_field(input int index, input int field);
    return ops[index][287 - 32 * field -: 32];
  endfunction

  function automatic int op_kind(input int index);
    return int'(op_field(index, 0)[31:24]);
  endfunction

  function automatic bit op_flag(input int index, input int flag);
    return op_field(index, 0)[16 + flag];
  endfunction

  function automatic int op_slot(input int index);
    return int'(op_field(index, 1));
  endfunction

  function automatic logic [47:0] snapshot_word(input int snapshot, input int lane, input int word);
    return weights[snapshot * SNAPSHOT_WORDS + lane * WORDS + word];
  endfunction

  function automatic logic [31:0] half_of(input logic [47:0] word, input int half);
    return half == 0 ? {1'b0, word[29:15], 1'b0, word[14:0]} : {17'b0, word[44:30]};
  endfunction

  function automatic bit parity_bad(input logic [47:0] word);
    return word[45] != ^word[44:0];
  endfunction

  function automatic logic [11:0] weight_address(input int lane, input int word, input int half);
    return 12'h800 + 12'(128 * lane + 8 * word + 4 * half);
  endfunction

  // Phase of clk_s, as the strobe rule gives it
  int cur_phase = -1;
  int prev_phase = -1;
  longint strobe_edge = -100;
  longint last_s_edge = -100;
  longint strobe_queue[$];
  bit next_is_s = 1'b0;

  function automatic bit s_edge_rule(input longint n, input longint last, input int current, input int previous,
                                     input longint strobe);
    int phase = n <= strobe + 1 ? previous : current;
    return phase >= 0 && int'(n % 4) == phase && n - last >= 4;
  endfunction

  function automatic longint predict_s_edge();
    int current = cur_phase;
    int previous = prev_phase;
    longint strobe = strobe_edge;
    longint last = last_s_edge;
    for (longint n = pll_edge + 1; n < pll_edge + 64; n++) begin
      foreach (strobe_queue[k]) begin
        if (strobe_queue[k] == n) begin
          if (current < 0) last = n + 4;
          previous = current;
          current = int'(n % 4);
          strobe = n;
        end
      end
      if (s_edge_rule(n, last, current, previous, strobe)) return n;
    end
    return -1;
  endfunction

  // Beats and scheduled pin events, all driven on the falling edge of clk_pll
  logic [71:0] beat_word;
  bit beat_pending = 1'b0;
  bit beat_driving = 1'b0;
  longint tslot_next = 0;
  longint slot_offset = 0;
  longint captured_tslot = -1;
  longint reset_fall = -1;
  longint reset_rise = -1;
  longint reset_start = -1000;
  longint released_at = -1;
  bit outputs_known = 1'b0;
  event cycle_start;

  // Expected cancel samples in bench slots. An optional sample may stay away, and a
  // sample with an alternative may carry the set from before a commit instead, or the
  // result of the other way of a LOOP_DELAY window.
  typedef struct packed {
    logic [63:0] slot;
    logic [31:0] frame;
    logic        cut;
    logic        optional;
    logic        has_alt;
    logic        window;
    logic [15:0] alt_i;
    logic [15:0] alt_q;
    logic [15:0] i;
    logic [15:0] q;
  } expect_t;

  // Commit in traffic: its response edge, and what the frames around it used
  longint commit_response = -1;
  bit commit_new_seen = 1'b0;
  int commit_old_frames = 0;
  int commit_new_frames = 0;
  int commit_first_new = -1;
  longint commit_first_lead = 0;

  expect_t expected[$];
  bit cycle_valid;
  logic [15:0] cycle_i;
  logic [15:0] cycle_q;
  longint cycle_edge;
  longint mark_start = -1;
  longint mark_stop = -1;
  longint last_valid_edge = -1;
  longint max_interval = 0;

  // LOOP_DELAY window: the two fetching closes around the write, and the way the second went
  longint slot_edges[longint];
  longint window_first = -1;
  longint window_slot = -1;
  longint window_taken = -1;
  longint window_answered = -1;
  int window_due = 0;
  int window_hits = 0;
  int window_way = -1;

  task automatic schedule_reset(input longint fall, input int length);
    if (reset_fall > pll_edge || reset_rise > pll_edge) fail("a reset was scheduled while another is pending");
    reset_fall = fall;
    reset_rise = fall + length;
  endtask

  always @(negedge clk_pll) begin
    // Retire the edge just passed
    if (next_is_s) begin
      last_s_edge = pll_edge;
      if (beat_driving) begin
        beat_driving = 1'b0;
        captured_tslot = tslot_next;
        slot_edges[tslot_next] = pll_edge;
        tslot_next++;
        beat_pending = 1'b0;
      end else begin
        captured_tslot = -1;
      end
      check_cycle(captured_tslot, pll_edge);
      if (captured_tslot >= 0 && captured_tslot == window_slot) check_window(pll_edge);
      ->cycle_start;
    end else begin
      check_stable();
    end

    // Strobe and rst_n for the next edge
    align_strobe = 1'b0;
    if (strobe_queue.size() > 0 && strobe_queue[0] == pll_edge + 1) begin
      if (cur_phase < 0) last_s_edge = pll_edge + 5;
      prev_phase = cur_phase;
      cur_phase = int'((pll_edge + 1) % 4);
      strobe_edge = pll_edge + 1;
      void'(strobe_queue.pop_front());
      align_strobe = 1'b1;
    end
    if (reset_fall == pll_edge + 1) begin
      rst_n = 1'b0;
      reset_start = pll_edge + 1;
      foreach (expected[k]) if (expected[k].slot <= tslot_next + 16) expected[k].cut = 1'b1;
    end
    if (reset_rise == pll_edge + 1) begin
      rst_n = 1'b1;
      released_at = pll_edge + 1;
    end
    if (!outputs_known && released_at >= 0 && pll_edge > released_at + 8) outputs_known = 1'b1;

    // Beat for the next edge, or an idle bus with its data scrambled
    next_is_s = s_edge_rule(pll_edge + 1, last_s_edge, cur_phase, prev_phase, strobe_edge);
    if (next_is_s && beat_pending) begin
      beat_driving = 1'b1;
      rx_valid = beat_word[68];
      rx_i = beat_word[67:52];
      rx_q = beat_word[51:36];
      tx_valid = beat_word[35];
      tx_band = beat_word[33:32];
      tx_i = beat_word[31:16];
      tx_q = beat_word[15:0];
    end else begin
      rx_valid = 1'b0;
      tx_valid = 1'b0;
      {tx_band, tx_i, tx_q} = {$urandom, $urandom};
      {rx_i, rx_q} = $urandom;
    end
  end

  // Output check, once per clk_s cycle and at every falling edge inside it
  function automatic bit due_now(input expect_t entry, input longint tslot, input longint edge_now);
    if (entry.cut && edge_now >= reset_start + 12) return 1'b0;
    return entry.slot == tslot;
  endfunction

  task automatic check_cycle(input longint tslot, input longint edge_now);
    expect_t entry;
    cycle_valid = cancel_valid;
    cycle_i = cancel_i;
    cycle_q = cancel_q;
    cycle_edge = edge_now;
    if (outputs_known && $isunknown(cancel_valid)) fail("cancel_valid is unknown");
    if (outputs_known && !first_sample_seen && cancel_valid === 1'b0) quiet_cycles++;

    // Retire entries that can no longer leave
    while (expected.size() > 0) begin
      entry = expected[0];
      if (entry.cut && edge_now >= reset_start + 12) begin
        samples_dropped++;
        void'(expected.pop_front());
      end else if (tslot >= 0 && entry.slot < tslot) begin
        if (!entry.cut && !entry.optional)
          fail($sformatf("frame %0d: no cancel sample at slot %0d", entry.frame, entry.slot));
        else samples_dropped++;
        void'(expected.pop_front());
      end else begin
        break;
      end
    end

    if (cancel_valid === 1'b1) begin
      first_sample_seen = 1'b1;
      if (trace_outputs) $display("bench: cancel %0d, %0d at slot %0d, edge %0d", $signed(cancel_i), $signed(cancel_q),
                                  tslot, edge_now);
      if (expected.size() == 0 || !due_now(expected[0], tslot, edge_now)) begin
        fail($sformatf("unexpected cancel sample %0d, %0d at bench slot %0d (next expected: %s)",
                       $signed(cancel_i), $signed(cancel_q), tslot,
                       expected.size() ? $sformatf("frame %0d at slot %0d", expected[0].frame, expected[0].slot)
                                       : "none"));
      end else begin
        entry = expected.pop_front();
        check_sample(entry, edge_now);
        if (entry.optional) samples_optional++;
        samples_checked++;
      end
      if (mark_start >= 0 && edge_now > mark_start && (mark_stop < 0 || edge_now < mark_stop)) begin
        if (last_valid_edge >= mark_start && edge_now - last_valid_edge > max_interval)
          max_interval = edge_now - last_valid_edge;
        last_valid_edge = edge_now;
      end
    end else if (tslot >= 0 && expected.size() > 0 && !expected[0].cut && !expected[0].optional
                 && expected[0].slot == tslot) begin
      entry = expected.pop_front();
      fail($sformatf("frame %0d: cancel_valid low at slot %0d", entry.frame, entry.slot));
    end
  endtask

  // A frame's band-2 beat is captured 14 clk_s cycles before its sample leaves
  task automatic check_sample(input expect_t entry, input longint edge_now);
    longint lead;
    bit is_new = cancel_i === entry.i && cancel_q === entry.q;
    bit is_old = entry.has_alt && cancel_i === entry.alt_i && cancel_q === entry.alt_q;
    if (!is_new && !is_old) begin
      fail($sformatf("frame %0d: cancel sample %0d, %0d, expected %0d, %0d%s", entry.frame,
                     $signed(cancel_i), $signed(cancel_q), $signed(entry.i), $signed(entry.q),
                     entry.has_alt ? $sformatf(" or %0d, %0d", $signed(entry.alt_i), $signed(entry.alt_q)) : ""));
      return;
    end
    if (!entry.has_alt) return;
    if (entry.window) begin
      window_result(is_new, is_old, $sformatf("the sample of frame %0d", entry.frame));
      return;
    end

    // Responses count from the first clk_pll edge after them
    lead = commit_response < 0 ? -1 : (edge_now - 56) - (commit_response + 1);
    if (is_new) begin
      commit_new_frames++;
      if (!commit_new_seen) begin
        commit_first_new = entry.frame;
        commit_first_lead = lead;
      end
      commit_new_seen = 1'b1;
    end else begin
      commit_old_frames++;
      if (commit_new_seen)
        fail($sformatf("frame %0d: the old weight set after frame %0d had the new one", entry.frame,
                       commit_first_new));
      if (commit_response >= 0 && lead >= 76)
        fail($sformatf("frame %0d: the old weight set %0d clk_pll cycles after the commit's response", entry.frame,
                       lead));
    end
  endtask

  function automatic string window_text(input bit made);
    if (made) return "made and its frame trained";
    return "skipped";
  endfunction

  // The first result that tells the two ways apart sets the way, and every later one must agree
  task automatic window_result(input bit made, input bit skipped, input string what);
    if (made == skipped) return;
    if (window_way < 0) begin
      window_way = int'(made);
      $display("bench: LOOP_DELAY window: %s shows the fetch %s", what, window_text(made));
    end else if (window_way != int'(made)) begin
      fail($sformatf("LOOP_DELAY window: %s shows the fetch %s, but an earlier result showed it %s", what,
                     window_text(made), window_text(!made)));
    end
  endtask

  // The window is hit when LOOP_DELAY is taken after the first fetching close and answered
  // before the second, and the two closes fall due at most 18 clk_half cycles apart
  task automatic check_window(input longint second);
    longint first = slot_edges.exists(window_first) ? slot_edges[window_first] : -1;
    window_slot = -1;
    if (first < 0 || window_taken <= first || window_answered < 0 || window_answered >= second
        || second - first > 36) begin
      fail($sformatf("LOOP_DELAY window missed: closes at edges %0d and %0d, write taken at %0d, answered at %0d",
                     first, second, window_taken, window_answered));
    end else begin
      window_hits++;
      $display("bench: LOOP_DELAY window hit: fetching closes at edges %0d and %0d, %0d clk_half cycles apart, the write taken at edge %0d and answered at %0d",
               first, second, (second - first) / 2, window_taken, window_answered);
    end
  endtask

  task automatic check_stable();
    if (!outputs_known) return;
    if (cancel_valid !== cycle_valid)
      fail($sformatf("cancel_valid changed inside a clk_s cycle (edge %0d)", pll_edge));
    else if (cycle_valid && (cancel_i !== cycle_i || cancel_q !== cycle_q))
      fail($sformatf("cancel sample changed inside a clk_s cycle (edge %0d)", pll_edge));
  endtask

  task automatic sync_cycle();
    @(cycle_start);
  endtask

  task automatic drive_slot(input logic [71:0] word);
    beat_word = word;
    beat_pending = 1'b1;
    wait (!beat_pending);
  endtask

  task automatic idle_slots(input int count);
    repeat (count) drive_slot('0);
  endtask

  task automatic push_expect(input longint slot, input int frame, input logic [15:0] i, input logic [15:0] q,
                             input logic [7:0] flags = '0, input logic [31:0] alt = '0);
    expect_t entry;
    entry.slot = slot;
    entry.frame = frame;
    entry.cut = 1'b0;
    entry.optional = flags[1];
    entry.has_alt = flags[2];
    entry.window = flags[3];
    {entry.alt_i, entry.alt_q} = alt;
    entry.i = i;
    entry.q = q;
    expected.push_back(entry);
  endtask

  // AXI4-Lite master
  int arst_releases = 0;
  longint write_taken = -1;
  longint write_answered = -1;
  int latency_write = -1;
  int latency_read = -1;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp,
                           output bit cut);
    int cycles = 0;
    cut = 1'b0;
    resp = 2'bxx;
    @(negedge aclk);
    if (!aresetn) begin
      cut = 1'b1;
      return;
    end
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    forever begin
      @(posedge aclk);
      cycles++;
      if (!aresetn) begin
        cut = 1'b1;
        return;
      end
      if (s_axi_awready && s_axi_wready) begin
        write_taken = pll_edge;
        break;
      end
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not taken", addr));
        return;
      end
    end
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = $urandom;
    forever begin
      @(posedge aclk);
      cycles++;
      if (!aresetn) begin
        cut = 1'b1;
        return;
      end
      if (s_axi_bvalid) break;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("write to %h got no response", addr));
        return;
      end
    end
    resp = s_axi_bresp;
    write_answered = pll_edge;
    transfers++;
    if (latency_write < 0) latency_write = cycles;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit cut);
    int cycles = 0;
    cut = 1'b0;
    resp = 2'bxx;
    data = 'x;
    @(negedge aclk);
    if (!aresetn) begin
      cut = 1'b1;
      return;
    end
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    forever begin
      @(posedge aclk);
      cycles++;
      if (!aresetn) begin
        cut = 1'b1;
        return;
      end
      if (s_axi_arready) break;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not taken", addr));
        return;
      end
    end
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    forever begin
      @(posedge aclk);
      cycles++;
      if (!aresetn) begin
        cut = 1'b1;
        return;
      end
      if (s_axi_rvalid) break;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("read of %h got no response", addr));
        return;
      end
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    transfers++;
    if (latency_read < 0) latency_read = cycles;
  endtask

  task automatic write_checked(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expect_resp);
    logic [1:0] resp;
    bit cut;
    axi_write(addr, data, resp, cut);
    if (cut) fail($sformatf("write to %h cut off", addr));
    else if (resp !== expect_resp) fail($sformatf("write to %h: response %0d, expected %0d", addr, resp, expect_resp));
  endtask

  task automatic read_checked(input logic [11:0] addr, input logic [31:0] expect_data, input logic [31:0] mask,
                              input logic [1:0] expect_resp);
    logic [31:0] data;
    logic [1:0] resp;
    bit cut;
    axi_read(addr, data, resp, cut);
    if (cut) fail($sformatf("read of %h cut off", addr));
    else if (resp !== expect_resp) fail($sformatf("read of %h: response %0d, expected %0d", addr, resp, expect_resp));
    else if ((data & mask) !== (expect_data & mask))
      fail($sformatf("read of %h: %h, expected %h", addr, data, expect_data));
  endtask

  // aresetn, with the master's valids dropped at once as AXI asks
  task automatic pulse_aresetn(input int length);
    @(negedge aclk);
    aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (length) @(negedge aclk);
    aresetn = 1'b1;
    arst_releases++;
  endtask

  // Monitor: readies low in reset, no response without a request
  int arst_low = 0;
  int rst_low = 0;
  int since_release = 1000;
  int writes_open = 0;
  int reads_open = 0;
  bit axi_live = 1'b0;

  always @(posedge aclk) begin
    arst_low = aresetn ? 0 : arst_low + 1;
    if (!rst_n) begin
      rst_low++;
      since_release = -1;
    end else begin
      if (rst_low > 0) since_release = 0;
      else if (since_release >= 0 && since_release < 1000) since_release++;
      rst_low = 0;
    end
    if (aresetn && arst_low == 0 && released_at >= 0) axi_live = 1'b1;
    if (!aresetn) begin
      writes_open = 0;
      reads_open = 0;
    end else if (axi_live) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("an AXI ready or valid is unknown");
      if (s_axi_awready !== s_axi_wready) fail("AWREADY and WREADY differ");
      if ((s_axi_awready || s_axi_arready) && rst_low >= 6)
        fail($sformatf("a ready is high with rst_n low for %0d aclk cycles", rst_low));
      if (since_release >= 0 && since_release < 8 && ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)))
        fail("a transfer was taken before the restore pass could end");
      if (s_axi_awvalid && s_axi_awready) writes_open++;
      if (s_axi_arvalid && s_axi_arready) reads_open++;
      if (s_axi_bvalid && s_axi_bready) begin
        if (writes_open == 0) fail("BVALID with no write open");
        else writes_open--;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (reads_open == 0) fail("RVALID with no read open");
        else reads_open--;
      end
    end
    if (arst_low >= 3 && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1))
      fail("a ready is high in aresetn");
  end

  // Case operations, run in order by one AXI process
  int axi_queue[$];
  longint axi_start[$];
  int axi_arst_seen[$];
  bit axi_busy = 1'b0;
  bit op_done [0:1023];
  bit op_issued [0:1023];
  int deadlines[$];
  int figure_updates [0:2];
  int figure_frames [0:2];

  task automatic queue_op(input int index, input longint start);
    axi_queue.push_back(index);
    axi_start.push_back(start);
    axi_arst_seen.push_back(arst_releases);
    op_issued[index] = 1'b1;
  endtask

  initial begin : axi_engine
    int index;
    longint start;
    int arst_seen;
    forever begin
      wait (axi_queue.size() > 0);
      axi_busy = 1'b1;
      index = axi_queue.pop_front();
      start = axi_start.pop_front();
      arst_seen = axi_arst_seen.pop_front();
      if (op_flag(index, FLAG_AFTER_RESET)) begin
        wait (released_at >= 0 && pll_edge >= reset_rise && reset_rise > 0);
      end else if (op_flag(index, FLAG_AFTER_ARESET)) begin
        wait (arst_releases > arst_seen);
        @(posedge aclk);
      end else begin
        wait (pll_edge >= start);
        repeat (int'(op_field(index, 0)[7:0])) @(negedge aclk);
      end
      run_axi_op(index);
      check_answer(index);
      op_done[index] = 1'b1;
      axi_busy = axi_queue.size() > 0;
    end
  end

  task automatic run_axi_op(input int index);
    int kind = op_kind(index);
    logic [11:0] addr = op_field(index, 4)[11:0];
    logic [31:0] data;
    logic [31:0] expect_data = op_field(index, 6);
    logic [31:0] alt = op_field(index, 7);
    logic [31:0] mask = op_field(index, 8);
    logic [1:0] expect_resp = op_field(index, 0)[9:8];
    logic [1:0] resp;
    bit cut;
    string what = $sformatf("operation %0d (slot %0d)", index, op_slot(index));
    case (kind)
      OP_WRITE: begin
        axi_write(addr, op_field(index, 5), resp, cut);
        if (op_flag(index, FLAG_WINDOW)) begin
          window_taken = write_taken;
          window_answered = write_answered;
        end
        if (cut && !op_flag(index, FLAG_CUTTABLE)) fail({what, ": write cut off"});
        else if (!cut && !op_flag(index, FLAG_ANY_RESP) && resp !== expect_resp)
          fail($sformatf("%s: write to %h, response %0d, expected %0d", what, addr, resp, expect_resp));
      end
      OP_READ, OP_FIGURE: begin
        axi_read(kind == OP_FIGURE ? STATUS : addr, data, resp, cut);
        if (cut && !op_flag(index, FLAG_CUTTABLE)) fail({what, ": read cut off"});
        else if (!cut && resp !== expect_resp && !op_flag(index, FLAG_ANY_RESP))
          fail($sformatf("%s: read of %h, response %0d, expected %0d", what, addr, resp, expect_resp));
        else if (!cut && (data & mask) !== (expect_data & mask)
                 && !(op_flag(index, FLAG_ALT) && (data & mask) === (alt & mask)))
          fail($sformatf("%s: read of %h gave %h, expected %h%s", what, addr, data, expect_data,
                         op_flag(index, FLAG_ALT) ? $sformatf(" or %h", alt) : ""));
        if (!cut && op_flag(index, FLAG_WINDOW))
          window_result((data & mask) === (expect_data & mask), (data & mask) === (alt & mask),
                        $sformatf("the read of %h", addr));
        if (kind == OP_FIGURE && !cut) begin
          figure_updates[op_field(index, 3)[1:0]] = int'(data[31:16]);
          figure_frames[op_field(index, 3)[1:0]] = int'(op_field(index, 5));
        end
      end
      OP_COMMIT: begin
        commit_response = -1;
        commit_new_seen = 1'b0;
        write_checked(COMMAND, 32'h1, OKAY);
        commit_response = pll_edge;
        for (int poll = 0; ; poll++) begin
          axi_read(STATUS, data, resp, cut);
          if (!cut && data[0] === 1'b0) break;
          if (poll > 200) begin
            fail({what, ": commit pass never ended"});
            break;
          end
        end
      end
      OP_LOAD: begin
        for (int lane = 0; lane < LANES; lane++)
          for (int word = 0; word < WORDS; word++)
            for (int half = 0; half < 2; half++)
              write_checked(weight_address(lane, word, half), half_of(snapshot_word(addr, lane, word), half), OKAY);
      end
      OP_CHECK: begin
        logic [15:0] lanes = op_field(index, 3)[31:16];
        logic [15:0] words = op_field(index, 3)[15:0];
        if (op_flag(index, FLAG_WINDOW)) check_window_master(index, lanes, words);
        else
          for (int lane = 0; lane < LANES; lane++)
            for (int word = 0; word < WORDS; word++)
              if (lanes[lane] && words[word])
                for (int half = 0; half < 2; half++)
                  read_checked(weight_address(lane, word, half), half_of(snapshot_word(addr, lane, word), half),
                               '1, parity_bad(snapshot_word(addr, lane, word)) ? SLVERR : OKAY);
      end
      default: fail({what, ": not an AXI operation"});
    endcase
  endtask

  // Read back a master that either way of a LOOP_DELAY window may have left, all of it from one way
  task automatic check_window_master(input int index, input logic [15:0] lanes, input logic [15:0] words);
    int made_snapshot = int'(op_field(index, 4));
    int skipped_snapshot = int'(op_field(index, 7));
    bit all_made = 1'b1;
    bit all_skipped = 1'b1;
    bit stray = 1'b0;
    logic [31:0] data;
    logic [1:0] resp;
    bit cut;
    for (int lane = 0; lane < LANES; lane++)
      for (int word = 0; word < WORDS; word++)
        if (lanes[lane] && words[word])
          for (int half = 0; half < 2; half++) begin
            logic [31:0] made = half_of(snapshot_word(made_snapshot, lane, word), half);
            logic [31:0] skipped = half_of(snapshot_word(skipped_snapshot, lane, word), half);
            axi_read(weight_address(lane, word, half), data, resp, cut);
            if (cut || resp !== OKAY)
              fail($sformatf("lane %0d word %0d half %0d read back with response %0d", lane, word, half, resp));
            else if (data !== made && data !== skipped) begin
              fail($sformatf("lane %0d word %0d half %0d is %h, expected %h with the fetch made or %h with it skipped",
                             lane, word, half, data, made, skipped));
              stray = 1'b1;
            end
            all_made &= data === made;
            all_skipped &= data === skipped;
          end
    if (!all_made && !all_skipped && !stray) fail("the master holds words of both ways of the LOOP_DELAY window");
    window_result(all_made, all_skipped, "the master read-back");
  endtask

  // An access that met a pass must be answered after the pass's last master write
  task automatic check_answer(input int index);
    int kind = op_kind(index);
    longint answered = tslot_next - 1 - slot_offset;
    longint earliest = longint'(op_field(index, 3)[31:16]);
    if ((kind == OP_WRITE || kind == OP_READ) && earliest > 0) begin
      if (answered < earliest)
        fail($sformatf("operation %0d (slot %0d) answered in slot %0d, before the pass's last write in slot %0d", index,
                       op_slot(index), answered, earliest));
      else
        $display("bench: operation %0d (slot %0d, %h) met a pass and was answered in slot %0d, its last write in slot %0d",
                 index, op_slot(index), op_field(index, 4)[11:0], answered, earliest);
    end
    if ((kind == OP_LOAD || kind == OP_COMMIT) && !op_flag(index, FLAG_BLOCKING))
      $display("bench: %0s in traffic from slot %0d ended in slot %0d, deadline %0d",
               kind == OP_LOAD ? "weight load" : "commit", op_slot(index), answered, op_field(index, 2));
  endtask

  task automatic wait_axi_idle();
    wait (axi_queue.size() == 0 && !axi_busy);
  endtask

  // Case engine
  int op_next = 0;
  int hook_slot = -1;
  int hook_offset = 0;

  longint arst_edge;
  int arst_delay;
  int arst_length;
  event arst_request;

  initial forever begin
    @(arst_request);
    wait (pll_edge >= arst_edge);
    repeat (arst_delay) @(negedge aclk);
    pulse_aresetn(arst_length);
  end

  task automatic run_op(input int index);
    int kind = op_kind(index);
    longint next_edge;
    if (op_issued[index]) return;
    case (kind)
      OP_RESET: begin
        next_edge = predict_s_edge();
        schedule_reset(next_edge + op_field(index, 3)[15:0], int'(op_field(index, 3)[31:16]));
        for (int k = index + 1; k < n_ops && op_kind(k) != OP_RESET; k++) begin
          if (op_flag(k, FLAG_AFTER_RESET)) begin
            queue_op(k, 0);
            deadlines.push_back(k);
          end
        end
      end
      OP_ARESET: begin
        arst_edge = predict_s_edge();
        arst_delay = int'(op_field(index, 0)[7:0]);
        arst_length = int'(op_field(index, 3)[31:16]);
        ->arst_request;
        for (int k = index + 1; k < n_ops && op_kind(k) != OP_ARESET; k++) begin
          if (op_flag(k, FLAG_AFTER_ARESET)) begin
            queue_op(k, 0);
            deadlines.push_back(k);
          end
        end
      end
      OP_STROBE: begin
        strobe_queue.push_back(predict_s_edge() + op_field(index, 3)[15:0]);
        strobe_queue.sort();
      end
      OP_MARK: begin
        if (op_field(index, 3)[15:0] == 1) mark_start = predict_s_edge();
        else mark_stop = predict_s_edge();
      end
      default: begin
        if (op_flag(index, FLAG_BLOCKING) || kind == OP_CHECK) begin
          wait_axi_idle();
          queue_op(index, 0);
          wait (op_done[index]);
          sync_cycle();
        end else begin
          if (kind == OP_WRITE && op_flag(index, FLAG_WINDOW)) begin
            window_first = op_slot(index) - longint'(op_field(index, 3)[15:8]) + slot_offset;
            window_slot = op_slot(index) + longint'(op_field(index, 3)[7:0]) + slot_offset;
            window_taken = -1;
            window_answered = -1;
            window_due++;
          end
          queue_op(index, predict_s_edge());
          deadlines.push_back(index);
        end
      end
    endcase
  endtask

  task automatic check_deadlines(input int slot);
    for (int k = 0; k < deadlines.size(); k++) begin
      if (op_done[deadlines[k]]) begin
        deadlines.delete(k);
        k--;
      end else if (slot >= int'(op_field(deadlines[k], 2))) begin
        fail($sformatf("operation %0d (slot %0d) not answered by slot %0d", deadlines[k], op_slot(deadlines[k]),
                       op_field(deadlines[k], 2)));
        deadlines.delete(k);
        k--;
      end
    end
  endtask

  task automatic run_segment(input int first, input int last);
    longint offset;
    sync_cycle();
    offset = tslot_next - first;
    slot_offset = offset;
    for (int k = 0; k < n_outputs; k++) begin
      if (int'(outs[k][135:104]) >= first && int'(outs[k][135:104]) < last)
        push_expect(longint'(outs[k][135:104]) + offset, int'(outs[k][103:72]), outs[k][31:16], outs[k][15:0],
                    outs[k][71:64], outs[k][63:32]);
    end
    for (int k = 0; k < n_ops; k++) if (op_slot(k) >= first && op_slot(k) < last) op_issued[k] = 1'b0;
    for (int k = 0; k < n_ops; k++) if (op_slot(k) >= first && op_slot(k) < last) op_done[k] = 1'b0;
    op_next = 0;
    while (op_next < n_ops && op_slot(op_next) < first) op_next++;
    for (int slot = first; slot < last; slot++) begin
      check_deadlines(slot);
      if (slot == hook_slot) begin
        schedule_reset(predict_s_edge() + 8 + hook_offset, 16);
      end
      while (op_next < n_ops && op_slot(op_next) == slot) begin
        run_op(op_next);
        op_next++;
      end
      drive_slot(stim[slot]);
      if (slot % 256 == 255) $display("bench: slot %0d of %0d, %0d cancel samples checked", slot + 1, last,
                                      samples_checked);
    end
  endtask

  task automatic finish_run();
    wait_axi_idle();
    check_deadlines(1 << 30);
    idle_slots(2);
    foreach (expected[k]) begin
      if (!expected[k].cut && !expected[k].optional)
        fail($sformatf("frame %0d: cancel sample never left", expected[k].frame));
    end
    $display("bench: %0d cancel samples checked, %0d of them optional, %0d cut by rst_n or left out, %0d AXI transfers",
             samples_checked, samples_optional, samples_dropped, transfers);
    $display("bench: cancel_valid known and low in the %0d clk_s cycles before the first sample", quiet_cycles);
    if (commit_old_frames + commit_new_frames > 0)
      $display("bench: around the commit in traffic %0d frames used the old set and %0d the new, the first new one frame %0d, captured %0d clk_pll cycles after the response",
               commit_old_frames, commit_new_frames, commit_first_new, commit_first_lead);
    if (window_due > 0) begin
      if (window_hits != window_due) fail($sformatf("LOOP_DELAY window hit %0d of %0d times", window_hits, window_due));
      else if (window_way < 0) fail("LOOP_DELAY window: no result told whether the fetch was made");
      else $display("bench: LOOP_DELAY window hit %0d time(s), the fetch %s", window_hits,
                    window_text(window_way == 1));
    end
    $display("bench: first write took %0d aclk cycles, first read %0d", latency_write, latency_read);
    if (failures == 0) $display("BENCH PASS");
    else $error("%0d failures", failures);
    $finish;
  endtask

  // Power-up: both resets, then one strobe before rst_n is released
  task automatic power_up(input int rst_length, input int arst_length);
    rst_n = 1'b0;
    aresetn = 1'b0;
    strobe_queue.push_back(2);
    reset_rise = rst_length + 1;
    fork
      begin
        repeat (arst_length) @(posedge aclk);
        @(negedge aclk);
        aresetn = 1'b1;
      end
    join_none
    wait (pll_edge >= reset_rise + 80);
    sync_cycle();
    $display("bench: %s, rst_n low for %0d clk_pll cycles, aresetn for %0d aclk cycles, clk_pll %0.6f ns",
             test_name, rst_length, arst_length, period_ns);
  endtask

  // Bench forward model, for weights known only after a read-back
  int fw [LANES][39];
  int history [3][4][3];
  int frames_sent;

  function automatic int lane_activation(input int x[36], input int lane, output int derivative);
    int total = fw[lane][36] * 128;
    int t;
    int m;
    int a;
    for (int j = 0; j < 36; j++) total += (x[j] * fw[lane][j]) >>> 6;
    t = total >>> 14;
    m = t < 0 ? -t : t;
    if (m < 64) begin
      a = m;
      derivative = 128;
    end else if (m < 192) begin
      a = 64 + ((m - 64) >> 1);
      derivative = 64;
    end else begin
      a = 127;
      derivative = 8;
    end
    return t < 0 ? -a : a;
  endfunction

  function automatic logic [15:0] saturate16(input int value);
    return value > 32767 ? 16'h7FFF : value < -32768 ? 16'h8000 : 16'(value);
  endfunction

  task automatic forward_output(output logic [15:0] cancel_re, output logic [15:0] cancel_im);
    int x[36];
    int sum_i = 0;
    int sum_q = 0;
    int a;
    int derivative;
    for (int band = 0; band < 3; band++)
      for (int age = 0; age < 4; age++)
        for (int signal = 0; signal < 3; signal++)
          x[12 * band + 3 * age + signal] = history[band][age][signal];
    for (int lane = 0; lane < LANES; lane++) begin
      a = lane_activation(x, lane, derivative);
      sum_i += a * fw[lane][37];
      sum_q += a * fw[lane][38];
    end
    cancel_re = saturate16(sum_i >>> 6);
    cancel_im = saturate16(sum_q >>> 6);
  endtask

  // Frames from a fresh rst_n, checked against the bench forward model with OUT_BIAS at 0
  task automatic forward_frames(input int count);
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    logic [15:0] cancel_re;
    logic [15:0] cancel_im;
    int i;
    int q;
    for (int frame = 0; frame < count; frame++) begin
      for (int band = 0; band < 3; band++) begin
        sample_i = ($urandom % 8 == 0) ? 16'h8000 : 16'($urandom);
        sample_q = ($urandom % 8 == 0) ? 16'h7FFF : 16'($urandom);
        i = int'($signed(sample_i));
        q = int'($signed(sample_q));
        for (int age = 3; age > 0; age--) history[band][age] = history[band][age - 1];
        history[band][0][0] = i >>> 6;
        history[band][0][1] = q >>> 6;
        history[band][0][2] = ((i < 0 ? -i : i) + (q < 0 ? -q : q)) >> 7;
        if (history[band][0][2] > 511) history[band][0][2] = 511;
        if (band == 2 && frames_sent >= 3) begin
          forward_output(cancel_re, cancel_im);
          push_expect(tslot_next + 14, frames_sent, cancel_re, cancel_im);
        end
        drive_slot({36'h0, 2'b10, 2'(band), sample_i, sample_q});
      end
      frames_sent++;
    end
    idle_slots(16);
  endtask

  // Read every master word; returns the words in fw and whether each matched old or new
  task automatic read_master(input int old_snapshot, input int new_snapshot, output int new_words);
    logic [31:0] half [2];
    logic [1:0] resp;
    bit cut;
    logic [47:0] old_word;
    logic [47:0] new_word;
    new_words = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int word = 0; word < WORDS; word++) begin
        for (int k = 0; k < 2; k++) begin
          axi_read(weight_address(lane, word, k), half[k], resp, cut);
          if (cut || resp !== OKAY)
            fail($sformatf("lane %0d word %0d half %0d read back with response %0d", lane, word, k, resp));
        end
        old_word = snapshot_word(old_snapshot, lane, word);
        new_word = snapshot_word(new_snapshot, lane, word);
        if (half[0] !== half_of(old_word, 0) || half[1] !== half_of(old_word, 1)) begin
          if (half[0] !== half_of(new_word, 0) || half[1] !== half_of(new_word, 1))
            fail($sformatf("lane %0d word %0d is %h %h, neither old (%h %h) nor new (%h %h)", lane, word,
                           half[0], half[1], half_of(old_word, 0), half_of(old_word, 1), half_of(new_word, 0),
                           half_of(new_word, 1)));
          else new_words++;
        end
        fw[lane][3 * word] = int'($signed(half[0][14:0]));
        fw[lane][3 * word + 1] = int'($signed(half[0][30:16]));
        fw[lane][3 * word + 2] = int'($signed(half[1][14:0]));
      end
    end
  endtask

  // Write back the old value of every word that differs from it
  task automatic restore_master(input int old_snapshot);
    for (int lane = 0; lane < LANES; lane++)
      for (int word = 0; word < WORDS; word++)
        if (fw[lane][3 * word] != int'($signed(snapshot_word(old_snapshot, lane, word)[14:0]))
            || fw[lane][3 * word + 1] != int'($signed(snapshot_word(old_snapshot, lane, word)[29:15]))
            || fw[lane][3 * word + 2] != int'($signed(snapshot_word(old_snapshot, lane, word)[44:30])))
          for (int half = 0; half < 2; half++)
            write_checked(weight_address(lane, word, half), half_of(snapshot_word(old_snapshot, lane, word), half),
                          OKAY);
  endtask

  task automatic clear_history();
    for (int band = 0; band < 3; band++)
      for (int age = 0; age < 4; age++)
        for (int signal = 0; signal < 3; signal++)
          history[band][age][signal] = 0;
    frames_sent = 0;
  endtask

  // rst_n at every clk_half cycle of an update, then the master and the output checked
  task automatic run_reset_update();
    int segment;
    int observe;
    int segment_end;
    int new_words;
    int previous_new = 0;
    load_case("reset_update");
    segment = int'(meta[4]);
    observe = int'(meta[5]);
    segment_end = int'(meta[6]);
    run_segment(0, n_slots);
    for (int lane = 0; lane < LANES; lane++)
      for (int j = 0; j < 39; j++)
        fw[lane][j] = int'($signed(snapshot_word(meta[8], lane, j / 3)[15 * (j % 3) +: 15]));
    restore_master(int'(meta[7]));
    for (int offset = -4; offset <= 88; offset += 2) begin
      hook_slot = observe - 2;
      hook_offset = offset;
      run_segment(segment, segment_end);
      hook_slot = -1;
      wait (pll_edge > reset_rise);
      read_master(int'(meta[7]), int'(meta[8]), new_words);
      if (new_words < previous_new)
        fail($sformatf("rst_n %0d cycles after the observation left fewer new words (%0d) than before (%0d)",
                       offset, new_words, previous_new));
      previous_new = new_words;
      write_checked(CONTROL, 32'h0000_0082, OKAY);
      clear_history();
      forward_frames(7);
      restore_master(int'(meta[7]));
      $display("bench: rst_n %0d clk_pll cycles after the observation edge: %0d of %0d words new, output checked", offset, new_words,
               SNAPSHOT_WORDS);
    end
    if (previous_new == 0) fail("no reset came late enough to leave new words");
  endtask

  // Minimum resets at every cycle of a transfer
  localparam logic [11:0] TEST_WORD = 12'h9A0;

  task automatic run_reset_min();
    logic [31:0] known;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] write_resp;
    bit cut;
    bit write_cut;
    string responses;
    int write_cycles;
    longint start;

    // Write both halves, so that the word's parity does not rest on the macro's start state
    write_checked(TEST_WORD + 12'h4, 32'h0000_2222, OKAY);
    write_checked(TEST_WORD, 32'h1234_0567, OKAY);
    read_checked(TEST_WORD, 32'h1234_0567, '1, OKAY);
    known = 32'h1234_0567;
    start = aclk_edge;
    write_checked(TEST_WORD, 32'h0765_4321, OKAY);
    write_cycles = int'(aclk_edge - start);
    known = 32'h0765_4321;
    $display("bench: a weight write takes %0d aclk cycles", write_cycles);

    for (int pass = 0; pass < 12; pass++) begin
      int mode = pass % 3;

      // Move aclk by a quarter of its period after each set of three sweeps
      if (pass > 0 && mode == 0) begin
        aclk_slip_ns = ACLK_NS / 4.0;
        repeat (2) @(negedge aclk);
      end
      responses = "";
      for (int step = 0; step <= 2 * write_cycles + 2; step++) begin
        if (mode == 1 && step % 2 == 1) continue;
        value = {1'b0, 15'(step * 97 + mode * 1000 + 1), 1'b0, 15'(~step)};
        @(negedge aclk);
        start = pll_edge;
        fork
          axi_write(TEST_WORD, value, write_resp, write_cut);
          begin
            wait (pll_edge >= start + step);
            if (mode != 1) schedule_reset(pll_edge + 1, 16);
            if (mode != 0) pulse_aresetn(4);
          end
        join
        responses = {responses, write_cut ? "-" : write_resp === OKAY ? "O" : write_resp === SLVERR ? "S" : "?"};
        if (mode == 0 && write_cut) fail($sformatf("rst_n alone cut off a write at step %0d", step));
        if (!write_cut && write_resp !== OKAY && write_resp !== SLVERR)
          fail($sformatf("write under reset at step %0d: response %0d", step, write_resp));

        // Read in the first cycle after the reset
        if (mode != 1) wait (pll_edge >= reset_rise);
        if (mode != 0) begin
          wait (aresetn);
          @(posedge aclk);
        end
        axi_read(TEST_WORD, data, resp, cut);
        if (cut || resp !== OKAY) fail($sformatf("read after a reset at step %0d: response %0d", step, resp));
        else if (!write_cut && write_resp === OKAY && data !== value)
          fail($sformatf("step %0d: word %h after a write answered OKAY, expected %h", step, data, value));
        else if (!write_cut && write_resp === SLVERR && data !== known)
          fail($sformatf("step %0d: word %h after a write answered SLVERR, expected %h", step, data, known));
        else if (data !== known && data !== value)
          fail($sformatf("step %0d: word %h after a reset, expected %h or %h", step, data, known, value));
        known = data;
      end
      case (mode)
        0: $display("bench: rst_n at every cycle of a write, aclk phase %0d: %s", pass / 3, responses);
        1: $display("bench: aresetn at every cycle of a write, aclk phase %0d: %s", pass / 3, responses);
        default: $display("bench: both resets at every cycle of a write, aclk phase %0d: %s", pass / 3, responses);
      endcase
    end

    // rst_n at every cycle of a read
    for (int step = 0; step <= 2 * write_cycles + 2; step++) begin
      @(negedge aclk);
      start = pll_edge;
      fork
        axi_read(TEST_WORD, data, resp, cut);
        begin
          wait (pll_edge >= start + step);
          schedule_reset(pll_edge + 1, 16);
        end
      join
      if (cut) fail("rst_n alone cut off a read");
      else if (resp === OKAY && data !== known) fail($sformatf("read under rst_n gave %h, expected %h", data, known));
      else if (resp === SLVERR && data !== 32'd0) fail($sformatf("read refused under rst_n gave %h, expected 0", data));
      else if (resp !== OKAY && resp !== SLVERR) fail($sformatf("read under rst_n: response %0d", resp));
      wait (pll_edge >= reset_rise);
    end
    $display("bench: rst_n at every cycle of a read: done");
    idle_slots(4);
  endtask

  // Runs
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("max_failures=%d", max_failures));
    trace_outputs = $test$plusargs("trace_outputs");
    for (int k = 0; k < 1024; k++) begin
      op_done[k] = 1'b0;
      op_issued[k] = 1'b0;
    end
    clear_history();

    case (test_name)
      "workload": begin
        watchdog(200);
        power_up(24, 8);
        load_case("workload");
        run_segment(0, n_slots);
        $display("FIGURE output_interval_cycles %0d", max_interval);
        if (figure_updates[2] == figure_updates[1]) fail("STATUS.UPDATES did not move in the workload");
        else $display("FIGURE training_interval_frames %0d",
                      (figure_frames[2] - figure_frames[1]) / ((figure_updates[2] - figure_updates[1]) & 16'hFFFF));
      end
      "resets", "reset_phase", "strobe", "axi", "delays", "limits", "power_up", "observe", "commit": begin
        watchdog(200);
        power_up(20, 6);
        load_case(test_name);
        run_segment(0, n_slots);
      end
      "reset_min": begin
        watchdog(300);
        power_up(16, 4);
        run_reset_min();
        load_case("reset_min");
        run_segment(0, n_slots);
      end
      "reset_update": begin
        watchdog(2500);
        power_up(20, 6);
        run_reset_update();
      end
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
