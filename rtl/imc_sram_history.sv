// Band history memory

module imc_sram_history (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [29:0] write_data,
  output logic [29:0] read_data
);

  logic [31:0] read_word;

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({2'b00, write_data}),
    .rd_out  (read_word)
  );

  assign read_data = read_word[29:0];

endmodule
