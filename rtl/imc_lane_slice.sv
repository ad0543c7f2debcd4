// Lane training slice

module imc_lane_slice #(
  parameter int LANE = 0
) (
  input  logic        clk_train,

  // Commands from the training engine
  input  logic        cmd_master_read,
  input  logic        cmd_master_write,
  input  logic [3:0]  cmd_master_addr,
  input  logic        cmd_access,
  input  logic [4:0]  cmd_lane,
  input  logic        cmd_copy_write,
  input  logic [4:0]  cmd_copy_addr,
  input  logic [1:0]  cmd_lanereg_write,
  input  logic        cmd_restore,
  input  logic        cmd_load_word12,
  input  logic        cmd_load_delta,
  input  logic [1:0]  cmd_phase,
  input  logic        cmd_use_word12,

  // Broadcast operands
  input  logic [9:0]  error_i,
  input  logic [9:0]  error_q,
  input  logic [29:0] tap_word,
  input  logic [3:0]  step,
  input  logic [31:0] access_wdata,
  input  logic        access_half,
  input  logic        access_inject,
  input  logic [7:0]  pending_act,
  input  logic [7:0]  pending_deriv,

  // Master macro
  output logic        master_ce,
  output logic        master_we,
  output logic [4:0]  master_addr,
  output logic [45:0] master_wdata,
  input  logic [45:0] master_rdata,

  // Copy macro write port and lane registers
  output logic        copy_wen,
  output logic [4:0]  copy_waddr,
  output logic [45:0] copy_wdata,
  output logic [44:0] word12_bank0,
  output logic [44:0] word12_bank1,

  // Register read-back
  output logic [45:0] read_word,
  output logic        parity_bad
);

  localparam logic [1:0] PHASE_ERROR = 2'd0;
  localparam logic [1:0] PHASE_DELTA = 2'd1;
  localparam logic [1:0] PHASE_WORD = 2'd2;
  localparam logic [1:0] PHASE_OUTPUT = 2'd3;

  function automatic logic [9:0] sat10(input logic signed [25:0] value);
    if (value > 26'sd511) begin
      return 10'h1ff;
    end else if (value < -26'sd512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

  function automatic logic [14:0] sat15(input logic signed [25:0] value);
    if (value > 26'sd16383) begin
      return 15'h3fff;
    end else if (value < -26'sd16384) begin
      return 15'h4000;
    end
    return value[14:0];
  endfunction

  logic        selected;
  logic [45:0] read_q;
  logic [44:0] word12_q;
  logic [44:0] merged;
  logic [45:0] write_q;

  // Drive the master port
  assign selected = !cmd_access || (cmd_lane == 5'(LANE));
  assign master_ce = (cmd_master_read | cmd_master_write) & selected;
  assign master_we = cmd_master_write;
  assign master_addr = {1'b0, cmd_master_addr};

  // Merge a register write into the word read the cycle before
  assign merged = access_half ? {access_wdata[14:0], master_rdata[29:0]}
                              : {master_rdata[44:30], access_wdata[30:16], access_wdata[14:0]};
  assign master_wdata = cmd_access ? {(^merged) ^ access_inject, merged} : write_q;

  // Drive the copy port, from the read word during a restore
  assign copy_wen = cmd_copy_write;
  assign copy_waddr = cmd_copy_addr;
  assign copy_wdata = cmd_restore ? read_q : write_q;

  // Capture every read and check its parity
  always_ff @(posedge clk_train) begin
    read_q <= master_rdata;
    parity_bad <= ^master_rdata;
    if (cmd_load_word12) begin
      word12_q <= master_rdata[44:0];
    end
  end

  assign read_word = read_q;

  // Lane registers for word 12, one per bank
  always_ff @(posedge clk_train) begin
    if (cmd_lanereg_write[0]) begin
      word12_bank0 <= cmd_restore ? read_q[44:0] : write_q[44:0];
    end
    if (cmd_lanereg_write[1]) begin
      word12_bank1 <= cmd_restore ? read_q[44:0] : write_q[44:0];
    end
  end

  // Select the multiplier operands for the step
  logic signed [9:0]  operand_a [3];
  logic signed [14:0] operand_b [3];
  logic signed [24:0] product [3];
  logic signed [24:0] product_q [3];
  logic signed [9:0]  delta_q;
  logic signed [9:0]  hidden_error_q;

  always_comb begin
    operand_a[0] = $signed(error_i);
    operand_b[0] = $signed(word12_q[29:15]);
    operand_a[1] = $signed(error_q);
    operand_b[1] = $signed(word12_q[44:30]);
    operand_a[2] = '0;
    operand_b[2] = '0;
    case (cmd_phase)
      PHASE_ERROR: begin
      end
      PHASE_DELTA: begin
        operand_a[0] = hidden_error_q;
        operand_b[0] = $signed({7'd0, pending_deriv});
      end
      PHASE_WORD: begin
        for (int s = 0; s < 3; s++) begin
          operand_a[s] = delta_q;
          operand_b[s] = 15'($signed(tap_word[10*s +: 10]));
        end
      end
      PHASE_OUTPUT: begin
        operand_a[0] = delta_q;
        operand_b[0] = 15'sd64;
        operand_a[1] = $signed(error_i);
        operand_b[1] = 15'($signed(pending_act));
        operand_a[2] = $signed(error_q);
        operand_b[2] = 15'($signed(pending_act));
      end
    endcase
    for (int s = 0; s < 3; s++) begin
      product[s] = operand_a[s] * operand_b[s];
    end
  end

  always_ff @(posedge clk_train) begin
    for (int s = 0; s < 3; s++) begin
      product_q[s] <= product[s];
    end
    hidden_error_q <= sat10(26'(product_q[0] + product_q[1]) >>> 14);
    if (cmd_load_delta) begin
      delta_q <= (cmd_phase == PHASE_DELTA) ? 10'(product[0] >>> 7) : '0;
    end
  end

  // Apply the scaled gradients to the three weights of the word
  logic [44:0] old_word;
  logic [44:0] new_word;

  assign old_word = cmd_use_word12 ? word12_q : read_q[44:0];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      new_word[15*s +: 15] = sat15(26'($signed(old_word[15*s +: 15])) - 26'(product_q[s] >>> step));
    end
  end

  always_ff @(posedge clk_train) begin
    write_q <= {^new_word, new_word};
  end

endmodule
