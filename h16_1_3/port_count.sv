// Macro port access counter

module port_count #(
  parameter string PIN = "clk"
) (
  input wire clock,
  input wire enable
);

  longint edges = 0;
  longint enabled = 0;

  // Count rising clock edges, and those at which the port samples its enable high
  always @(posedge clock) begin
    edges <= edges + 1;
    if (enable === 1'b1) begin
      enabled <= enabled + 1;
    end
  end

  final begin
    $display("COUNT %m %s edges %0d enabled %0d ns %0.3f", PIN, edges, enabled, $realtime);
  end

endmodule

// Attach a counter to every macro clock pin
bind fakeregfile_32x46 port_count #(.PIN("rclk")) u_count_rclk (.clock(rclk), .enable(ren_in));
bind fakeregfile_32x46 port_count #(.PIN("wclk")) u_count_wclk (.clock(wclk), .enable(wen_in));
bind fakeram_32x46 port_count #(.PIN("clk")) u_count_clk (.clock(clk), .enable(ce_in));
bind fakeregfile_64x64 port_count #(.PIN("rclk")) u_count_rclk (.clock(rclk), .enable(ren_in));
bind fakeregfile_64x64 port_count #(.PIN("wclk")) u_count_wclk (.clock(wclk), .enable(wen_in));
bind fakeram7_256x32 port_count #(.PIN("clk")) u_count_clk (.clock(clk), .enable(ce_in));
