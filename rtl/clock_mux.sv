module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

  // sel is static in every mode, so a plain mux cell serves and no glitch-free switch is needed
  sg13g2_mux2_2 u_mux (
    .X  (clk),
    .A0 (clk0),
    .A1 (clk1),
    .S  (sel)
  );

endmodule
