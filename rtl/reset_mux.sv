module reset_mux (
  input  logic functional_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  // a library mux lets case analysis on test_mode cut the pin-to-pin bypass in functional mode
  sg13g2_mux2_1 u_mux (
    .X  (rst_n),
    .A0 (functional_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode)
  );

endmodule
