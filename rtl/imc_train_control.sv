// Training sequencer and register block

module imc_train_control #(
  parameter int H = 16
) (
  input  logic               clk_half,
  input  logic               rst_core,

  // Register requests
  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [11:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_done,
  output logic [31:0]        reg_rdata,
  output logic               reg_error,
  output logic               core_ready,

  // Observation and frame state
  input  logic               rx_toggle,
  input  logic               beat_taken,
  input  logic               frame_closed,
  input  logic [7:0]         frame_number,
  input  logic [8:0]         frames_closed,
  input  logic               taps_valid,
  input  logic [7:0]         taps_frame,
  output logic               delay_written,

  // Settings
  output logic [7:0]         loop_delay,
  output logic [31:0]        out_bias,
  output logic               cancel_enable,

  // Pass state
  output logic               train_open,
  output logic               active_bank,
  output logic               pass_update,
  output logic [7:0]         update_frame,
  output logic               error_capture,
  output logic               error_load,
  output logic               pending_read_low,
  output logic               pending_read_high,

  // Commands to the lane slices
  output logic               cmd_master_read,
  output logic               cmd_master_write,
  output logic [3:0]         cmd_master_addr,
  output logic               cmd_access,
  output logic [4:0]         cmd_lane,
  output logic               cmd_copy_write,
  output logic [4:0]         cmd_copy_addr,
  output logic [1:0]         cmd_lanereg_write,
  output logic               cmd_restore,
  output logic               cmd_load_word12,
  output logic               cmd_load_delta,
  output logic [1:0]         cmd_phase,
  output logic               cmd_use_word12,
  output logic [3:0]         step,
  output logic               access_half,
  output logic               access_inject,

  // Lane read-back
  input  logic [H-1:0]       parity_bad,
  input  logic [H-1:0][45:0] read_word
);

  localparam logic [1:0] PASS_NONE = 2'd0;
  localparam logic [1:0] PASS_RESTORE = 2'd1;
  localparam logic [1:0] PASS_UPDATE = 2'd2;
  localparam logic [1:0] PASS_COMMIT = 2'd3;

  // Last step of the restore pass, and the update step before the bank swap
  localparam logic [5:0] RESTORE_LAST = 6'd28;
  localparam logic [5:0] SWAP_STEP = 6'd39;

  localparam logic [1:0] PHASE_ERROR = 2'd0;
  localparam logic [1:0] PHASE_DELTA = 2'd1;
  localparam logic [1:0] PHASE_WORD = 2'd2;
  localparam logic [1:0] PHASE_OUTPUT = 2'd3;

  localparam logic [2:0] ACCESS_IDLE = 3'd0;
  localparam logic [2:0] ACCESS_WAIT = 3'd1;
  localparam logic [2:0] ACCESS_READ = 3'd2;
  localparam logic [2:0] ACCESS_WRITE = 3'd3;
  localparam logic [2:0] ACCESS_DONE = 3'd4;

  logic [1:0]  pass_kind;
  logic [1:0]  pass_kind_next;
  logic [5:0]  pass_step;
  logic [5:0]  pass_step_next;
  logic [2:0]  access_state;
  logic [2:0]  access_state_next;
  logic        rx_seen;
  logic        update_start;
  logic        commit_start;
  logic        train_en;
  logic        bank_swap;
  logic [3:0]  control_step;
  logic        parity_inject;
  logic [15:0] updates;
  logic [15:0] parity_count;

  // Decode the request
  logic        is_weight;
  logic [4:0]  weight_lane;
  logic [3:0]  weight_word;
  logic        weight_valid;
  logic        is_commit;
  logic        is_delay_write;
  logic        register_ready;
  logic [$clog2(H)-1:0] lane_index;

  assign is_weight = reg_addr[11];
  assign weight_lane = {1'b0, reg_addr[10:7]};
  assign lane_index = weight_lane[$clog2(H)-1:0];
  assign weight_word = reg_addr[6:3];
  assign weight_valid = (weight_word <= 4'd12) && (int'(weight_lane) < H);
  assign is_commit = !is_weight && reg_write && (reg_addr[10:2] == 9'd3) && reg_wdata[0];
  assign is_delay_write = !is_weight && reg_write && (reg_addr[10:2] == 9'd1);

  // Accept an observation beat of a training frame whose taps were fetched.
  // After a change of the loop delay the fetched taps can belong to another
  // frame, and the beat is then dropped rather than trained with them.
  logic [7:0] beat_frame;
  logic       beat_training;

  assign beat_frame = frame_number - loop_delay;
  assign beat_training = (beat_frame[2:0] == 3'd0) && (frames_closed >= 9'(loop_delay) + 9'd9)
                         && taps_valid && (taps_frame == beat_frame);
  assign update_start = (rx_toggle != rx_seen) && (frame_closed || !beat_taken) && beat_training
                        && train_en && (pass_kind == PASS_NONE);
  assign commit_start = (access_state == ACCESS_WAIT) && is_commit && (pass_kind == PASS_NONE) && !update_start;

  assign delay_written = (access_state == ACCESS_WAIT) && is_delay_write && register_ready;

  // A commit answers when its pass starts. A loop delay write waits for a
  // running pass to end, so that no fetch under the new delay can replace
  // the taps that an update is still reading.
  always_comb begin
    if (is_commit) begin
      register_ready = commit_start;
    end else if (is_delay_write) begin
      register_ready = (pass_kind_next == PASS_NONE);
    end else begin
      register_ready = 1'b1;
    end
  end

  // Step the pass
  always_comb begin
    pass_kind_next = pass_kind;
    pass_step_next = pass_step + 6'd1;
    bank_swap = 1'b0;
    case (pass_kind)
      PASS_NONE: begin
        pass_step_next = 6'd0;
        if (update_start) begin
          pass_kind_next = PASS_UPDATE;
          pass_step_next = 6'd1;
        end else if (commit_start) begin
          pass_kind_next = PASS_COMMIT;
          pass_step_next = 6'd1;
        end
      end
      PASS_RESTORE: begin
        if (pass_step == RESTORE_LAST) begin
          pass_kind_next = PASS_NONE;
          pass_step_next = 6'd0;
        end
      end
      default: begin
        if (pass_step == SWAP_STEP) begin
          pass_kind_next = PASS_NONE;
          pass_step_next = 6'd0;
          bank_swap = 1'b1;
        end
      end
    endcase
  end

  // Step a register or weight access
  always_comb begin
    access_state_next = access_state;
    case (access_state)
      ACCESS_IDLE: begin
        if (reg_req) begin
          access_state_next = ACCESS_WAIT;
        end
      end
      ACCESS_WAIT: begin
        if (!is_weight) begin
          if (register_ready) begin
            access_state_next = ACCESS_IDLE;
          end
        end else if (!weight_valid) begin
          access_state_next = ACCESS_IDLE;
        end else if (pass_kind_next == PASS_NONE) begin
          access_state_next = ACCESS_READ;
        end
      end
      ACCESS_READ: begin
        access_state_next = ACCESS_WRITE;
      end
      ACCESS_WRITE: begin
        access_state_next = reg_write ? ACCESS_IDLE : ACCESS_DONE;
      end
      default: begin
        access_state_next = ACCESS_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_half) begin
    if (rst_core) begin
      pass_kind <= PASS_RESTORE;
      pass_step <= 6'd0;
      access_state <= ACCESS_IDLE;
      rx_seen <= 1'b0;
      active_bank <= 1'b0;
      core_ready <= 1'b0;
      train_open <= 1'b1;
      updates <= 16'd0;
    end else begin
      pass_kind <= pass_kind_next;
      pass_step <= pass_step_next;
      access_state <= access_state_next;
      rx_seen <= rx_toggle;
      if (bank_swap) begin
        active_bank <= !active_bank;
      end
      if (pass_kind == PASS_RESTORE && pass_kind_next == PASS_NONE) begin
        core_ready <= 1'b1;
      end
      train_open <= (pass_kind_next != PASS_NONE) || (access_state_next != ACCESS_IDLE);
      if (bank_swap && pass_kind == PASS_UPDATE) begin
        updates <= updates + 16'd1;
      end
    end
  end

  // Latch the frame and step size of an update
  always_ff @(posedge clk_half) begin
    if (update_start | commit_start) begin
      update_frame <= beat_frame;
      step <= control_step;
    end
  end

  assign pass_update = (pass_kind == PASS_UPDATE);

  // Decode the commands for the next edge from the next step.
  // An update reads word 12 at step 3 and word w at step 7 + 2w, and writes
  // word w at step 10 + 2w and word 12 at step 34; the swap is at step 40.
  // The restore reads word w at step 2 + 2w and writes bank 0 and bank 1 of it
  // at the next two odd and even steps.
  logic [5:0] s;
  logic [5:0] word_read;
  logic [5:0] word_write;
  logic [5:0] restore_copy;
  logic       sweep;

  assign s = pass_step_next;
  assign sweep = (pass_kind_next == PASS_UPDATE) || (pass_kind_next == PASS_COMMIT);
  assign word_read = (s - 6'd6) >> 1;
  assign word_write = (s - 6'd9) >> 1;
  assign restore_copy = s - 6'd3;

  always_ff @(posedge clk_half) begin
    if (rst_core) begin
      cmd_master_read <= 1'b0;
      cmd_master_write <= 1'b0;
      cmd_master_addr <= 4'd0;
      cmd_access <= 1'b0;
      cmd_lane <= 5'd0;
      cmd_copy_write <= 1'b0;
      cmd_copy_addr <= 5'd0;
      cmd_lanereg_write <= 2'd0;
      cmd_restore <= 1'b0;
      cmd_load_word12 <= 1'b0;
      cmd_load_delta <= 1'b0;
      cmd_phase <= PHASE_ERROR;
      cmd_use_word12 <= 1'b0;
      error_capture <= 1'b0;
      error_load <= 1'b0;
      pending_read_low <= 1'b0;
      pending_read_high <= 1'b0;
    end else begin
      cmd_master_read <= 1'b0;
      cmd_master_write <= 1'b0;
      cmd_master_addr <= 4'd0;
      cmd_access <= 1'b0;
      cmd_lane <= weight_lane;
      cmd_copy_write <= 1'b0;
      cmd_copy_addr <= 5'd0;
      cmd_lanereg_write <= 2'd0;
      cmd_restore <= (pass_kind_next == PASS_RESTORE);
      cmd_load_word12 <= 1'b0;
      cmd_load_delta <= 1'b0;
      cmd_phase <= PHASE_ERROR;
      cmd_use_word12 <= 1'b0;
      error_capture <= 1'b0;
      error_load <= 1'b0;
      pending_read_low <= 1'b0;
      pending_read_high <= 1'b0;

      if (sweep) begin
        error_capture <= (s == 6'd1);
        error_load <= (s == 6'd2);
        pending_read_high <= (s == 6'd1) && (pass_kind_next == PASS_UPDATE);
        pending_read_low <= (s == 6'd2) && (pass_kind_next == PASS_UPDATE);
        if (s == 6'd2) begin
          cmd_master_read <= 1'b1;
          cmd_master_addr <= 4'd12;
        end
        if (s >= 6'd6 && s <= 6'd28 && !s[0]) begin
          cmd_master_read <= 1'b1;
          cmd_master_addr <= word_read[3:0];
        end
        if (s >= 6'd9 && s <= 6'd31 && s[0]) begin
          cmd_master_write <= (pass_kind_next == PASS_UPDATE);
          cmd_master_addr <= word_write[3:0];
          cmd_copy_write <= 1'b1;
          cmd_copy_addr <= {!active_bank, word_write[3:0]};
        end
        if (s == 6'd33) begin
          cmd_master_write <= (pass_kind_next == PASS_UPDATE);
          cmd_master_addr <= 4'd12;
          cmd_lanereg_write <= active_bank ? 2'b01 : 2'b10;
        end
        cmd_load_word12 <= (s == 6'd3);
        cmd_load_delta <= (s == 6'd6);
        cmd_use_word12 <= (s == 6'd32);
        if (pass_kind_next == PASS_UPDATE) begin
          if (s == 6'd6) begin
            cmd_phase <= PHASE_DELTA;
          end else if (s >= 6'd7 && s <= 6'd29 && s[0]) begin
            cmd_phase <= PHASE_WORD;
          end else if (s == 6'd31) begin
            cmd_phase <= PHASE_OUTPUT;
          end
        end
      end else if (pass_kind_next == PASS_RESTORE) begin
        if (s >= 6'd1 && s <= 6'd25 && s[0]) begin
          cmd_master_read <= 1'b1;
          cmd_master_addr <= 4'((s - 6'd1) >> 1);
        end
        if (s >= 6'd3 && s <= 6'd26) begin
          cmd_copy_write <= 1'b1;
          cmd_copy_addr <= {restore_copy[0], 4'(restore_copy >> 1)};
        end
        if (s == 6'd27) begin
          cmd_lanereg_write <= 2'b11;
        end
      end

      // Issue the weight access commands after the pass ones. An update can
      // start at the edge that issues an access write, and the write must still
      // go out. The update's first step sends no master command.
      if (access_state_next == ACCESS_READ) begin
        cmd_master_read <= 1'b1;
        cmd_master_addr <= weight_word;
        cmd_access <= 1'b1;
      end else if (access_state_next == ACCESS_WRITE) begin
        cmd_master_write <= reg_write;
        cmd_master_addr <= weight_word;
        cmd_access <= 1'b1;
      end
    end
  end

  assign access_half = reg_addr[2];
  assign access_inject = parity_inject;

  // Count master reads with bad parity: passes two edges after the read
  logic [1:0] pass_check;
  logic [4:0] pass_errors;
  logic [4:0] access_errors;
  logic [5:0] new_errors;
  logic [16:0] parity_total;

  always_ff @(posedge clk_half) begin
    if (rst_core) begin
      pass_check <= 2'd0;
    end else begin
      pass_check <= {pass_check[0], cmd_master_read & !cmd_access};
    end
  end

  always_comb begin
    pass_errors = '0;
    for (int i = 0; i < H; i++) begin
      pass_errors = pass_errors + 5'(parity_bad[i]);
    end
  end

  assign access_errors = (access_state == ACCESS_DONE) ? 5'(parity_bad[lane_index]) : 5'd0;
  assign new_errors = (pass_check[1] ? 6'(pass_errors) : 6'd0) + 6'(access_errors);
  assign parity_total = 17'(parity_count) + 17'(new_errors);

  // Register block
  logic [31:0] read_data;
  logic [45:0] lane_word;

  assign lane_word = read_word[lane_index];

  always_comb begin
    read_data = 32'd0;
    case (reg_addr[10:2])
      9'd0: read_data = {24'd0, control_step, 2'd0, cancel_enable, train_en};
      9'd1: read_data = {24'd0, loop_delay};
      9'd2: read_data = out_bias;
      9'd4: read_data = {updates, 15'd0, pass_kind != PASS_NONE};
      9'd5: read_data = {16'd0, parity_count};
      9'd6: read_data = {31'd0, parity_inject};
      default: read_data = 32'd0;
    endcase
    if (is_weight) begin
      read_data = reg_addr[2] ? {17'd0, lane_word[44:30]} : {1'b0, lane_word[29:15], 1'b0, lane_word[14:0]};
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst_core) begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      train_en <= 1'b0;
      cancel_enable <= 1'b0;
      control_step <= 4'd8;
      loop_delay <= 8'd16;
      out_bias <= 32'd0;
      parity_inject <= 1'b0;
      parity_count <= 16'd0;
    end else begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      parity_count <= parity_total[16] ? 16'hffff : parity_total[15:0];

      // Answer a register access
      if (access_state == ACCESS_WAIT && !is_weight && register_ready) begin
        reg_done <= 1'b1;
        if (reg_write) begin
          case (reg_addr[10:2])
            9'd0: begin
              train_en <= reg_wdata[0];
              cancel_enable <= reg_wdata[1];
              control_step <= reg_wdata[7:4];
            end
            9'd1: begin
              if (reg_wdata[7:0] < 8'd8) begin
                loop_delay <= 8'd8;
              end else if (reg_wdata[7:0] > 8'd240) begin
                loop_delay <= 8'd240;
              end else begin
                loop_delay <= reg_wdata[7:0];
              end
            end
            9'd2: out_bias <= reg_wdata;
            9'd6: parity_inject <= reg_wdata[0];
            default: begin
            end
          endcase
        end
      end

      // Weight words above 12 answer with an error at once
      if (access_state == ACCESS_WAIT && is_weight && !weight_valid) begin
        reg_done <= 1'b1;
        reg_error <= 1'b1;
      end

      // Answer a weight write at the edge that registers its master write
      // command. The master takes the command and imc_axi takes reg_done at the
      // next edge, and rst_core stops neither, so a write reaches the master if
      // and only if it is answered.
      if (access_state == ACCESS_READ && reg_write) begin
        reg_done <= 1'b1;
      end

      // Clear PARITY_INJECT as the write reaches the master
      if (access_state == ACCESS_WRITE && reg_write) begin
        parity_inject <= 1'b0;
      end

      // Answer a weight read once the slice has captured the word
      if (access_state == ACCESS_DONE) begin
        reg_done <= 1'b1;
        reg_error <= parity_bad[lane_index];
      end
    end
  end

  always_ff @(posedge clk_half) begin
    reg_rdata <= read_data;
  end

  // Check every update's swap edge against the 48-cycle bound. The step
  // counter starts at 1 on the edge after the observation beat's capture, so
  // the swap edge lies pass_step + 1 clk_half cycles after that capture.
  always_ff @(posedge clk_half) begin
    if (!rst_core && bank_swap && pass_kind == PASS_UPDATE) begin
      assert (pass_step < 6'd48);
    end
  end

endmodule
