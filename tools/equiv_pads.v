// input pads pass their port, so that constants and clocks on the ports reach the core in the equivalence check
module sg13g2_IOPadIn (
  input  pad,
  output p2c
);

  assign p2c = pad;

endmodule
