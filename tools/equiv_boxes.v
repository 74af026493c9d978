// port lists of the pads and the phy, so that the equivalence check compares the design at their pins; a
// bidirectional pad reads its port here, and a serial pad drives the phy, since a net between inout pins has no reference
module sg13g2_IOPadOut16mA (input c2p, output pad);
endmodule
module sg13g2_IOPadInOut16mA (input c2p, input c2p_en, input pad, output p2c);
endmodule
module sg13g2_IOPadAnalog (input pad, output padres);
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
module pcie_phy (
  input         txp,
  input         txn,
  input         rxp,
  input         rxn,
  input         refclk_p,
  input         refclk_n,
  output        pclk,
  input         pclk_in,
  input         pipe_reset_n,
  input  [15:0] pipe_tx_data,
  input  [1:0]  pipe_tx_datak,
  input         pipe_tx_elec_idle,
  input         pipe_tx_detect_rx,
  input         pipe_tx_compliance,
  input         pipe_rx_polarity,
  input  [1:0]  pipe_power_down,
  output [15:0] pipe_rx_data,
  output [1:0]  pipe_rx_datak,
  output        pipe_rx_valid,
  output        pipe_rx_elec_idle,
  output [2:0]  pipe_rx_status,
  output        pipe_phy_status
);
endmodule
