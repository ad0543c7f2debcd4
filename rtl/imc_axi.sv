// AXI4-Lite slave and its crossing to clk_half

module imc_axi (
  input  logic        clk_axi,
  input  logic        rst_axi,
  input  logic        clk_half,
  input  logic        rst_core,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        core_ready,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // Synchronize the handshake
  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic        transfer_write;
  logic [11:0] transfer_addr;
  logic [31:0] transfer_wdata;
  logic [31:0] response_data;
  logic        response_error;

  imc_sync u_sync_core_ready (
    .clk (clk_axi),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  imc_sync u_sync_acknowledge (
    .clk (clk_axi),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  imc_sync u_sync_request (
    .clk (clk_half),
    .d   (request),
    .q   (request_sync)
  );

  // Offer a transfer, writes first
  // The ready outputs come from registers, because the port budgets leave no room
  // for a path from a valid input to a ready output within one aclk cycle.
  logic idle;
  logic write_waiting;
  logic offer_write;
  logic offer_read;
  logic write_taken;
  logic read_taken;

  assign idle = ~offer_write & ~offer_read & ~request & ~acknowledge_sync & ~s_axi_bvalid & ~s_axi_rvalid;
  assign write_waiting = s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge clk_axi) begin
    if (rst_axi) begin
      offer_write <= 1'b0;
      offer_read <= 1'b0;
    end else begin
      offer_write <= idle & core_ready_sync & write_waiting;
      offer_read <= idle & core_ready_sync & s_axi_arvalid & ~write_waiting;
    end
  end

  assign s_axi_awready = offer_write & core_ready_sync & ~rst_axi;
  assign s_axi_wready = offer_write & core_ready_sync & ~rst_axi;
  assign s_axi_arready = offer_read & core_ready_sync & ~rst_axi;
  assign write_taken = s_axi_awready & write_waiting;
  assign read_taken = s_axi_arready & s_axi_arvalid;

  // Raise the request
  always_ff @(posedge clk_axi) begin
    if (rst_axi) begin
      request <= 1'b0;
    end else if (write_taken | read_taken) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (write_taken) begin
      transfer_write <= 1'b1;
      transfer_addr <= s_axi_awaddr;
      transfer_wdata <= s_axi_wdata;
    end else if (read_taken) begin
      transfer_write <= 1'b0;
      transfer_addr <= s_axi_araddr;
    end
  end

  // Return the response
  logic answered;

  assign answered = request & acknowledge_sync;

  always_ff @(posedge clk_axi) begin
    if (rst_axi) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (answered & transfer_write) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (answered & ~transfer_write) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (answered) begin
      s_axi_bresp <= {response_error, 1'b0};
      s_axi_rresp <= {response_error, 1'b0};
      s_axi_rdata <= response_data;
    end
  end

  // Serve the request on clk_half
  // A request is forwarded only once the line has been seen low since the core's
  // reset. One that is still high from before, or that arrives during the reset,
  // is answered with SLVERR, so the register side never waits for it.
  logic armed;
  logic busy;
  logic cancelled;
  logic finished;
  logic answer;
  logic refuse;
  logic forward;

  assign finished = busy & reg_done;
  assign answer = finished & request_sync & ~cancelled;
  assign refuse = ~busy & ~acknowledge & request_sync & ~armed;
  assign forward = ~rst_core & armed & request_sync & ~busy & ~acknowledge;

  always_ff @(posedge clk_half) begin
    if (rst_core) begin
      armed <= 1'b0;
    end else if (~request_sync) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst_core | finished) begin
      busy <= 1'b0;
    end else if (forward) begin
      busy <= 1'b1;
    end
  end

  // Note a request dropped by aresetn, so that its late answer is not taken for
  // the next transfer.
  always_ff @(posedge clk_half) begin
    if (rst_core | forward) begin
      cancelled <= 1'b0;
    end else if (busy & ~request_sync) begin
      cancelled <= 1'b1;
    end
  end

  always_ff @(posedge clk_half) begin
    if (answer | refuse) begin
      acknowledge <= 1'b1;
    end else if (~request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk_half) begin
    if (answer) begin
      response_data <= reg_rdata;
      response_error <= reg_error;
    end else if (refuse) begin
      response_data <= 32'd0;
      response_error <= 1'b1;
    end
  end

  always_ff @(posedge clk_half) begin
    reg_req <= forward;
  end

  always_ff @(posedge clk_half) begin
    if (forward) begin
      reg_write <= transfer_write;
      reg_addr <= transfer_addr;
      reg_wdata <= transfer_wdata;
    end
  end

endmodule
