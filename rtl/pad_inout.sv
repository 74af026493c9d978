module pad_inout (
  inout  wire  pad,
  input  logic c2p,
  input  logic c2p_en,
  output logic p2c
);

  // 16 mA meets the output budget into the board's 10 pF at the slow corner, with less pin load than 30 mA
  sg13g2_IOPadInOut16mA u_io (
    .pad    (pad),
    .c2p    (c2p),
    .c2p_en (c2p_en),
    .p2c    (p2c)
  );

endmodule
