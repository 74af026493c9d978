`timescale 1ns/1ps
module xprop_tb;

  localparam realtime RESET_TIME = 2us;
  localparam realtime LINK_TIMEOUT = 1ms;
  localparam realtime IDLE_TIME = 20us;
  localparam int REPORTED = 20;

  logic pci_clk;
  logic refclk;
  logic perst_n;
  bit checking;
  int samples;
  int failures;

  // the bus has its pull-ups, so a pin that nobody drives reads high
  tri1 [31:0] pci_ad;
  tri1 [3:0] pci_cbe_n;
  tri1 pci_par;
  tri1 pci_frame_n;
  tri1 pci_irdy_n;
  tri1 pci_trdy_n;
  tri1 pci_devsel_n;
  tri1 pci_stop_n;
  tri1 pci_perr_n;
  tri1 pci_serr_n;
  tri1 [3:0] pci_req_n;
  tri1 [3:0] pci_int_n;
  wire [3:0] pci_gnt_n;
  wire pci_rst_n;
  wire pcie_txp;
  wire pcie_txn;
  wire pcie_rxp;
  wire pcie_rxn;
  wire pcie_refclk_p;
  wire pcie_refclk_n;

  assign pcie_refclk_p = refclk;
  assign pcie_refclk_n = !refclk;

  siracusa_ppb dut (
    .pci_ad        (pci_ad),
    .pci_cbe_n     (pci_cbe_n),
    .pci_par       (pci_par),
    .pci_frame_n   (pci_frame_n),
    .pci_irdy_n    (pci_irdy_n),
    .pci_trdy_n    (pci_trdy_n),
    .pci_devsel_n  (pci_devsel_n),
    .pci_stop_n    (pci_stop_n),
    .pci_perr_n    (pci_perr_n),
    .pci_serr_n    (pci_serr_n),
    .pci_req_n     (pci_req_n),
    .pci_gnt_n     (pci_gnt_n),
    .pci_int_n     (pci_int_n),
    .pci_clk       (pci_clk),
    .pci_rst_n     (pci_rst_n),
    .pcie_txp      (pcie_txp),
    .pcie_txn      (pcie_txn),
    .pcie_rxp      (pcie_rxp),
    .pcie_rxn      (pcie_rxn),
    .pcie_refclk_p (pcie_refclk_p),
    .pcie_refclk_n (pcie_refclk_n),
    .perst_n       (perst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0)
  );

  link_partner lp ();

  initial begin
    pci_clk = 1'b0;
    forever begin
      #15ns;
      pci_clk = !pci_clk;
    end
  end

  initial begin
    refclk = 1'b0;
    forever begin
      #5ns;
      refclk = !refclk;
    end
  end

  function automatic void expect_known(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      failures++;
      if (failures <= REPORTED) begin
        $display("XPROP FAIL %s is %b at %0.3f us", name, value, $realtime / 1us);
      end
    end
  endfunction

  function automatic void expect_driven(input string name, input logic enable, input logic value);
    expect_known($sformatf("enable of %s", name), enable);
    if (enable === 1'b1 && value === 1'bz) begin
      failures++;
      if (failures <= REPORTED) begin
        $display("XPROP FAIL %s is enabled and its driver is open at %0.3f us", name, $realtime / 1us);
      end
    end
  endfunction

  function automatic void check();
    // pci control pins
    expect_known("pci_frame_n", pci_frame_n);
    expect_known("pci_irdy_n", pci_irdy_n);
    expect_known("pci_trdy_n", pci_trdy_n);
    expect_known("pci_stop_n", pci_stop_n);
    expect_known("pci_devsel_n", pci_devsel_n);
    expect_known("pci_perr_n", pci_perr_n);
    expect_known("pci_rst_n", pci_rst_n);
    for (int line = 0; line < 4; line++) begin
      expect_known($sformatf("pci_gnt_n[%0d]", line), pci_gnt_n[line]);
    end

    // pad enables
    for (int line = 0; line < 32; line++) begin
      expect_driven($sformatf("pci_ad[%0d]", line), dut.io_ad_oe[line], dut.io_ad_o[line]);
    end
    for (int line = 0; line < 4; line++) begin
      expect_driven($sformatf("pci_cbe_n[%0d]", line), dut.io_cbe_n_oe[line], dut.io_cbe_n_o[line]);
    end
    expect_driven("pci_par", dut.io_par_oe, dut.io_par_o);
    expect_driven("pci_frame_n", dut.io_frame_n_oe, dut.io_frame_n_o);
    expect_driven("pci_irdy_n", dut.io_irdy_n_oe, dut.io_irdy_n_o);
    expect_driven("pci_trdy_n", dut.io_trdy_n_oe, dut.io_trdy_n_o);
    expect_driven("pci_devsel_n", dut.io_devsel_n_oe, dut.io_devsel_n_o);
    expect_driven("pci_stop_n", dut.io_stop_n_oe, dut.io_stop_n_o);
    expect_driven("pci_perr_n", dut.io_perr_n_oe, dut.io_perr_n_o);

    // pipe control pins of the phy
    expect_known("pipe_reset_n", dut.u_phy.pipe_reset_n);
    expect_known("pipe_tx_elec_idle", dut.u_phy.pipe_tx_elec_idle);
    expect_known("pipe_tx_detect_rx", dut.u_phy.pipe_tx_detect_rx);
    expect_known("pipe_tx_compliance", dut.u_phy.pipe_tx_compliance);
    expect_known("pipe_rx_polarity", dut.u_phy.pipe_rx_polarity);
    expect_known("pipe_power_down[0]", dut.u_phy.pipe_power_down[0]);
    expect_known("pipe_power_down[1]", dut.u_phy.pipe_power_down[1]);
    samples++;
  endfunction

  // sampled in the middle of each clock's period
  always @(negedge pci_clk) begin
    if (checking) begin
      check();
    end
  end

  always @(negedge dut.u_phy.pclk) begin
    if (checking) begin
      check();
    end
  end

  initial begin
    perst_n = 1'b0;
    checking = 1'b0;
    samples = 0;
    failures = 0;

    // The phy model takes its power state from the pins when its reset falls, which at time zero is before the
    // chip's own reset has reached them, so the reset is given twice.
    #RESET_TIME;
    perst_n = 1'b1;
    #100ns;
    perst_n = 1'b0;
    #100ns;
    checking = 1'b1;
    #(RESET_TIME - 100ns);
    perst_n = 1'b1;

    fork
      lp.wait_link_up();
      #LINK_TIMEOUT;
    join_any
    disable fork;
    if (!lp.link_up) begin
      $display("XPROP FAIL the link is not up %0.1f us after reset", LINK_TIMEOUT / 1us);
      failures++;
    end else begin
      $display("link up at %0.1f us", $realtime / 1us);
    end
    #IDLE_TIME;

    $display("XPROP %s %0d samples, %0d unknown", failures == 0 ? "PASS" : "FAIL", samples, failures);
    $finish;
  end

endmodule
