`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 50ns;
  localparam int SPARE = 64;

  int flops;
  int cycles;
  logic pci_clk;
  logic perst_n;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;

  wire [31:0] pci_ad;
  wire [3:0] pci_cbe_n;
  wire pci_par;
  wire pci_frame_n;
  wire pci_irdy_n;
  wire pci_trdy_n;
  wire pci_devsel_n;
  wire pci_stop_n;
  wire pci_perr_n;
  wire [3:0] pci_gnt_n;
  wire pci_rst_n;
  wire pcie_txp;
  wire pcie_txn;
  wire pcie_rxp;
  wire pcie_rxn;
  wire pcie_refclk_p;
  wire pcie_refclk_n;

  assign pci_ad[7:0] = scan_in;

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
    .pci_serr_n    (1'b1),
    .pci_req_n     (4'hf),
    .pci_gnt_n     (pci_gnt_n),
    .pci_int_n     (4'hf),
    .pci_clk       (pci_clk),
    .pci_rst_n     (pci_rst_n),
    .pcie_txp      (pcie_txp),
    .pcie_txn      (pcie_txn),
    .pcie_rxp      (pcie_rxp),
    .pcie_rxn      (pcie_rxn),
    .pcie_refclk_p (pcie_refclk_p),
    .pcie_refclk_n (pcie_refclk_n),
    .perst_n       (perst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en)
  );

  // bits shifted in and seen at the scan outputs, one row per clock
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL no flop count given");
      $finish;
    end
    cycles = 2 * (flops / CHAINS + 1) + SPARE;
    sent = new[cycles];
    seen = new[cycles];
    pci_clk = 1'b0;
    perst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // the output is sampled and the next bit applied while the clock is low
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      seen[cycle] = pci_ad[15:8];
      scan_in = CHAINS'($urandom);
      sent[cycle] = scan_in;
      #(PERIOD / 4);
      pci_clk = 1'b1;
      #(PERIOD / 2);
      pci_clk = 1'b0;
    end

    report();
    $finish;
  end

  // A chain of L flops shows the bit applied before clock k just before clock k + L. At least SPARE bits are
  // compared, so a random pattern cannot match at a wrong length.
  task automatic report();
    int lengths [CHAINS];
    int total;
    int shortest;
    int longest;
    bit failed;
    logic [CHAINS-1:0] in_row;
    logic [CHAINS-1:0] out_row;
    total = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = -1;
      for (int length = 1; length < cycles - SPARE && lengths[chain] < 0; length++) begin
        bit match;
        match = 1;
        for (int cycle = length; cycle < cycles && match; cycle++) begin
          out_row = seen[cycle];
          in_row = sent[cycle - length];
          match = out_row[chain] === in_row[chain];
        end
        if (match) begin
          lengths[chain] = length;
        end
      end
      if (lengths[chain] < 0) begin
        int unknown;
        unknown = 0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
          out_row = seen[cycle];
          unknown += $isunknown(out_row[chain]);
        end
        $display("SCAN FAIL chain %0d: the pattern from pci_ad[%0d] never reaches pci_ad[%0d] (%0d of %0d samples unknown)",
                 chain, chain, chain + 8, unknown, cycles);
        failed = 1;
      end else begin
        $display("chain %0d: %0d flops from pci_ad[%0d] to pci_ad[%0d]", chain, lengths[chain], chain, chain + 8);
        total += lengths[chain];
      end
    end
    if (!failed) begin
      shortest = lengths[0];
      longest = lengths[0];
      foreach (lengths[chain]) begin
        shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
        longest = lengths[chain] > longest ? lengths[chain] : longest;
      end
      if (longest - shortest > 1) begin
        $display("SCAN FAIL chains differ by %0d flops", longest - shortest);
        failed = 1;
      end
      if (total != flops) begin
        $display("SCAN FAIL the chains hold %0d flops and the netlist has %0d scan flops", total, flops);
        failed = 1;
      end
    end
    $display("SCAN %s %0d flops in %0d chains", failed ? "FAIL" : "PASS", total, CHAINS);
  endtask

endmodule
