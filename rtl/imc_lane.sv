// Hidden lane

module imc_lane #(
  parameter int LANE = 0
) (
  input  logic               clk_core,
  input  logic               clk_train,
  input  logic               rst_core,

  // Tap bus column
  input  logic               col_valid,
  input  logic [3:0]         col_word,
  input  logic               col_bank,
  input  logic [29:0]        col_taps,

  // Forward results
  output logic               act_valid,
  output logic [7:0]         act,
  output logic [7:0]         deriv,
  output logic               term_valid,
  output logic [21:0]        term,

  // Training commands
  input  logic               cmd_master_read,
  input  logic               cmd_master_write,
  input  logic [3:0]         cmd_master_addr,
  input  logic               cmd_access,
  input  logic [4:0]         cmd_lane,
  input  logic               cmd_copy_write,
  input  logic [4:0]         cmd_copy_addr,
  input  logic [1:0]         cmd_lanereg_write,
  input  logic               cmd_restore,
  input  logic               cmd_load_word12,
  input  logic               cmd_load_delta,
  input  logic [1:0]         cmd_phase,
  input  logic               cmd_use_word12,
  input  logic [9:0]         error_i,
  input  logic [9:0]         error_q,
  input  logic [29:0]        tap_word,
  input  logic [3:0]         step,
  input  logic [31:0]        access_wdata,
  input  logic               access_half,
  input  logic               access_inject,
  input  logic [7:0]         pending_act,
  input  logic [7:0]         pending_deriv,
  output logic [45:0]        read_word,
  output logic               parity_bad
);

  // Copy macro read port
  logic        read_bank;
  logic        frame_read_bank;
  logic [4:0]  copy_raddr;
  logic [45:0] copy_rdata;

  // Copy macro write port and lane registers from the slice
  logic        copy_wen;
  logic [4:0]  copy_waddr;
  logic [45:0] copy_wdata;
  logic [44:0] word12_bank0;
  logic [44:0] word12_bank1;

  // Master macro port from the slice
  logic        master_ce;
  logic        master_we;
  logic [4:0]  master_addr;
  logic [45:0] master_wdata;
  logic [45:0] master_rdata;

  // Select the read bank, switching only at word 0
  assign read_bank = (col_word == 4'd0) ? col_bank : frame_read_bank;
  assign copy_raddr = {read_bank, col_word};

  always_ff @(posedge clk_core) begin
    if (col_valid) begin
      frame_read_bank <= read_bank;
    end
  end

  imc_regfile_copy u_copy (
    .wclk  (clk_train),
    .wen   (copy_wen),
    .waddr (copy_waddr),
    .wdata (copy_wdata),
    .rclk  (clk_core),
    .ren   (col_valid),
    .raddr (copy_raddr),
    .rdata (copy_rdata)
  );

  imc_sram_master u_master (
    .clk   (clk_train),
    .ce    (master_ce),
    .we    (master_we),
    .addr  (master_addr),
    .wdata (master_wdata),
    .rdata (master_rdata)
  );

  imc_lane_slice #(.LANE(LANE)) u_slice (
    .clk_train         (clk_train),
    .cmd_master_read   (cmd_master_read),
    .cmd_master_write  (cmd_master_write),
    .cmd_master_addr   (cmd_master_addr),
    .cmd_access        (cmd_access),
    .cmd_lane          (cmd_lane),
    .cmd_copy_write    (cmd_copy_write),
    .cmd_copy_addr     (cmd_copy_addr),
    .cmd_lanereg_write (cmd_lanereg_write),
    .cmd_restore       (cmd_restore),
    .cmd_load_word12   (cmd_load_word12),
    .cmd_load_delta    (cmd_load_delta),
    .cmd_phase         (cmd_phase),
    .cmd_use_word12    (cmd_use_word12),
    .error_i           (error_i),
    .error_q           (error_q),
    .tap_word          (tap_word),
    .step              (step),
    .access_wdata      (access_wdata),
    .access_half       (access_half),
    .access_inject     (access_inject),
    .pending_act       (pending_act),
    .pending_deriv     (pending_deriv),
    .master_ce         (master_ce),
    .master_we         (master_we),
    .master_addr       (master_addr),
    .master_wdata      (master_wdata),
    .master_rdata      (master_rdata),
    .copy_wen          (copy_wen),
    .copy_waddr        (copy_waddr),
    .copy_wdata        (copy_wdata),
    .word12_bank0      (word12_bank0),
    .word12_bank1      (word12_bank1),
    .read_word         (read_word),
    .parity_bad        (parity_bad)
  );

  // Word control beside the data, one set per stage
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic first_1;
  logic first_2;
  logic first_3;
  logic first_4;
  logic last_1;
  logic last_2;
  logic last_3;
  logic last_4;
  logic bank_1;
  logic bank_2;
  logic bank_3;
  logic bank_4;
  logic sum_done;
  logic resolve_done;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      sum_done <= 1'b0;
      resolve_done <= 1'b0;
      act_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      valid_1 <= col_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      sum_done <= valid_4 & last_4;
      resolve_done <= sum_done;
      act_valid <= resolve_done;
      term_valid <= act_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    first_1 <= (col_word == 4'd0);
    first_2 <= first_1;
    first_3 <= first_2;
    first_4 <= first_3;
    last_1 <= (col_word == 4'd11);
    last_2 <= last_1;
    last_3 <= last_2;
    last_4 <= last_3;
    bank_1 <= read_bank;
    bank_2 <= bank_1;
    bank_3 <= bank_2;
    bank_4 <= bank_3;
  end

  // Register the weight word to meet the column's delayed taps
  logic [44:0] weights_2;

  always_ff @(posedge clk_core) begin
    weights_2 <= copy_rdata[44:0];
  end

  // Stage 3: split each weight at bit 8 and form two short products.
  // The high product is a multiple of 256, so the product shifted right by 6
  // is exactly (high << 2) + (low >>> 6), with no carry lost in the shift.
  logic signed [16:0] product_high_3 [3];
  logic signed [17:0] product_low_3 [3];

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 3; s++) begin
      product_high_3[s] <= $signed(col_taps[10*s +: 10]) * $signed(weights_2[15*s+8 +: 7]);
      product_low_3[s] <= $signed(col_taps[10*s +: 10]) * $signed({1'b0, weights_2[15*s +: 8]});
    end
  end

  // Stage 4: compress the six partial terms to one carry-save pair
  function automatic logic [47:0] compress(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[22:0], 1'b0, sum};
  endfunction

  logic [23:0] partial [6];
  logic [47:0] level_1 [2];
  logic [47:0] level_2;
  logic [47:0] level_3;
  logic [23:0] products_sum_4;
  logic [23:0] products_carry_4;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      partial[2*s] = 24'(product_high_3[s] <<< 2);
      partial[2*s+1] = 24'(product_low_3[s] >>> 6);
    end
    level_1[0] = compress(partial[0], partial[1], partial[2]);
    level_1[1] = compress(partial[3], partial[4], partial[5]);
    level_2 = compress(level_1[0][23:0], level_1[0][47:24], level_1[1][23:0]);
    level_3 = compress(level_2[23:0], level_2[47:24], level_1[1][47:24]);
  end

  always_ff @(posedge clk_core) begin
    products_sum_4 <= level_3[23:0];
    products_carry_4 <= level_3[47:24];
  end

  // Accumulate: two adder levels close the loop in one cycle.
  // The pair is free-running between frames and cleared by word 0.
  logic [23:0] acc_sum;
  logic [23:0] acc_carry;
  logic [47:0] loop_1;
  logic [47:0] loop_2;

  assign loop_1 = compress(first_4 ? 24'd0 : acc_sum, first_4 ? 24'd0 : acc_carry, products_sum_4);
  assign loop_2 = compress(loop_1[23:0], loop_1[47:24], products_carry_4);

  always_ff @(posedge clk_core) begin
    acc_sum <= loop_2[23:0];
    acc_carry <= loop_2[47:24];
  end

  // Hold the frame's bank for the bias and output weights
  logic frame_bank;

  always_ff @(posedge clk_core) begin
    if (valid_4 & last_4) begin
      frame_bank <= bank_4;
    end
  end

  logic [44:0] word12;
  logic signed [14:0] bias;

  assign word12 = frame_bank ? word12_bank1 : word12_bank0;
  assign bias = word12[14:0];

  // Resolve the sum once per frame and add the bias
  logic [23:0] total;
  logic [9:0] hidden;

  assign total = acc_sum + acc_carry + {{2{bias[14]}}, bias, 7'd0};

  always_ff @(posedge clk_core) begin
    if (sum_done) begin
      hidden <= total[23:14];
    end
  end

  // Piecewise-linear tanh and its derivative
  logic [9:0] magnitude;
  logic [6:0] act_magnitude;
  logic [7:0] deriv_next;

  assign magnitude = hidden[9] ? -hidden : hidden;

  always_comb begin
    if (magnitude < 10'd64) begin
      act_magnitude = magnitude[6:0];
      deriv_next = 8'd128;
    end else if (magnitude < 10'd192) begin
      act_magnitude = 7'(10'd64 + ((magnitude - 10'd64) >> 1));
      deriv_next = 8'd64;
    end else begin
      act_magnitude = 7'd127;
      deriv_next = 8'd8;
    end
  end

  always_ff @(posedge clk_core) begin
    if (resolve_done) begin
      act <= hidden[9] ? -{1'b0, act_magnitude} : {1'b0, act_magnitude};
      deriv <= deriv_next;
    end
  end

  // Output terms, in-phase then quadrature through one multiplier
  logic [14:0] out_weight;

  always_ff @(posedge clk_core) begin
    if (resolve_done) begin
      out_weight <= word12[29:15];
    end else if (act_valid) begin
      out_weight <= word12[44:30];
    end
    if (act_valid | term_valid) begin
      term <= 22'($signed(act) * $signed(out_weight));
    end
  end

endmodule
