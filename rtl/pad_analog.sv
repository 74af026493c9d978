module pad_analog (
  inout wire pad,
  inout wire padres
);

  sg13g2_IOPadAnalog u_io (
    .pad    (pad),
    .padres (padres)
  );

endmodule
