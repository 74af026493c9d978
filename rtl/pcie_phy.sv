module pcie_phy (
  inout  wire         txp,
  inout  wire         txn,
  inout  wire         rxp,
  inout  wire         rxn,
  inout  wire         refclk_p,
  inout  wire         refclk_n,
  output logic        pclk,
  input  logic        pclk_in,
  input  logic        pipe_reset_n,
  input  logic [15:0] pipe_tx_data,
  input  logic [1:0]  pipe_tx_datak,
  input  logic        pipe_tx_elec_idle,
  input  logic        pipe_tx_detect_rx,
  input  logic        pipe_tx_compliance,
  input  logic        pipe_rx_polarity,
  input  logic [1:0]  pipe_power_down,
  output logic [15:0] pipe_rx_data,
  output logic [1:0]  pipe_rx_datak,
  output logic        pipe_rx_valid,
  output logic        pipe_rx_elec_idle,
  output logic [2:0]  pipe_rx_status,
  output logic        pipe_phy_status
);

endmodule
