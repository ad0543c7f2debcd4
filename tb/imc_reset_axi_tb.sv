// AXI4-Lite port under rst_n

`timescale 1ns / 1fs

module imc_reset_axi_tb;

  localparam real ACLK_NS = 1.356336;
  localparam real ACLK_START_NS = 0.3171;
  localparam int STROBE_EDGE = 3;
  localparam int POWER_UP_RESET = 24;
  localparam int POWER_UP_ARESET = 8;
  localparam int SHORT_RESET = 16;
  localparam int LONG_RESET = 40;
  localparam int FIRST_OFFSET = -2;
  localparam int LAST_OFFSET = 8;
  localparam int FIRST_LEAD = 2;
  localparam int LAST_LEAD = 9;
  localparam int LEAD_EDGES = 12;
  localparam int RESPONSE_LIMIT = 1000;
  localparam logic [11:0] LOOP_DELAY = 12'h004;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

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
  realtime pll_rise = 0.0;
  longint pll_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_pll = ~clk_pll;
  end

  always @(posedge clk_pll) pll_rise = $realtime;

  // A slip stretches one low phase of aclk, to move it against clk_pll
  real aclk_slip_ns = 0.0;

  initial begin
    #(ACLK_START_NS);
    forever begin
      #(ACLK_NS / 2.0) aclk = ~aclk;
      if (!aclk && aclk_slip_ns > 0.0) begin
        #(aclk_slip_ns);
        aclk_slip_ns = 0.0;
      end
    end
  end

  // Strobe once, sampled at clk_pll edge STROBE_EDGE
  initial begin
    repeat (STROBE_EDGE - 1) @(posedge clk_pll);
    @(negedge clk_pll);
    align_strobe = 1'b1;
    @(negedge clk_pll);
    align_strobe = 1'b0;
  end

  // Transmit frames at full rate
  // Every beat is held for four clk_pll cycles from a clk_s edge of the strobe's
  // phase, so exactly one clk_s edge captures it.
  bit frames_on = 1'b0;
  int beat_band = 0;
  longint beats_sent = 0;

  always @(posedge clk_pll) begin
    pll_count <= pll_count + 1;
    if (frames_on && (pll_count + 1 - STROBE_EDGE) % 4 == 0) begin
      tx_valid <= 1'b1;
      tx_band <= 2'(beat_band);
      tx_i <= 16'($urandom);
      tx_q <= 16'($urandom);
      beat_band = (beat_band + 1) % 3;
      beats_sent++;
    end
  end

  // Failures by kind
  int trial = 0;
  int taken_in_reset = 0;
  int one_sided = 0;
  int time_outs = 0;
  int other_failures = 0;
  realtime fall_time = -1.0;

  function automatic string relative(input realtime t, input realtime origin);
    if (origin < 0.0) return "-";
    if (t < origin) return $sformatf("-%.3f ns", origin - t);
    return $sformatf("+%.3f ns", t - origin);
  endfunction

  // Reset window of the core
  // The window opens when rst_core rises and closes when core_ready rises at the
  // end of the restore pass that follows.
  realtime core_reset_rise = -1.0;
  realtime core_ready_rise = -1.0;

  always @(posedge dut.rst_core) core_reset_rise = $realtime;
  always @(posedge dut.core_ready) core_ready_rise = $realtime;

  function automatic bit in_core_reset(input realtime t);
    if (core_reset_rise < 0.0 || core_reset_rise > t) return 1'b0;
    return !(core_ready_rise > core_reset_rise && core_ready_rise <= t);
  endfunction

  // Handshake monitor
  // It samples the channels at each rising aclk edge and judges them 1 ps later,
  // so that an rst_core rise in the same time step is already recorded.
  bit outputs_known = 1'b0;
  int writes_open = 0;
  int reads_open = 0;
  bit address_handshake;
  bit data_handshake;
  bit read_handshake;
  bit write_response;
  bit read_response;
  bit unknown_outputs;
  realtime edge_time;

  always @(posedge aclk) begin
    address_handshake = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
    data_handshake = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    read_handshake = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    write_response = s_axi_bvalid === 1'b1 && s_axi_bready;
    read_response = s_axi_rvalid === 1'b1 && s_axi_rready;
    unknown_outputs = $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid});
    edge_time = $realtime;
    #0.001;

    if (outputs_known && unknown_outputs) begin
      other_failures++;
      $display("reset_axi: FAIL trial %0d: an AXI ready or valid is unknown at %.3f ns", trial, edge_time);
    end
    if (address_handshake != data_handshake) begin
      one_sided++;
      $display("reset_axi: FAIL trial %0d: %s handshake without %s at %.3f ns", trial,
               address_handshake ? "AW" : "W", address_handshake ? "W" : "AW", edge_time);
    end
    if ((address_handshake || data_handshake || read_handshake) && in_core_reset(edge_time)) begin
      taken_in_reset++;
      $display("reset_axi: FAIL trial %0d: %s taken in reset at %.3f ns, rst_n fall %s, rst_core %s", trial,
               read_handshake ? "read" : "write", edge_time, relative(edge_time, fall_time),
               relative(edge_time, core_reset_rise));
    end

    if (address_handshake) writes_open++;
    if (read_handshake) reads_open++;
    if (write_response) begin
      if (writes_open == 0) begin
        other_failures++;
        $display("reset_axi: FAIL trial %0d: BVALID with no write open at %.3f ns", trial, edge_time);
      end else begin
        writes_open--;
      end
    end
    if (read_response) begin
      if (reads_open == 0) begin
        other_failures++;
        $display("reset_axi: FAIL trial %0d: RVALID with no read open at %.3f ns", trial, edge_time);
      end else begin
        reads_open--;
      end
    end
  end

  // Transfers of one trial
  typedef struct {
    bit          write;
    bit          done;
    bit          timed_out;
    realtime     raised;
    realtime     taken;
    realtime     answered;
    logic [1:0]  resp;
    logic [31:0] data;
  } transfer_t;

  transfer_t record [2];

  task automatic clear_record(input int slot);
    record[slot].write = 1'b0;
    record[slot].done = 1'b0;
    record[slot].timed_out = 1'b0;
    record[slot].raised = -1.0;
    record[slot].taken = -1.0;
    record[slot].answered = -1.0;
    record[slot].resp = 2'bxx;
    record[slot].data = 'x;
  endtask

  // End a transfer that waited RESPONSE_LIMIT aclk cycles
  task automatic time_out(input int slot, input string what, input realtime since);
    time_outs++;
    $display("reset_axi: FAIL trial %0d: %s %s at %.3f ns %s within %0d aclk cycles", trial,
             record[slot].write ? "write" : "read", what, since,
             what == "raised" ? "not taken" : "got no response", RESPONSE_LIMIT);
    record[slot].timed_out = 1'b1;
    record[slot].done = 1'b1;
  endtask

  // Raise a transfer at the aclk edge just passed, and follow it to its response.
  // Valids change after the edge, as from a register of the host.
  task automatic run_transfer(input int slot, input bit write);
    bit address_done = 1'b0;
    bit data_done = !write;
    int edges = 0;
    record[slot].write = write;
    record[slot].raised = $realtime;
    if (write) begin
      s_axi_awvalid <= 1'b1;
      s_axi_awaddr <= LOOP_DELAY;
      s_axi_wvalid <= 1'b1;
      s_axi_wdata <= 32'(16 + trial % 64);
    end else begin
      s_axi_arvalid <= 1'b1;
      s_axi_araddr <= LOOP_DELAY;
    end

    // Hold each channel up to its own handshake
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      edges++;
      if (write) begin
        if (!address_done && s_axi_awready === 1'b1) begin
          address_done = 1'b1;
          s_axi_awvalid <= 1'b0;
        end
        if (!data_done && s_axi_wready === 1'b1) begin
          data_done = 1'b1;
          s_axi_wvalid <= 1'b0;
          s_axi_wdata <= 32'($urandom);
        end
      end else if (s_axi_arready === 1'b1) begin
        address_done = 1'b1;
        s_axi_arvalid <= 1'b0;
      end
      if (!(address_done && data_done) && edges >= RESPONSE_LIMIT) begin
        time_out(slot, "raised", record[slot].raised);
        return;
      end
    end
    record[slot].taken = $realtime;

    // Wait for the response, with BREADY and RREADY held high
    forever begin
      @(posedge aclk);
      edges++;
      if (write && s_axi_bvalid === 1'b1) begin
        record[slot].resp = s_axi_bresp;
        break;
      end
      if (!write && s_axi_rvalid === 1'b1) begin
        record[slot].resp = s_axi_rresp;
        record[slot].data = s_axi_rdata;
        break;
      end
      if (edges >= RESPONSE_LIMIT) begin
        time_out(slot, "taken", record[slot].taken);
        return;
      end
    end
    record[slot].answered = $realtime;
    record[slot].done = 1'b1;
  endtask

  // Counts of the transfers by the moment of their handshake
  int transfers = 0;
  int taken_before_fall = 0;
  int taken_before_reset = 0;
  int taken_after_restore = 0;
  int answered_okay = 0;
  int answered_error = 0;
  bit stop_trials = 1'b0;

  function automatic string response_text(input logic [1:0] resp);
    if (resp === OKAY) return "OKAY";
    if (resp === SLVERR) return "SLVERR";
    return $sformatf("%b", resp);
  endfunction

  task automatic report_transfer(input int slot, input string label);
    string moment;
    string answer;
    realtime taken = record[slot].taken;
    if (record[slot].raised < 0.0) return;
    transfers++;
    if (taken < 0.0) begin
      moment = "never taken";
    end else if (taken < fall_time) begin
      moment = "taken before the fall";
      taken_before_fall++;
    end else if (!(core_reset_rise > fall_time && taken >= core_reset_rise)) begin
      moment = "taken before rst_core rose";
      taken_before_reset++;
    end else if (core_ready_rise > core_reset_rise && taken >= core_ready_rise) begin
      moment = "taken after the restore pass";
      taken_after_restore++;
    end else begin
      moment = "TAKEN IN RESET";
    end
    if (record[slot].answered < 0.0) begin
      answer = "no response";
    end else begin
      answer = $sformatf("%s at fall %s", response_text(record[slot].resp), relative(record[slot].answered, fall_time));
      if (!record[slot].write) answer = $sformatf("%s, data %0h", answer, record[slot].data);
      if (record[slot].resp === OKAY) answered_okay++;
      else answered_error++;
    end
    $display("reset_axi:   %s %s raised %s: %s, at fall %s, rst_core %s; %s", label,
             record[slot].write ? "write" : "read", relative(record[slot].raised, fall_time), moment,
             taken < 0.0 ? "-" : relative(taken, fall_time), taken < 0.0 ? "-" : relative(taken, core_reset_rise),
             answer);
  endtask

  // One trial
  // The fall lands a fraction of an aclk cycle after aclk edge -1, and the
  // transfer is raised at aclk edge OFFSET (edge 0 is the first after the fall).
  // With a second transfer, the first is raised before the fall and the second
  // at the first one's handshake, so that it waits while the first is in flight.
  realtime aclk_rise = 0.0;
  realtime fall_pll_phase;
  realtime fall_aclk_phase;

  always @(posedge aclk) aclk_rise = $realtime;

  task automatic run_trial(input bit write, input int offset, input bit second, input int length,
                           input real fraction, input real slip);
    realtime delay;
    realtime phase;
    int edges;
    trial++;

    // Move aclk against clk_pll while the port is idle
    wait (dut.core_ready === 1'b1 && rst_n === 1'b1);
    repeat (6) @(posedge aclk);
    aclk_slip_ns = slip;
    repeat (2) @(negedge aclk);
    clear_record(0);
    clear_record(1);
    fall_time = -1.0;

    // Drop rst_n after aclk edge -1, off the clk_pll edges
    @(posedge aclk);
    fork
      begin
        repeat (LEAD_EDGES - 1) @(posedge aclk);
        delay = fraction * ACLK_NS;
        phase = $realtime + delay - pll_rise;
        while (phase >= period_ns) phase -= period_ns;
        if (phase < 0.002 || phase > period_ns - 0.002) delay += 0.004;
        #(delay);
        rst_n = 1'b0;
        fall_time = $realtime;
        fall_pll_phase = $realtime - pll_rise;
        fall_aclk_phase = $realtime - aclk_rise;
        #(length * period_ns);
        rst_n = 1'b1;
      end

      // Raise the transfers
      begin
        repeat (LEAD_EDGES + offset) @(posedge aclk);
        run_transfer(0, write);
      end
      begin
        if (second) begin
          wait (record[0].taken >= 0.0 || record[0].done);
          if (record[0].taken >= 0.0) run_transfer(1, !write);
        end
      end
    join

    // Wait for the restore pass after this reset
    edges = 0;
    while (!(core_reset_rise > fall_time && core_ready_rise > core_reset_rise) && edges < RESPONSE_LIMIT) begin
      @(posedge aclk);
      edges++;
    end
    if (!(core_reset_rise > fall_time)) begin
      other_failures++;
      $display("reset_axi: FAIL trial %0d: rst_core did not rise after the fall", trial);
    end else if (!(core_ready_rise > core_reset_rise)) begin
      time_outs++;
      stop_trials = 1'b1;
      $display("reset_axi: FAIL trial %0d: core_ready did not rise within %0d aclk cycles", trial, RESPONSE_LIMIT);
    end

    $display("reset_axi: trial %0d: %s%s at aclk edge %0d, rst_n low for %0d clk_pll cycles from %.4f ns", trial,
             second ? "in flight, " : "", write ? "write" : "read", offset, length, fall_time);
    $display("reset_axi:   fall %.4f ns after aclk and %.4f ns after clk_pll, rst_core %s, core_ready %s",
             fall_aclk_phase, fall_pll_phase, relative(core_reset_rise, fall_time),
             relative(core_ready_rise, fall_time));
    report_transfer(0, second ? "first" : "the");
    if (second) report_transfer(1, "second");
    if (record[0].timed_out || record[1].timed_out) stop_trials = 1'b1;
  endtask

  // Power-up with both resets, one strobe, then frames with the port idle
  int trial_offsets [$];
  bit trial_seconds [$];

  initial begin
    int sweeps;
    int lengths [2];
    int count;
    real fraction;
    real slip;
    real limit_us;
    sweeps = 20;
    void'($value$plusargs("sweeps=%d", sweeps));
    lengths = '{SHORT_RESET, LONG_RESET};
    count = 0;

    // List the offsets of one sweep
    for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
      trial_offsets.push_back(offset);
      trial_seconds.push_back(1'b0);
    end
    for (int offset = -1; offset >= FIRST_OFFSET; offset--) begin
      trial_offsets.push_back(offset);
      trial_seconds.push_back(1'b0);
    end
    for (int lead = FIRST_LEAD; lead <= LAST_LEAD; lead++) begin
      trial_offsets.push_back(-lead);
      trial_seconds.push_back(1'b1);
    end

    limit_us = 20.0 + 1.0 * sweeps * 4 * trial_offsets.size();
    fork
      begin
        #(limit_us * 1000.0);
        $display("RESET-AXI FAIL watchdog: the run did not end within %0.0f us", limit_us);
        $error("watchdog");
        $finish;
      end
    join_none

    $display("reset_axi: clk_pll %.6f ns, aclk %.6f ns, %0d sweeps of %0d trials", period_ns, ACLK_NS, sweeps,
             4 * trial_offsets.size());
    fork
      begin
        repeat (POWER_UP_ARESET) @(posedge aclk);
        @(negedge aclk);
        aresetn = 1'b1;
        repeat (3) @(posedge aclk);
        outputs_known = 1'b1;
      end
    join_none
    repeat (POWER_UP_RESET) @(posedge clk_pll);
    @(negedge clk_pll);
    rst_n = 1'b1;
    wait (dut.core_ready === 1'b1);
    $display("reset_axi: power-up, restore pass ended at %.3f ns", $realtime);
    frames_on = 1'b1;
    repeat (120) @(posedge clk_pll);

    // Step the fall and aclk through quasi-random phases, trial by trial
    for (int sweep = 0; sweep < sweeps && !stop_trials; sweep++) begin
      foreach (lengths[k]) begin
        for (int kind = 0; kind < 2 && !stop_trials; kind++) begin
          foreach (trial_offsets[n]) begin
            if (stop_trials) break;
            fraction = 0.5 + count * 0.6180339887;
            fraction = 0.02 + 0.96 * (fraction - $floor(fraction));
            slip = 0.25 + count * 0.7548776662;
            slip = ACLK_NS * (slip - $floor(slip));
            count++;
            run_trial(kind == 0, trial_offsets[n], trial_seconds[n], lengths[k], fraction, slip);
          end
        end
      end
      if (!stop_trials)
        $display("reset_axi: sweep %0d of %0d done at %.1f ns, %0d trials, %0d transfers taken in reset", sweep + 1,
                 sweeps, $realtime, trial, taken_in_reset);
    end
    repeat (8) @(posedge aclk);

    $display("reset_axi: %0d trials, %0d transfers, %0d beats sent", trial, transfers, beats_sent);
    $display("reset_axi: taken before the fall %0d, after the fall and before rst_core %0d, after the restore pass %0d",
             taken_before_fall, taken_before_reset, taken_after_restore);
    $display("reset_axi: responses OKAY %0d, SLVERR %0d", answered_okay, answered_error);
    if (taken_in_reset + one_sided + time_outs + other_failures == 0 && !stop_trials) begin
      $display("RESET-AXI PASS %0d trials, %0d transfers, none taken in reset, none one-sided, no time-out", trial,
               transfers);
    end else begin
      $display("RESET-AXI FAIL %0d trials, %0d transfers, %0d taken in reset, %0d one-sided, %0d time-outs, %0d other",
               trial, transfers, taken_in_reset, one_sided, time_outs, other_failures);
      $error("reset and AXI test failed");
    end
    $finish;
  end

endmodule
