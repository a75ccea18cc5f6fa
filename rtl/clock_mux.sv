// ----------------------------------------------------------------------------
// clock_mux.sv : static select between functional and scan clock
// ----------------------------------------------------------------------------
module clock_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_functional;

  // Kit cells keep the mux a fixed, named structure for case analysis. The
  // select is static in each mode, so an AND-OR needs no glitch protection.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (select_scan),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_functional),
    .A2 (select_functional),
    .B1 (clk_scan),
    .B2 (select_scan),
    .Y  (clk_out)
  );

endmodule
