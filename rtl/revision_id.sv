module revision_id #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] value
);

  // one tie pair per bit, so that a metal revision can move a bit's net to the other cell
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *)
    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign value[index] = VALUE[index] ? high : low;
  end

endmodule
