// Clock roots, dividers and reset synchronizers

module imc_clocking #(
  parameter int H = 16
) (
  input  logic         clk_pll,
  input  logic         aclk,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         align_strobe,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         train_open,

  output logic         clk_core,
  output logic         clk_axi,
  output logic         clk_s_west,
  output logic         clk_s_east,
  output logic         clk_half_east,
  output logic         clk_train_east,
  output logic [H-1:0] clk_train_lane,
  output logic         rst_core,
  output logic         rst_axi,
  output logic         s_edge_next,
  output logic         half_edge_next
);

endmodule
