// Transmit capture, taps and history

module imc_frontend (
  input  logic         clk_core,
  input  logic         clk_s,
  input  logic         rst_core,
  input  logic         s_edge_next,

  input  logic         tx_valid,
  input  logic [1:0]   tx_band,
  input  logic [15:0]  tx_i,
  input  logic [15:0]  tx_q,

  output logic         frame_closed,
  output logic [7:0]   frame_number,
  output logic         frame_emit,
  output logic         frame_train,
  output logic [359:0] frame_taps,

  input  logic         fetch_req,
  input  logic [7:0]   fetch_frame,
  output logic         fetch_done,
  output logic [359:0] fetch_taps
);

  localparam int BANDS = 3;
  localparam int DEPTH = 4;

  // Accept beats from the first band-0 beat after reset
  logic started;
  logic accept;
  logic close;

  assign accept = ~rst_core & tx_valid & (tx_band != 2'd3) & (started | (tx_band == 2'd0));
  assign close = accept & (tx_band == 2'd2);

  always_ff @(posedge clk_s) begin
    if (rst_core) begin
      started <= 1'b0;
    end else if (accept) begin
      started <= 1'b1;
    end
  end

  // Capture the transmit beat
  logic        beat_valid;
  logic [1:0]  beat_band;
  logic [15:0] beat_i;
  logic [15:0] beat_q;

  always_ff @(posedge clk_s) begin
    beat_valid <= accept;
    beat_band <= tx_band;
    beat_i <= tx_i;
    beat_q <= tx_q;
  end

  // Count frames and flag them
  logic [7:0] next_frame;
  logic       wrapped;

  always_ff @(posedge clk_s) begin
    if (rst_core) begin
      next_frame <= 8'd0;
      wrapped <= 1'b0;
    end else if (close) begin
      next_frame <= next_frame + 8'd1;
      wrapped <= wrapped | (next_frame == 8'd255);
    end
  end

  always_ff @(posedge clk_s) begin
    frame_closed <= close;
  end

  always_ff @(posedge clk_s) begin
    if (close) begin
      frame_number <= next_frame;
      frame_emit <= wrapped | (next_frame >= 8'd3);
      frame_train <= (wrapped | (next_frame >= 8'd8)) & (next_frame[2:0] == 3'd0);
    end
  end

  // Form the beat's taps
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [16:0] magnitude_sum;
  logic [9:0]  envelope;
  logic [29:0] beat_tap;

  assign magnitude_i = beat_i[15] ? 16'd0 - beat_i : beat_i;
  assign magnitude_q = beat_q[15] ? 16'd0 - beat_q : beat_q;
  assign magnitude_sum = {1'b0, magnitude_i} + {1'b0, magnitude_q};

  // The sum reaches 2^16 only for two full-scale negative samples, which is the
  // one case that saturates.
  assign envelope = magnitude_sum[16] ? 10'd511 : {1'b0, magnitude_sum[15:7]};
  assign beat_tap = {envelope, beat_q[15:6], beat_i[15:6]};

  // Address the history write
  // A band-2 beat sits in the input register together with frame_closed, after the
  // frame count has moved on, so it takes the number of the frame it closed.
  logic [7:0] write_address;

  assign write_address = frame_closed ? frame_number : next_frame;

  // Sequence a fetch
  logic       fetch_busy;
  logic [7:0] fetch_base;
  logic       fetch_complete;
  logic [BANDS-1:0] band_complete;

  assign fetch_complete = &band_complete;

  always_ff @(posedge clk_s) begin
    if (rst_core | ~fetch_req) begin
      fetch_busy <= 1'b0;
      fetch_done <= 1'b0;
    end else if (fetch_busy) begin
      fetch_busy <= ~fetch_complete;
      fetch_done <= fetch_complete;
    end else if (~fetch_done) begin
      fetch_busy <= 1'b1;
    end
  end

  always_ff @(posedge clk_s) begin
    if (~fetch_busy) begin
      fetch_base <= fetch_frame;
    end
  end

  // Keep each band's taps and history
  logic [BANDS-1:0][DEPTH-1:0][29:0] band_taps;
  logic [BANDS-1:0][DEPTH-1:0][29:0] fetched_taps;

  for (genvar b = 0; b < BANDS; b++) begin : g_band
    logic                       write;
    logic                       read;
    logic [2:0]                 read_count;
    logic                       read_pending;
    logic [1:0]                 read_slot;
    logic [7:0]                 address;
    logic [29:0]                read_data;
    logic [DEPTH-1:0][29:0]     delay;
    logic [DEPTH-1:0][29:0]     fetched;

    assign write = beat_valid & (beat_band == b);

    // Shift the newest beat into the four-deep tap register
    always_ff @(posedge clk_s) begin
      if (write) begin
        delay <= {delay[DEPTH-2:0], beat_tap};
      end
    end

    // Read around the writes, newest frame first
    assign read = fetch_busy & ~read_count[2] & ~write;
    assign address = write ? write_address : fetch_base - {6'd0, read_count[1:0]};

    always_ff @(posedge clk_s) begin
      if (rst_core | ~fetch_busy) begin
        read_count <= 3'd0;
      end else if (read) begin
        read_count <= read_count + 3'd1;
      end
    end

    always_ff @(posedge clk_s) begin
      if (rst_core) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= read;
      end
    end

    always_ff @(posedge clk_s) begin
      read_slot <= read_count[1:0];
    end

    // Capture the word in the cycle after its read
    always_ff @(posedge clk_s) begin
      if (read_pending) begin
        fetched[read_slot] <= read_data;
      end
    end

    imc_sram_history u_history (
      .clk        (clk_s),
      .enable     (write | read),
      .write      (write),
      .address    (address),
      .write_data (beat_tap),
      .read_data  (read_data)
    );

    assign band_complete[b] = read_count[2];
    assign band_taps[b] = delay;
    assign fetched_taps[b] = fetched;
  end

  // Load the frame tap register
  // The band-2 beat of the closing frame is still in the input register, so its
  // tap joins the band's three older ones here.
  always_ff @(posedge clk_s) begin
    if (frame_closed) begin
      frame_taps <= {band_taps[2][DEPTH-2:0], beat_tap, band_taps[1], band_taps[0]};
    end
  end

  assign fetch_taps = fetched_taps;

endmodule
