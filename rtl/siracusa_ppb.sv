module siracusa_ppb (
  inout  wire [31:0] pci_ad,
  inout  wire [3:0]  pci_cbe_n,
  inout  wire        pci_par,
  inout  wire        pci_frame_n,
  inout  wire        pci_irdy_n,
  inout  wire        pci_trdy_n,
  inout  wire        pci_devsel_n,
  inout  wire        pci_stop_n,
  inout  wire        pci_perr_n,
  input  wire        pci_serr_n,
  input  wire [3:0]  pci_req_n,
  output wire [3:0]  pci_gnt_n,
  input  wire [3:0]  pci_int_n,
  input  wire        pci_clk,
  output wire        pci_rst_n,
  inout  wire        pcie_txp,
  inout  wire        pcie_txn,
  inout  wire        pcie_rxp,
  inout  wire        pcie_rxn,
  inout  wire        pcie_refclk_p,
  inout  wire        pcie_refclk_n,
  input  wire        perst_n,
  input  wire        test_mode,
  input  wire        scan_en
);

  logic        pci_clk_pad;
  logic        perst_n_pad;
  logic        test_mode_pad;
  logic        scan_en_pad;

  logic [31:0] io_ad_i;
  logic [31:0] io_ad_o;
  logic [31:0] io_ad_oe;
  logic [3:0]  io_cbe_n_i;
  logic [3:0]  io_cbe_n_o;
  logic [3:0]  io_cbe_n_oe;
  logic        io_par_i;
  logic        io_par_o;
  logic        io_par_oe;
  logic        io_frame_n_i;
  logic        io_frame_n_o;
  logic        io_frame_n_oe;
  logic        io_irdy_n_i;
  logic        io_irdy_n_o;
  logic        io_irdy_n_oe;
  logic        io_trdy_n_i;
  logic        io_trdy_n_o;
  logic        io_trdy_n_oe;
  logic        io_devsel_n_i;
  logic        io_devsel_n_o;
  logic        io_devsel_n_oe;
  logic        io_stop_n_i;
  logic        io_stop_n_o;
  logic        io_stop_n_oe;
  logic        io_perr_n_i;
  logic        io_perr_n_o;
  logic        io_perr_n_oe;
  logic        io_serr_n_i;
  logic [3:0]  io_req_n_i;
  logic [3:0]  io_gnt_n_o;
  logic [3:0]  io_int_n_i;
  logic        io_rst_n_o;

  wire         phy_txp;
  wire         phy_txn;
  wire         phy_rxp;
  wire         phy_rxn;
  wire         phy_refclk_p;
  wire         phy_refclk_n;

  logic        phy_pclk;
  logic        phy_pclk_in;
  logic        pipe_reset_n;
  logic [15:0] pipe_tx_data;
  logic [1:0]  pipe_tx_datak;
  logic        pipe_tx_elec_idle;
  logic        pipe_tx_detect_rx;
  logic        pipe_tx_compliance;
  logic        pipe_rx_polarity;
  logic [1:0]  pipe_power_down;
  logic [15:0] pipe_rx_data;
  logic [1:0]  pipe_rx_datak;
  logic        pipe_rx_valid;
  logic        pipe_rx_elec_idle;
  logic [2:0]  pipe_rx_status;
  logic        pipe_phy_status;

  // pci bus
  pad_inout u_pad_pci_ad_0 (.pad(pci_ad[0]), .c2p(io_ad_o[0]), .c2p_en(io_ad_oe[0]), .p2c(io_ad_i[0]));
  pad_inout u_pad_pci_ad_1 (.pad(pci_ad[1]), .c2p(io_ad_o[1]), .c2p_en(io_ad_oe[1]), .p2c(io_ad_i[1]));
  pad_inout u_pad_pci_ad_2 (.pad(pci_ad[2]), .c2p(io_ad_o[2]), .c2p_en(io_ad_oe[2]), .p2c(io_ad_i[2]));
  pad_inout u_pad_pci_ad_3 (.pad(pci_ad[3]), .c2p(io_ad_o[3]), .c2p_en(io_ad_oe[3]), .p2c(io_ad_i[3]));
  pad_inout u_pad_pci_ad_4 (.pad(pci_ad[4]), .c2p(io_ad_o[4]), .c2p_en(io_ad_oe[4]), .p2c(io_ad_i[4]));
  pad_inout u_pad_pci_ad_5 (.pad(pci_ad[5]), .c2p(io_ad_o[5]), .c2p_en(io_ad_oe[5]), .p2c(io_ad_i[5]));
  pad_inout u_pad_pci_ad_6 (.pad(pci_ad[6]), .c2p(io_ad_o[6]), .c2p_en(io_ad_oe[6]), .p2c(io_ad_i[6]));
  pad_inout u_pad_pci_ad_7 (.pad(pci_ad[7]), .c2p(io_ad_o[7]), .c2p_en(io_ad_oe[7]), .p2c(io_ad_i[7]));
  pad_inout u_pad_pci_ad_8 (.pad(pci_ad[8]), .c2p(io_ad_o[8]), .c2p_en(io_ad_oe[8]), .p2c(io_ad_i[8]));
  pad_inout u_pad_pci_ad_9 (.pad(pci_ad[9]), .c2p(io_ad_o[9]), .c2p_en(io_ad_oe[9]), .p2c(io_ad_i[9]));
  pad_inout u_pad_pci_ad_10 (.pad(pci_ad[10]), .c2p(io_ad_o[10]), .c2p_en(io_ad_oe[10]), .p2c(io_ad_i[10]));
  pad_inout u_pad_pci_ad_11 (.pad(pci_ad[11]), .c2p(io_ad_o[11]), .c2p_en(io_ad_oe[11]), .p2c(io_ad_i[11]));
  pad_inout u_pad_pci_ad_12 (.pad(pci_ad[12]), .c2p(io_ad_o[12]), .c2p_en(io_ad_oe[12]), .p2c(io_ad_i[12]));
  pad_inout u_pad_pci_ad_13 (.pad(pci_ad[13]), .c2p(io_ad_o[13]), .c2p_en(io_ad_oe[13]), .p2c(io_ad_i[13]));
  pad_inout u_pad_pci_ad_14 (.pad(pci_ad[14]), .c2p(io_ad_o[14]), .c2p_en(io_ad_oe[14]), .p2c(io_ad_i[14]));
  pad_inout u_pad_pci_ad_15 (.pad(pci_ad[15]), .c2p(io_ad_o[15]), .c2p_en(io_ad_oe[15]), .p2c(io_ad_i[15]));
  pad_inout u_pad_pci_ad_16 (.pad(pci_ad[16]), .c2p(io_ad_o[16]), .c2p_en(io_ad_oe[16]), .p2c(io_ad_i[16]));
  pad_inout u_pad_pci_ad_17 (.pad(pci_ad[17]), .c2p(io_ad_o[17]), .c2p_en(io_ad_oe[17]), .p2c(io_ad_i[17]));
  pad_inout u_pad_pci_ad_18 (.pad(pci_ad[18]), .c2p(io_ad_o[18]), .c2p_en(io_ad_oe[18]), .p2c(io_ad_i[18]));
  pad_inout u_pad_pci_ad_19 (.pad(pci_ad[19]), .c2p(io_ad_o[19]), .c2p_en(io_ad_oe[19]), .p2c(io_ad_i[19]));
  pad_inout u_pad_pci_ad_20 (.pad(pci_ad[20]), .c2p(io_ad_o[20]), .c2p_en(io_ad_oe[20]), .p2c(io_ad_i[20]));
  pad_inout u_pad_pci_ad_21 (.pad(pci_ad[21]), .c2p(io_ad_o[21]), .c2p_en(io_ad_oe[21]), .p2c(io_ad_i[21]));
  pad_inout u_pad_pci_ad_22 (.pad(pci_ad[22]), .c2p(io_ad_o[22]), .c2p_en(io_ad_oe[22]), .p2c(io_ad_i[22]));
  pad_inout u_pad_pci_ad_23 (.pad(pci_ad[23]), .c2p(io_ad_o[23]), .c2p_en(io_ad_oe[23]), .p2c(io_ad_i[23]));
  pad_inout u_pad_pci_ad_24 (.pad(pci_ad[24]), .c2p(io_ad_o[24]), .c2p_en(io_ad_oe[24]), .p2c(io_ad_i[24]));
  pad_inout u_pad_pci_ad_25 (.pad(pci_ad[25]), .c2p(io_ad_o[25]), .c2p_en(io_ad_oe[25]), .p2c(io_ad_i[25]));
  pad_inout u_pad_pci_ad_26 (.pad(pci_ad[26]), .c2p(io_ad_o[26]), .c2p_en(io_ad_oe[26]), .p2c(io_ad_i[26]));
  pad_inout u_pad_pci_ad_27 (.pad(pci_ad[27]), .c2p(io_ad_o[27]), .c2p_en(io_ad_oe[27]), .p2c(io_ad_i[27]));
  pad_inout u_pad_pci_ad_28 (.pad(pci_ad[28]), .c2p(io_ad_o[28]), .c2p_en(io_ad_oe[28]), .p2c(io_ad_i[28]));
  pad_inout u_pad_pci_ad_29 (.pad(pci_ad[29]), .c2p(io_ad_o[29]), .c2p_en(io_ad_oe[29]), .p2c(io_ad_i[29]));
  pad_inout u_pad_pci_ad_30 (.pad(pci_ad[30]), .c2p(io_ad_o[30]), .c2p_en(io_ad_oe[30]), .p2c(io_ad_i[30]));
  pad_inout u_pad_pci_ad_31 (.pad(pci_ad[31]), .c2p(io_ad_o[31]), .c2p_en(io_ad_oe[31]), .p2c(io_ad_i[31]));
  pad_inout u_pad_pci_cbe_n_0 (.pad(pci_cbe_n[0]), .c2p(io_cbe_n_o[0]), .c2p_en(io_cbe_n_oe[0]), .p2c(io_cbe_n_i[0]));
  pad_inout u_pad_pci_cbe_n_1 (.pad(pci_cbe_n[1]), .c2p(io_cbe_n_o[1]), .c2p_en(io_cbe_n_oe[1]), .p2c(io_cbe_n_i[1]));
  pad_inout u_pad_pci_cbe_n_2 (.pad(pci_cbe_n[2]), .c2p(io_cbe_n_o[2]), .c2p_en(io_cbe_n_oe[2]), .p2c(io_cbe_n_i[2]));
  pad_inout u_pad_pci_cbe_n_3 (.pad(pci_cbe_n[3]), .c2p(io_cbe_n_o[3]), .c2p_en(io_cbe_n_oe[3]), .p2c(io_cbe_n_i[3]));
  pad_inout u_pad_pci_par (.pad(pci_par), .c2p(io_par_o), .c2p_en(io_par_oe), .p2c(io_par_i));
  pad_inout u_pad_pci_frame_n (.pad(pci_frame_n), .c2p(io_frame_n_o), .c2p_en(io_frame_n_oe), .p2c(io_frame_n_i));
  pad_inout u_pad_pci_irdy_n (.pad(pci_irdy_n), .c2p(io_irdy_n_o), .c2p_en(io_irdy_n_oe), .p2c(io_irdy_n_i));
  pad_inout u_pad_pci_trdy_n (.pad(pci_trdy_n), .c2p(io_trdy_n_o), .c2p_en(io_trdy_n_oe), .p2c(io_trdy_n_i));
  pad_inout u_pad_pci_devsel_n (.pad(pci_devsel_n), .c2p(io_devsel_n_o), .c2p_en(io_devsel_n_oe), .p2c(io_devsel_n_i));
  pad_inout u_pad_pci_stop_n (.pad(pci_stop_n), .c2p(io_stop_n_o), .c2p_en(io_stop_n_oe), .p2c(io_stop_n_i));
  pad_inout u_pad_pci_perr_n (.pad(pci_perr_n), .c2p(io_perr_n_o), .c2p_en(io_perr_n_oe), .p2c(io_perr_n_i));
  pad_in u_pad_pci_serr_n (.pad(pci_serr_n), .p2c(io_serr_n_i));
  pad_in u_pad_pci_req_n_0 (.pad(pci_req_n[0]), .p2c(io_req_n_i[0]));
  pad_in u_pad_pci_req_n_1 (.pad(pci_req_n[1]), .p2c(io_req_n_i[1]));
  pad_in u_pad_pci_req_n_2 (.pad(pci_req_n[2]), .p2c(io_req_n_i[2]));
  pad_in u_pad_pci_req_n_3 (.pad(pci_req_n[3]), .p2c(io_req_n_i[3]));
  pad_out u_pad_pci_gnt_n_0 (.pad(pci_gnt_n[0]), .c2p(io_gnt_n_o[0]));
  pad_out u_pad_pci_gnt_n_1 (.pad(pci_gnt_n[1]), .c2p(io_gnt_n_o[1]));
  pad_out u_pad_pci_gnt_n_2 (.pad(pci_gnt_n[2]), .c2p(io_gnt_n_o[2]));
  pad_out u_pad_pci_gnt_n_3 (.pad(pci_gnt_n[3]), .c2p(io_gnt_n_o[3]));
  pad_in u_pad_pci_int_n_0 (.pad(pci_int_n[0]), .p2c(io_int_n_i[0]));
  pad_in u_pad_pci_int_n_1 (.pad(pci_int_n[1]), .p2c(io_int_n_i[1]));
  pad_in u_pad_pci_int_n_2 (.pad(pci_int_n[2]), .p2c(io_int_n_i[2]));
  pad_in u_pad_pci_int_n_3 (.pad(pci_int_n[3]), .p2c(io_int_n_i[3]));
  pad_in u_pad_pci_clk (.pad(pci_clk), .p2c(pci_clk_pad));
  pad_out u_pad_pci_rst_n (.pad(pci_rst_n), .c2p(io_rst_n_o));

  // pci express
  pad_analog u_pad_pcie_txp (.pad(pcie_txp), .padres(phy_txp));
  pad_analog u_pad_pcie_txn (.pad(pcie_txn), .padres(phy_txn));
  pad_analog u_pad_pcie_rxp (.pad(pcie_rxp), .padres(phy_rxp));
  pad_analog u_pad_pcie_rxn (.pad(pcie_rxn), .padres(phy_rxn));
  pad_analog u_pad_pcie_refclk_p (.pad(pcie_refclk_p), .padres(phy_refclk_p));
  pad_analog u_pad_pcie_refclk_n (.pad(pcie_refclk_n), .padres(phy_refclk_n));
  pad_in u_pad_perst_n (.pad(perst_n), .p2c(perst_n_pad));

  // test
  pad_in u_pad_test_mode (.pad(test_mode), .p2c(test_mode_pad));
  pad_in u_pad_scan_en (.pad(scan_en), .p2c(scan_en_pad));

  // supplies
  (* keep *) pad_vdd u_pad_vdd_0 ();
  (* keep *) pad_vdd u_pad_vdd_1 ();
  (* keep *) pad_vdd u_pad_vdd_2 ();
  (* keep *) pad_vdd u_pad_vdd_3 ();
  (* keep *) pad_vdd u_pad_vdd_4 ();
  (* keep *) pad_vss u_pad_vss_0 ();
  (* keep *) pad_vss u_pad_vss_1 ();
  (* keep *) pad_vss u_pad_vss_2 ();
  (* keep *) pad_vss u_pad_vss_3 ();
  (* keep *) pad_vss u_pad_vss_4 ();
  (* keep *) pad_iovdd u_pad_iovdd_0 ();
  (* keep *) pad_iovdd u_pad_iovdd_1 ();
  (* keep *) pad_iovdd u_pad_iovdd_2 ();
  (* keep *) pad_iovdd u_pad_iovdd_3 ();
  (* keep *) pad_iovss u_pad_iovss_0 ();
  (* keep *) pad_iovss u_pad_iovss_1 ();
  (* keep *) pad_iovss u_pad_iovss_2 ();
  (* keep *) pad_iovss u_pad_iovss_3 ();
  (* keep *) pad_vdd u_pad_vddphy ();
  (* keep *) pad_vss u_pad_vssphy ();

  // phy
  pcie_phy u_phy (
    .txp                (phy_txp),
    .txn                (phy_txn),
    .rxp                (phy_rxp),
    .rxn                (phy_rxn),
    .refclk_p           (phy_refclk_p),
    .refclk_n           (phy_refclk_n),
    .pclk               (phy_pclk),
    .pclk_in            (phy_pclk_in),
    .pipe_reset_n       (pipe_reset_n),
    .pipe_tx_data       (pipe_tx_data),
    .pipe_tx_datak      (pipe_tx_datak),
    .pipe_tx_elec_idle  (pipe_tx_elec_idle),
    .pipe_tx_detect_rx  (pipe_tx_detect_rx),
    .pipe_tx_compliance (pipe_tx_compliance),
    .pipe_rx_polarity   (pipe_rx_polarity),
    .pipe_power_down    (pipe_power_down),
    .pipe_rx_data       (pipe_rx_data),
    .pipe_rx_datak      (pipe_rx_datak),
    .pipe_rx_valid      (pipe_rx_valid),
    .pipe_rx_elec_idle  (pipe_rx_elec_idle),
    .pipe_rx_status     (pipe_rx_status),
    .pipe_phy_status    (pipe_phy_status)
  );

  // core
  ppb_core u_core (
    .phy_pclk           (phy_pclk),
    .phy_pclk_in        (phy_pclk_in),
    .pipe_reset_n       (pipe_reset_n),
    .pipe_tx_data       (pipe_tx_data),
    .pipe_tx_datak      (pipe_tx_datak),
    .pipe_tx_elec_idle  (pipe_tx_elec_idle),
    .pipe_tx_detect_rx  (pipe_tx_detect_rx),
    .pipe_tx_compliance (pipe_tx_compliance),
    .pipe_rx_polarity   (pipe_rx_polarity),
    .pipe_power_down    (pipe_power_down),
    .pipe_rx_data       (pipe_rx_data),
    .pipe_rx_datak      (pipe_rx_datak),
    .pipe_rx_valid      (pipe_rx_valid),
    .pipe_rx_elec_idle  (pipe_rx_elec_idle),
    .pipe_rx_status     (pipe_rx_status),
    .pipe_phy_status    (pipe_phy_status),
    .pci_clk_pad        (pci_clk_pad),
    .perst_n_pad        (perst_n_pad),
    .test_mode          (test_mode_pad),
    .scan_en            (scan_en_pad),
    .io_ad_i            (io_ad_i),
    .io_ad_o            (io_ad_o),
    .io_ad_oe           (io_ad_oe),
    .io_cbe_n_i         (io_cbe_n_i),
    .io_cbe_n_o         (io_cbe_n_o),
    .io_cbe_n_oe        (io_cbe_n_oe),
    .io_par_i           (io_par_i),
    .io_par_o           (io_par_o),
    .io_par_oe          (io_par_oe),
    .io_frame_n_i       (io_frame_n_i),
    .io_frame_n_o       (io_frame_n_o),
    .io_frame_n_oe      (io_frame_n_oe),
    .io_irdy_n_i        (io_irdy_n_i),
    .io_irdy_n_o        (io_irdy_n_o),
    .io_irdy_n_oe       (io_irdy_n_oe),
    .io_trdy_n_i        (io_trdy_n_i),
    .io_trdy_n_o        (io_trdy_n_o),
    .io_trdy_n_oe       (io_trdy_n_oe),
    .io_devsel_n_i      (io_devsel_n_i),
    .io_devsel_n_o      (io_devsel_n_o),
    .io_devsel_n_oe     (io_devsel_n_oe),
    .io_stop_n_i        (io_stop_n_i),
    .io_stop_n_o        (io_stop_n_o),
    .io_stop_n_oe       (io_stop_n_oe),
    .io_perr_n_i        (io_perr_n_i),
    .io_perr_n_o        (io_perr_n_o),
    .io_perr_n_oe       (io_perr_n_oe),
    .io_serr_n_i        (io_serr_n_i),
    .io_req_n_i         (io_req_n_i),
    .io_gnt_n_o         (io_gnt_n_o),
    .io_int_n_i         (io_int_n_i),
    .io_rst_n_o         (io_rst_n_o)
  );

endmodule
