// Macro clock gate check

`timescale 1ns / 1ps

module imc_gate_port_check #(
  parameter string GROUP = "",
  parameter string SCOPE = "",
  parameter int    INDEX = 0,
  parameter string PIN = "",
  parameter bit    UNGATED = 1'b0
) (
  input  logic   clk_core,
  input  logic   reference_clock,
  input  logic   pin,
  input  logic   enable,
  input  logic   armed,
  output longint reference_edges,
  output longint enabled_edges,
  output longint passed_edges,
  output longint unknown_edges,
  output longint mismatches
);

  localparam int REPORTED = 5;

  // Count the rises of both clocks, and time the last rise of the pin
  longint  reference_rises = 0;
  longint  pin_rises = 0;
  longint  unknown_levels = 0;
  realtime pin_rise_time = 0.0;

  always @(posedge reference_clock) begin
    reference_rises <= reference_rises + 1;
  end

  always @(posedge pin) begin
    pin_rises <= pin_rises + 1;
    pin_rise_time <= $realtime;
  end

  // Count unknown levels of either clock, which a four-state start gives
  always @(pin or reference_clock) begin
    if ($isunknown({pin, reference_clock})) unknown_levels <= unknown_levels + 1;
  end

  // Sample before every clk_pll edge
  // The clocking block reads its inputs in the preponed region, so the enable
  // is the value that the macro sampled at that edge, whatever order the
  // simulator gives clk_core, the derived clocks and the registers behind them.
  clocking sample @(posedge clk_core);
    input enable;
    input reference_rises;
    input pin_rises;
    input pin_rise_time;
    input unknown_levels;
    input armed;
  endclocking

  // Judge each edge at the next one, when every rise that it caused is counted
  bit      started = 1'b0;
  longint  last_reference = 0;
  longint  last_pin = 0;
  longint  last_unknown = 0;
  logic    last_enable = 1'b0;
  bit      last_armed = 1'b0;
  realtime last_edge = 0.0;
  int      reported = 0;

  initial begin
    reference_edges = 0;
    enabled_edges = 0;
    passed_edges = 0;
    unknown_edges = 0;
    mismatches = 0;
  end

  always @(sample) begin
    longint reference_delta;
    longint pin_delta;
    bit     enabled;
    bit     expected;
    bit     on_time;
    bit     unknown;

    if (started) begin
      reference_delta = sample.reference_rises - last_reference;
      pin_delta = sample.pin_rises - last_pin;
      enabled = (last_enable === 1'b1);
      expected = (reference_delta == 1) && (UNGATED || enabled);
      on_time = (pin_delta == 0) || (sample.pin_rise_time == last_edge);
      unknown = (sample.unknown_levels != last_unknown) || (reference_delta != 0 && !UNGATED && $isunknown(last_enable));

      if (unknown) begin
        if (reference_delta != 0 || pin_delta != 0) unknown_edges++;
      end else begin
        reference_edges += reference_delta;
        passed_edges += pin_delta;
        if (reference_delta != 0 && enabled) enabled_edges++;
      end

      // Skip an edge whose enable or clocks are unknown until the first reset
      // has ended, and count it as a mismatch after that
      if (unknown ? last_armed : (reference_delta > 1 || pin_delta != longint'(expected) || !on_time)) begin
        mismatches++;
        if (reported < REPORTED) begin
          reported++;
          $display("gate check: MISMATCH %s %s[%0d]%s at the clk_pll edge of %0.3f ns: 1.2 clock rose %0d, enable %b, pin rose %0d%s",
                   GROUP, SCOPE, INDEX, PIN, last_edge, reference_delta, last_enable, pin_delta,
                   on_time ? "" : $sformatf(", last at %0.3f ns", sample.pin_rise_time));
        end
      end
    end

    started = 1'b1;
    last_reference = sample.reference_rises;
    last_pin = sample.pin_rises;
    last_unknown = sample.unknown_levels;
    last_enable = sample.enable;
    last_armed = sample.armed;
    last_edge = $realtime;
  end

endmodule

// A top of its own around the locked bench, because each check reads a
// u_clocking clock beside a macro deep in another unit, which a bind into one
// module could reach only by upward names.
module imc_gate_check;

  localparam int H = 16;
  localparam int COLS = 4;
  localparam int BANDS = 3;
  localparam int GROUPS = 6;
  localparam int PORTS = 3 * H + 2 * COLS + BANDS;

  // First port of each group in the counters, copy read at 0
  localparam int PENDING_WRITE = H;
  localparam int PENDING_READ = PENDING_WRITE + COLS;
  localparam int HISTORY = PENDING_READ + COLS;
  localparam int MASTER = HISTORY + BANDS;
  localparam int COPY_WRITE = MASTER + H;
  localparam string GROUP_NAMES [GROUPS] = '{"copy read", "pending write", "pending read", "history", "master", "copy write"};

  imc_tb bench ();

  // Arm the unknown-value check once the first reset has ended
  bit armed = 1'b0;

  clocking reset_sample @(posedge bench.dut.u_clocking.clk_core);
    input rst_core = bench.dut.u_clocking.rst_core;
  endclocking

  always @(reset_sample) begin
    if (reset_sample.rst_core === 1'b0) armed <= 1'b1;
  end

  // Counts per port, in group order
  longint reference_edges [PORTS];
  longint enabled_edges [PORTS];
  longint passed_edges [PORTS];
  longint unknown_edges [PORTS];
  longint mismatches [PORTS];

  // Lane ports: copy read, master, copy write
  for (genvar i = 0; i < H; i++) begin : g_lane
    imc_gate_port_check #(.GROUP("copy read"), .SCOPE("g_lane"), .INDEX(i), .PIN(".u_lane.u_copy rclk"), .UNGATED(1'b1)) u_copy_read (
      .clk_core        (bench.dut.u_clocking.clk_core),
      .reference_clock (bench.dut.u_clocking.clk_core),
      .pin             (bench.dut.g_lane[i].u_lane.u_copy.u_macro.rclk),
      .enable          (bench.dut.g_lane[i].u_lane.u_copy.u_macro.ren_in),
      .armed           (armed),
      .reference_edges (reference_edges[i]),
      .enabled_edges   (enabled_edges[i]),
      .passed_edges    (passed_edges[i]),
      .unknown_edges   (unknown_edges[i]),
      .mismatches      (mismatches[i])
    );

    imc_gate_port_check #(.GROUP("master"), .SCOPE("g_lane"), .INDEX(i), .PIN(".u_lane.u_master clk")) u_master (
      .clk_core        (bench.dut.u_clocking.clk_core),
      .reference_clock (bench.dut.u_clocking.clk_train_lane[i]),
      .pin             (bench.dut.g_lane[i].u_lane.u_master.u_macro.clk),
      .enable          (bench.dut.g_lane[i].u_lane.u_master.u_macro.ce_in),
      .armed           (armed),
      .reference_edges (reference_edges[MASTER + i]),
      .enabled_edges   (enabled_edges[MASTER + i]),
      .passed_edges    (passed_edges[MASTER + i]),
      .unknown_edges   (unknown_edges[MASTER + i]),
      .mismatches      (mismatches[MASTER + i])
    );

    imc_gate_port_check #(.GROUP("copy write"), .SCOPE("g_lane"), .INDEX(i), .PIN(".u_lane.u_copy wclk")) u_copy_write (
      .clk_core        (bench.dut.u_clocking.clk_core),
      .reference_clock (bench.dut.u_clocking.clk_train_lane[i]),
      .pin             (bench.dut.g_lane[i].u_lane.u_copy.u_macro.wclk),
      .enable          (bench.dut.g_lane[i].u_lane.u_copy.u_macro.wen_in),
      .armed           (armed),
      .reference_edges (reference_edges[COPY_WRITE + i]),
      .enabled_edges   (enabled_edges[COPY_WRITE + i]),
      .passed_edges    (passed_edges[COPY_WRITE + i]),
      .unknown_edges   (unknown_edges[COPY_WRITE + i]),
      .mismatches      (mismatches[COPY_WRITE + i])
    );
  end

  // Pending store ports: write on clk_pll, read on clk_half
  for (genvar k = 0; k < COLS; k++) begin : g_pending
    imc_gate_port_check #(.GROUP("pending write"), .SCOPE("u_training.u_pending.g_macro"), .INDEX(k), .PIN(".u_store wclk")) u_write (
      .clk_core        (bench.dut.u_clocking.clk_core),
      .reference_clock (bench.dut.u_clocking.clk_core),
      .pin             (bench.dut.u_training.u_pending.g_macro[k].u_store.u_macro.wclk),
      .enable          (bench.dut.u_training.u_pending.g_macro[k].u_store.u_macro.wen_in),
      .armed           (armed),
      .reference_edges (reference_edges[PENDING_WRITE + k]),
      .enabled_edges   (enabled_edges[PENDING_WRITE + k]),
      .passed_edges    (passed_edges[PENDING_WRITE + k]),
      .unknown_edges   (unknown_edges[PENDING_WRITE + k]),
      .mismatches      (mismatches[PENDING_WRITE + k])
    );

    imc_gate_port_check #(.GROUP("pending read"), .SCOPE("u_training.u_pending.g_macro"), .INDEX(k), .PIN(".u_store rclk")) u_read (
      .clk_core        (bench.dut.u_clocking.clk_core),
      .reference_clock (bench.dut.u_clocking.clk_half_east),
      .pin             (bench.dut.u_training.u_pending.g_macro[k].u_store.u_macro.rclk),
      .enable          (bench.dut.u_training.u_pending.g_macro[k].u_store.u_macro.ren_in),
      .armed           (armed),
      .reference_edges (reference_edges[PENDING_READ + k]),
      .enabled_edges   (enabled_edges[PENDING_READ + k]),
      .passed_edges    (passed_edges[PENDING_READ + k]),
      .unknown_edges   (unknown_edges[PENDING_READ + k]),
      .mismatches      (mismatches[PENDING_READ + k])
    );
  end

  // History macros on clk_s
  for (genvar b = 0; b < BANDS; b++) begin : g_band
    imc_gate_port_check #(.GROUP("history"), .SCOPE("u_frontend.g_band"), .INDEX(b), .PIN(".u_history clk")) u_history (
      .clk_core        (bench.dut.u_clocking.clk_core),
      .reference_clock (bench.dut.u_clocking.clk_s_west),
      .pin             (bench.dut.u_frontend.g_band[b].u_history.u_ram.clk),
      .enable          (bench.dut.u_frontend.g_band[b].u_history.u_ram.ce_in),
      .armed           (armed),
      .reference_edges (reference_edges[HISTORY + b]),
      .enabled_edges   (enabled_edges[HISTORY + b]),
      .passed_edges    (passed_edges[HISTORY + b]),
      .unknown_edges   (unknown_edges[HISTORY + b]),
      .mismatches      (mismatches[HISTORY + b])
    );
  end

  // Report each group, then the result
  function automatic int group_of(input int port);
    if (port < PENDING_WRITE) return 0;
    if (port < PENDING_READ) return 1;
    if (port < HISTORY) return 2;
    if (port < MASTER) return 3;
    if (port < COPY_WRITE) return 4;
    return 5;
  endfunction

  final begin
    longint group_reference [GROUPS];
    longint group_enabled [GROUPS];
    longint group_passed [GROUPS];
    longint group_unknown [GROUPS];
    longint group_mismatches [GROUPS];
    int     group_ports [GROUPS];
    longint total_mismatches;
    longint total_reference;
    string  test_name;

    for (int g = 0; g < GROUPS; g++) begin
      group_reference[g] = 0;
      group_enabled[g] = 0;
      group_passed[g] = 0;
      group_unknown[g] = 0;
      group_mismatches[g] = 0;
      group_ports[g] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      int g;
      g = group_of(port);
      group_ports[g]++;
      group_reference[g] += reference_edges[port];
      group_enabled[g] += enabled_edges[port];
      group_passed[g] += passed_edges[port];
      group_unknown[g] += unknown_edges[port];
      group_mismatches[g] += mismatches[port];
    end

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    $display("gate check: %-14s %5s %12s %12s %12s %8s %9s %10s", "group", "pins", "1.2 edges", "enabled", "passed",
             "ratio", "unknown", "mismatches");
    total_mismatches = 0;
    total_reference = 0;
    for (int g = 0; g < GROUPS; g++) begin
      real ratio;
      ratio = (group_reference[g] == 0) ? 0.0 : real'(group_passed[g]) / real'(group_reference[g]);
      $display("gate check: %-14s %5d %12d %12d %12d %8.5f %9d %10d", GROUP_NAMES[g], group_ports[g], group_reference[g],
               group_enabled[g], group_passed[g], ratio, group_unknown[g], group_mismatches[g]);
      total_mismatches += group_mismatches[g];
      total_reference += group_reference[g];
    end

    // Refuse a run in which no macro clock ran, since nothing was compared
    if (total_mismatches == 0 && total_reference > 0)
      $display("GATE CHECK PASS %s: %0d macro clock pins, every passed edge one at which the 1.2 port was enabled", test_name, PORTS);
    else
      $display("GATE CHECK FAIL %s: %0d mismatches over %0d macro clock pins", test_name, total_mismatches, PORTS);
  end

endmodule
