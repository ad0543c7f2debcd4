// Root scan clock mux

module imc_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  INVx2_ASAP7_75t_SL u_select (
    .A (scan_mode),
    .Y (func_select)
  );

  // Select by AND-OR, since scan_mode is static in both modes
  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
