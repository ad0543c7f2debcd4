// Training engine

module imc_training #(
  parameter int H = 16,
  parameter int COLS = 4
) (
  input  logic                  clk_core,
  input  logic                  clk_half,
  input  logic                  clk_train,
  input  logic                  clk_s,
  input  logic                  rst_core,

  // Observation port
  input  logic                  rx_valid,
  input  logic [15:0]           rx_i,
  input  logic [15:0]           rx_q,

  // Frames and tap fetch
  input  logic                  frame_closed,
  input  logic [7:0]            frame_number,
  output logic                  fetch_req,
  output logic [7:0]            fetch_frame,
  input  logic                  fetch_done,
  input  logic [359:0]          fetch_taps,

  // Predictions from the output stage
  input  logic                  pred_valid,
  input  logic [7:0]            pred_frame,
  input  logic [15:0]           pred_i,
  input  logic [15:0]           pred_q,

  // Tap-bus tags and lane results for the pending store
  input  logic [COLS-1:0]       col_valid,
  input  logic [COLS-1:0][3:0]  col_word,
  input  logic [COLS-1:0]       col_train,
  input  logic [COLS-1:0][7:0]  col_frame,
  input  logic [H-1:0]          act_valid,
  input  logic [H-1:0][7:0]     act,
  input  logic [H-1:0][7:0]     deriv,

  // Register requests
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [11:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_done,
  output logic [31:0]           reg_rdata,
  output logic                  reg_error,
  output logic                  core_ready,

  output logic                  train_open,
  output logic                  active_bank,
  output logic [31:0]           out_bias,
  output logic                  cancel_enable,

  // Lane slices
  output logic                  cmd_master_read,
  output logic                  cmd_master_write,
  output logic [3:0]            cmd_master_addr,
  output logic                  cmd_access,
  output logic [4:0]            cmd_lane,
  output logic                  cmd_copy_write,
  output logic [4:0]            cmd_copy_addr,
  output logic [1:0]            cmd_lanereg_write,
  output logic                  cmd_restore,
  output logic                  cmd_load_word12,
  output logic                  cmd_load_delta,
  output logic [1:0]            cmd_phase,
  output logic                  cmd_use_word12,
  output logic [9:0]            error_i,
  output logic [9:0]            error_q,
  output logic [29:0]           tap_word,
  output logic [3:0]            step,
  output logic [31:0]           access_wdata,
  output logic                  access_half,
  output logic                  access_inject,
  output logic [H-1:0][15:0]    pending_pair,
  input  logic [H-1:0]          parity_bad,
  input  logic [H-1:0][45:0]    read_word
);

  function automatic logic [9:0] sat10(input logic signed [16:0] value);
    if (value > 17'sd511) begin
      return 10'h1ff;
    end else if (value < -17'sd512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

  // Observation capture on clk_s
  logic        rx_toggle;
  logic [15:0] rx_i_q;
  logic [15:0] rx_q_q;
  logic        beat_taken;
  logic [7:0]  closed_count;
  logic [8:0]  frames_closed;

  imc_train_observe u_observe (
    .clk_s        (clk_s),
    .rst_core     (rst_core),
    .rx_valid     (rx_valid),
    .rx_i         (rx_i),
    .rx_q         (rx_q),
    .frame_closed (frame_closed),
    .rx_toggle    (rx_toggle),
    .rx_i_q       (rx_i_q),
    .rx_q_q       (rx_q_q),
    .beat_taken   (beat_taken),
    .closed_count (closed_count)
  );

  assign frames_closed = 9'(closed_count) + 9'(frame_closed);

  // Sequencer and registers
  logic [7:0] loop_delay;
  logic       pass_update;
  logic [7:0] update_frame;
  logic       error_capture;
  logic       error_load;
  logic       pending_read_low;
  logic       pending_read_high;
  logic       taps_valid;
  logic [7:0] taps_frame;
  logic       delay_written;

  imc_train_control #(.H(H)) u_control (
    .clk_half          (clk_half),
    .rst_core          (rst_core),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_done          (reg_done),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .core_ready        (core_ready),
    .rx_toggle         (rx_toggle),
    .beat_taken        (beat_taken),
    .frame_closed      (frame_closed),
    .frame_number      (frame_number),
    .frames_closed     (frames_closed),
    .taps_valid        (taps_valid),
    .taps_frame        (taps_frame),
    .delay_written     (delay_written),
    .loop_delay        (loop_delay),
    .out_bias          (out_bias),
    .cancel_enable     (cancel_enable),
    .train_open        (train_open),
    .active_bank       (active_bank),
    .pass_update       (pass_update),
    .update_frame      (update_frame),
    .error_capture     (error_capture),
    .error_load        (error_load),
    .pending_read_low  (pending_read_low),
    .pending_read_high (pending_read_high),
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
    .step              (step),
    .access_half       (access_half),
    .access_inject     (access_inject),
    .parity_bad        (parity_bad),
    .read_word         (read_word)
  );

  assign access_wdata = reg_wdata;

  // Ask for the taps of frame g when frame g + D - 2 closes. The fetch takes
  // longer than the two frames before the observation, so the frame is tagged
  // at the request, and the update reads the taps only from its word sweep on.
  // A loop delay write drops the tag, since a fetch under the old delay may
  // still be on its way.
  localparam logic [1:0] FETCH_IDLE = 2'd0;
  localparam logic [1:0] FETCH_WAIT = 2'd1;
  localparam logic [1:0] FETCH_DRAIN = 2'd2;

  logic [1:0]   fetch_state;
  logic         close_seen;
  logic [7:0]   fetch_target;
  logic         fetch_training;
  logic         fetch_start;
  logic [359:0] taps;

  assign fetch_target = frame_number + 8'd2 - loop_delay;
  assign fetch_training = (fetch_target[2:0] == 3'd0) && (frames_closed >= 9'(loop_delay) + 9'd7);
  assign fetch_start = (fetch_state == FETCH_IDLE) && frame_closed && !close_seen && fetch_training;

  always_ff @(posedge clk_half) begin
    if (rst_core) begin
      fetch_state <= FETCH_IDLE;
      fetch_req <= 1'b0;
      close_seen <= 1'b0;
      taps_valid <= 1'b0;
    end else begin
      close_seen <= frame_closed;
      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_start) begin
            fetch_req <= 1'b1;
            fetch_state <= FETCH_WAIT;
            taps_valid <= 1'b1;
          end
        end
        FETCH_WAIT: begin
          if (fetch_done) begin
            fetch_req <= 1'b0;
            fetch_state <= FETCH_DRAIN;
          end
        end
        default: begin
          if (!fetch_done) begin
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase
      if (delay_written) begin
        taps_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (fetch_state == FETCH_IDLE) begin
      fetch_frame <= fetch_target;
    end
    if (fetch_start) begin
      taps_frame <= fetch_target;
    end
    if (fetch_state == FETCH_WAIT && fetch_done) begin
      taps <= fetch_taps;
    end
  end

  // Check that the taps have arrived when an update reads them
  always_ff @(posedge clk_train) begin
    if (!rst_core && pass_update && cmd_master_read && !cmd_access && cmd_master_addr < 4'd12) begin
      assert (fetch_state != FETCH_WAIT);
    end
  end

  // Keep each training frame's prediction at its slot
  logic        pred_seen;
  logic [31:0] predictions [32];

  always_ff @(posedge clk_half) begin
    if (rst_core) begin
      pred_seen <= 1'b0;
    end else begin
      pred_seen <= pred_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    if (pred_valid && !pred_seen) begin
      predictions[pred_frame[7:3]] <= {pred_q, pred_i};
    end
  end

  // Form the error on the gated clock
  logic [31:0] prediction;
  logic [15:0] observed_i;
  logic [15:0] observed_q;

  always_ff @(posedge clk_train) begin
    if (error_capture) begin
      prediction <= predictions[update_frame[7:3]];
      observed_i <= rx_i_q;
      observed_q <= rx_q_q;
    end
    if (error_load) begin
      error_i <= pass_update ? sat10((17'($signed(prediction[15:0])) - 17'($signed(observed_i))) >>> 6) : 10'd0;
      error_q <= pass_update ? sat10((17'($signed(prediction[31:16])) - 17'($signed(observed_q))) >>> 6) : 10'd0;
    end
  end

  // Send word w of the frame's taps while the master reads word w
  always_ff @(posedge clk_train) begin
    if (cmd_master_read && !cmd_access && cmd_master_addr < 4'd12) begin
      tap_word <= taps[30*cmd_master_addr +: 30];
    end
  end

  imc_train_pending #(.H(H), .COLS(COLS)) u_pending (
    .clk_core  (clk_core),
    .clk_half  (clk_half),
    .col_valid (col_valid),
    .col_word  (col_word),
    .col_train (col_train),
    .col_frame (col_frame),
    .act_valid (act_valid),
    .act       (act),
    .deriv     (deriv),
    .read_low  (pending_read_low),
    .read_high (pending_read_high),
    .read_slot (update_frame[7:3]),
    .pair      (pending_pair)
  );

endmodule
