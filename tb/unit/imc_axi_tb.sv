// AXI crossing unit testbench

`timescale 1ns / 1ps

module imc_axi_tb;

  localparam real ACLK_NS = 1.356336;
  localparam int TIMEOUT = 2000;
  localparam logic [11:0] ERROR_ADDRESS = 12'hFFC;

  logic        clk_axi = 1'b0;
  logic        rst_axi = 1'b1;
  logic        clk_half = 1'b0;
  logic        rst_core = 1'b1;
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
  logic        core_ready;
  wire         reg_req;
  wire         reg_write;
  wire  [11:0] reg_addr;
  wire  [31:0] reg_wdata;
  logic        reg_done = 1'b0;
  logic [31:0] reg_rdata = '0;
  logic        reg_error = 1'b0;

  imc_axi dut (.*);

  real period_ns = 0.678168;
  int failures = 0;
  int transfers = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.2113;
    forever #(period_ns) clk_half = ~clk_half;
  end

  initial forever #(ACLK_NS / 2.0) clk_axi = ~clk_axi;

  task automatic fail(input string reason);
    failures++;
    $display("BENCH FAIL imc_axi: %s (time %0t)", reason, $realtime);
    $error("%s", reason);
    $finish;
  endtask

  // Responder of the register block: a transfer is carried out when reg_done pulses
  logic [31:0] registers [0:1023];
  int latency = 2;
  int restore_cycles = 0;
  bit pending = 1'b0;
  int countdown;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  int carried_out = 0;
  int requests = 0;

  assign core_ready = !rst_core && restore_cycles == 0;

  always @(posedge clk_half) begin
    reg_done <= 1'b0;
    if (rst_core) begin
      pending = 1'b0;
      restore_cycles = 6;
    end else begin
      if (restore_cycles > 0) restore_cycles--;
      if (reg_req) begin
        if (pending) fail("a second request before the first was answered");
        if (restore_cycles > 0) fail("a request during the restore");
        requests++;
        pending = 1'b1;
        countdown = latency;
        held_write = reg_write;
        held_addr = reg_addr;
        held_wdata = reg_wdata;
      end else if (pending) begin
        if (countdown == 0) begin
          pending = 1'b0;
          carried_out++;
          reg_done <= 1'b1;
          reg_error <= held_addr == ERROR_ADDRESS;
          if (held_write) begin
            registers[held_addr[11:2]] = held_wdata;
            reg_rdata <= $urandom;
          end else begin
            reg_rdata <= registers[held_addr[11:2]];
          end
        end else begin
          countdown--;
        end
      end
    end
  end

  // Master
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp,
                           output bit cut);
    int cycles = 0;
    cut = 1'b0;
    resp = 2'bxx;
    @(negedge clk_axi);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    do begin
      @(posedge clk_axi);
      if (rst_axi) begin
        cut = 1'b1;
        return;
      end
      if (++cycles > TIMEOUT) fail($sformatf("write to %h not taken", addr));
    end while (!(s_axi_awready && s_axi_wready));
    @(negedge clk_axi);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do begin
      @(posedge clk_axi);
      if (rst_axi) begin
        cut = 1'b1;
        return;
      end
      if (++cycles > TIMEOUT) fail($sformatf("write to %h got no response", addr));
    end while (!s_axi_bvalid);
    resp = s_axi_bresp;
    transfers++;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit cut);
    int cycles = 0;
    cut = 1'b0;
    resp = 2'bxx;
    @(negedge clk_axi);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    do begin
      @(posedge clk_axi);
      if (rst_axi) begin
        cut = 1'b1;
        return;
      end
      if (++cycles > TIMEOUT) fail($sformatf("read of %h not taken", addr));
    end while (!s_axi_arready);
    @(negedge clk_axi);
    s_axi_arvalid = 1'b0;
    do begin
      @(posedge clk_axi);
      if (rst_axi) begin
        cut = 1'b1;
        return;
      end
      if (++cycles > TIMEOUT) fail($sformatf("read of %h got no response", addr));
    end while (!s_axi_rvalid);
    data = s_axi_rdata;
    resp = s_axi_rresp;
    transfers++;
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expect_data);
    logic [31:0] data;
    logic [1:0] resp;
    bit cut;
    axi_read(addr, data, resp, cut);
    if (cut || resp !== 2'b00 || data !== expect_data)
      fail($sformatf("read of %h gave %h (response %0d), expected %h", addr, data, resp, expect_data));
  endtask

  // Reset of one side, from the falling edge of its own clock
  task automatic pulse_core_reset(input int length);
    @(negedge clk_half);
    rst_core = 1'b1;
    repeat (length) @(negedge clk_half);
    rst_core = 1'b0;
  endtask

  task automatic pulse_axi_reset(input int length);
    @(negedge clk_axi);
    rst_axi = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (length) @(negedge clk_axi);
    rst_axi = 1'b0;
  endtask

  // Monitor: readies low in reset, one response per request taken
  int axi_reset_cycles = 0;
  int core_down_cycles = 0;
  int writes_open = 0;
  int reads_open = 0;

  always @(posedge clk_axi) begin
    axi_reset_cycles = rst_axi ? axi_reset_cycles + 1 : 0;
    core_down_cycles = core_ready ? 0 : core_down_cycles + 1;
    if (rst_axi) begin
      writes_open = 0;
      reads_open = 0;
    end
    if (axi_reset_cycles >= 2) begin
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1) fail("a ready is high in reset");
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) fail("a response in reset");
    end else if (!rst_axi) begin
      if (s_axi_awready !== s_axi_wready) fail("AWREADY and WREADY differ");
      if (core_down_cycles >= 3 && (s_axi_awready || s_axi_arready))
        fail("a ready is high while the core side is down");
      if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) fail("AWREADY without both valids");
      if (s_axi_awvalid && s_axi_awready) writes_open++;
      if (s_axi_arvalid && s_axi_arready) reads_open++;
      if (writes_open + reads_open > 1) fail("more than one transfer taken at a time");
      if (s_axi_bvalid && s_axi_bready) begin
        if (writes_open == 0) fail("BVALID with no write open");
        else writes_open--;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (reads_open == 0) fail("RVALID with no read open");
        else reads_open--;
      end
    end
  end

  // Runs
  initial begin
    logic [31:0] data;
    logic [1:0] resp;
    bit cut;
    int write_cycles;
    logic [31:0] known;
    logic [31:0] value;
    realtime start;

    $display("bench: imc_axi, clk_half %0.6f ns, aclk %0.6f ns", 2 * period_ns, ACLK_NS);
    for (int k = 0; k < 1024; k++) registers[k] = 32'(k * 32'h01010101);
    repeat (4) @(negedge clk_axi);
    rst_axi = 1'b0;
    repeat (3) @(negedge clk_half);
    rst_core = 1'b0;

    // Writes and reads at random responder latencies, and the error response
    for (int k = 0; k < 40; k++) begin
      latency = $urandom % 12;
      value = $urandom;
      axi_write(12'(4 * (k + 16)), value, resp, cut);
      if (cut || resp !== 2'b00) fail("write not answered OKAY");
      check_read(12'(4 * (k + 16)), value);
    end
    axi_write(ERROR_ADDRESS, 32'h5, resp, cut);
    if (resp !== 2'b10) fail("error of the register block not returned on a write");
    axi_read(ERROR_ADDRESS, data, resp, cut);
    if (resp !== 2'b10) fail("error of the register block not returned on a read");
    $display("bench: transfers at responder latencies 0 to 11: done");

    // A write and a read offered together: the write goes first
    latency = 3;
    @(negedge clk_axi);
    s_axi_araddr = 12'h040;
    s_axi_arvalid = 1'b1;
    s_axi_awaddr = 12'h040;
    s_axi_wdata = 32'hCAFE_0001;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    fork
      begin
        wait (s_axi_awready === 1'b1 || s_axi_arready === 1'b1);
        if (s_axi_arready === 1'b1) fail("a read taken before a waiting write");
      end
    join
    @(posedge clk_axi);
    @(negedge clk_axi);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    wait (s_axi_bvalid === 1'b1);
    wait (s_axi_arready === 1'b1);
    @(posedge clk_axi);
    @(negedge clk_axi);
    s_axi_arvalid = 1'b0;
    wait (s_axi_rvalid === 1'b1);
    if (s_axi_rdata !== 32'hCAFE_0001) fail("the read did not see the write taken before it");
    @(negedge clk_axi);
    $display("bench: write before a waiting read: done");

    // Length of a write, for the reset sweeps
    latency = 4;
    start = $realtime;
    axi_write(12'h100, 32'h1, resp, cut);
    write_cycles = int'(($realtime - start) / ACLK_NS) + 2;
    known = 32'h1;
    $display("bench: a write takes %0d aclk cycles", write_cycles);

    // rst_core at every clk_half cycle of a write: carried out exactly when answered OKAY
    for (int step = 0; step <= write_cycles + 2; step++) begin
      value = 32'h1000 + step;
      fork
        axi_write(12'h100, value, resp, cut);
        begin
          repeat (step) @(negedge clk_half);
          pulse_core_reset(3);
        end
      join
      if (cut) fail("rst_core alone cut off a write");
      if ((resp === 2'b00) != (registers[64] === value))
        fail($sformatf("rst_core at step %0d: response %0d, but the write %s carried out", step, resp,
                       registers[64] === value ? "was" : "was not"));
      wait (core_ready);
      if (registers[64] === value) known = value;
      check_read(12'h100, known);
    end
    $display("bench: rst_core at every cycle of a write: done");

    // rst_axi at every aclk cycle of a write, and a transfer in the first cycle after it
    for (int step = 0; step <= write_cycles + 2; step++) begin
      value = 32'h2000 + step;
      fork
        axi_write(12'h100, value, resp, cut);
        begin
          repeat (step) @(negedge clk_axi);
          pulse_axi_reset(3);
        end
      join
      if (!cut && resp !== 2'b00) fail($sformatf("rst_axi at step %0d: write answered %0d", step, resp));
      wait (!rst_axi);
      @(posedge clk_axi);
      axi_read(12'h100, data, resp, cut);
      if (cut || resp !== 2'b00) fail($sformatf("read in the first cycle after rst_axi: response %0d", resp));
      if (data !== registers[64]) fail($sformatf("read after rst_axi gave %h, the register holds %h", data, registers[64]));
      known = registers[64];
    end
    $display("bench: rst_axi at every cycle of a write: done");

    // Both at once
    for (int step = 0; step <= write_cycles + 2; step++) begin
      value = 32'h3000 + step;
      fork
        axi_write(12'h100, value, resp, cut);
        begin
          repeat (step) @(negedge clk_axi);
          fork
            pulse_axi_reset(3);
            pulse_core_reset(3);
          join
        end
      join
      wait (!rst_axi && core_ready);
      @(posedge clk_axi);
      check_read(12'h100, registers[64]);
    end
    $display("bench: both resets at every cycle of a write: done");

    $display("bench: %0d transfers, %0d requests carried out", transfers, carried_out);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #100000;
    fail("watchdog");
  end

endmodule
