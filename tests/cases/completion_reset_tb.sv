module completion_reset_tb;

  import pci_bench_pkg::*;
  import lp_pkg::*;

  localparam logic [31:0] MEMORY_BASE = 32'h8000_0000;
  localparam logic [31:0] MEMORY_LIMIT = 32'h800f_ffff;
  localparam logic [31:0] HOST_BASE = 32'h1000_0000;
  localparam logic [7:0] SECONDARY_BUS = 8'd1;
  localparam logic [7:0] SECONDARY_LATENCY = 8'h48;
  localparam realtime WATCHDOG = 1ms;

  // configuration registers and values
  localparam logic [11:0] REG_COMMAND = 12'h004;
  localparam logic [11:0] REG_BUSES = 12'h018;
  localparam logic [11:0] REG_MEMORY_WINDOW = 12'h020;
  localparam logic [11:0] REG_BRIDGE_CONTROL = 12'h03c;
  localparam logic [11:0] REG_DEVICE_CONTROL = 12'h058;
  localparam logic [11:0] REG_MBIST = 12'h074;
  localparam logic [31:0] MBIST_ALL_PASSED = 32'h0000_03ff;
  localparam logic [31:0] COMMAND_ENABLES = 32'h0000_0146;
  localparam logic [31:0] BRIDGE_CONTROL = 32'h0003_0000;
  localparam logic [31:0] PAYLOAD_256_READ_512 = 32'h0000_2020;

  // two completion pieces at a Max_Payload_Size of 256 bytes
  localparam int READ_WORDS = 128;

  // clocks and pins
  realtime period;
  logic bench_clk;
  logic pci_clk;
  logic refclk;
  logic perst_n;
  logic test_mode;
  logic scan_en;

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

  logic owner;
  logic claimed;

  // the line's pull-up, written as a driven 1, since the simulator leaves an undriven tri1 net at 0
  assign pci_serr_n = 1'b1;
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
    .test_mode     (test_mode),
    .scan_en       (scan_en)
  );

  link_partner lp ();

  pci_bus_master u_master (
    .clk      (bench_clk),
    .rst_n    (pci_rst_n),
    .req_n    (pci_req_n[0]),
    .gnt_n    (pci_gnt_n[0]),
    .ad       (pci_ad),
    .cbe_n    (pci_cbe_n),
    .par      (pci_par),
    .frame_n  (pci_frame_n),
    .irdy_n   (pci_irdy_n),
    .trdy_n   (pci_trdy_n),
    .devsel_n (pci_devsel_n),
    .stop_n   (pci_stop_n),
    .owner    (owner)
  );

  pci_memory_target u_memory (
    .clk      (bench_clk),
    .rst_n    (pci_rst_n),
    .base     (MEMORY_BASE),
    .limit    (MEMORY_LIMIT),
    .ad       (pci_ad),
    .cbe_n    (pci_cbe_n),
    .par      (pci_par),
    .frame_n  (pci_frame_n),
    .irdy_n   (pci_irdy_n),
    .trdy_n   (pci_trdy_n),
    .devsel_n (pci_devsel_n),
    .stop_n   (pci_stop_n),
    .claimed  (claimed)
  );

  pci_monitor u_monitor (
    .clk         (bench_clk),
    .rst_n       (pci_rst_n),
    .ad          (pci_ad),
    .cbe_n       (pci_cbe_n),
    .par         (pci_par),
    .frame_n     (pci_frame_n),
    .irdy_n      (pci_irdy_n),
    .trdy_n      (pci_trdy_n),
    .devsel_n    (pci_devsel_n),
    .stop_n      (pci_stop_n),
    .perr_n      (pci_perr_n),
    .serr_n      (pci_serr_n),
    .req_n       (pci_req_n),
    .gnt_n       (pci_gnt_n),
    .bench_owner ({3'b000, owner}),
    .bench_claim (claimed)
  );

  // pci clock, with the chip's edge 1 ns behind the bench's so that neither samples the other's new values
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 30.0;
    end
    bench_clk = 1'b0;
    pci_clk = 1'b0;
    forever begin
      #(period * 0.5ns - CHIP_CLOCK_LAG);
      bench_clk = 1'b1;
      #CHIP_CLOCK_LAG;
      pci_clk = 1'b1;
      #(period * 0.5ns - CHIP_CLOCK_LAG);
      bench_clk = 1'b0;
      #CHIP_CLOCK_LAG;
      pci_clk = 1'b0;
    end
  end

  initial begin
    refclk = 1'b0;
    forever begin
      #5ns;
      refclk = !refclk;
    end
  end

  initial begin
    #WATCHDOG;
    $display("BENCH FAIL watchdog: the test is still running after %0.0f us", WATCHDOG / 1us);
    $finish;
  end

  // test sequencing
  initial begin
    string test;

    perst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "completion_resets";
    end
    if (test == "completion_resets") begin
      test_completion_resets();
    end else begin
      bench_error($sformatf("unknown test %s", test));
    end

    if (lp.protocol_errors != 0 || phy_bench_pkg::phy_errors != 0) begin
      bench_error($sformatf("%0d protocol errors seen by the link partner and %0d by the PHY model", lp.protocol_errors,
                            phy_bench_pkg::phy_errors));
    end
    $display("simulated %0.1f us", $realtime / 1us);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test);
    end
    $finish;
  end

  // One posted header credit is advertised, and the partner holds back its UpdateFC while the read runs, so the
  // second of two upstream writes stays in the chip and the read completion must wait behind it. Each reset of the
  // core domain then falls while the completion waits.
  task automatic test_completion_resets();
    lp.advertised_ph = 1;
    pulse_perst();
    bring_up();
    first_accesses(0);

    hold_completion(MEMORY_BASE + 32'h4000, HOST_BASE + 32'h4000);
    pulse_perst();
    bring_up();
    first_accesses(1);
    wait_cut_read("perst_n");

    hold_completion(MEMORY_BASE + 32'h5000, HOST_BASE + 32'h5000);
    lp.link_down();
    lp.hold_update_fc[FC_POSTED] = 1'b0;
    lp.link_retrain();
    bring_up();
    first_accesses(2);
    wait_cut_read("a link-down");
  endtask

  task automatic pulse_perst();
    lp.hold_update_fc[FC_POSTED] = 1'b0;
    perst_n = 1'b0;
    #2us;
    perst_n = 1'b1;
  endtask

  task automatic bring_up();
    lp.wait_link_up();
    config_check(REG_MBIST, MBIST_ALL_PASSED);
    config_write(REG_BUSES, {SECONDARY_LATENCY, SECONDARY_BUS, SECONDARY_BUS, 8'h00});
    config_write(REG_MEMORY_WINDOW, {MEMORY_BASE[31:20] + 12'h00f, 4'h0, MEMORY_BASE[31:20], 4'h0});
    config_write(REG_BRIDGE_CONTROL, BRIDGE_CONTROL);
    config_write(REG_DEVICE_CONTROL, PAYLOAD_256_READ_512);
    config_write(REG_COMMAND, COMMAND_ENABLES);
  endtask

  // configuration of the bridge itself

  task automatic config_write(input logic [11:0] offset, input logic [31:0] value);
    logic [2:0] status;
    lp.cfg_write(1'b0, 8'd0, 5'd0, 3'd0, offset, value, 4'hf, status);
    if (status != STATUS_SC) begin
      bench_error($sformatf("configuration write to %h ended with status %b", offset, status));
    end
  endtask

  task automatic config_check(input logic [11:0] offset, input logic [31:0] expected);
    logic [2:0] status;
    logic [31:0] value;
    lp.cfg_read(1'b0, 8'd0, 5'd0, 3'd0, offset, status, value);
    if (status != STATUS_SC || value !== expected) begin
      bench_error($sformatf("configuration read of %h gave %h with status %b, expected %h", offset, value, status,
                            expected));
    end
  endtask

  // traffic

  function automatic logic [31:0] pattern_word(input logic [31:0] address, input int seed);
    return {address[15:2], 2'(seed), 16'(seed * 32'h9e37 + address[11:2])};
  endfunction

  task automatic upstream_write(input logic [31:0] address, input int words, input int seed);
    bench_call call;
    call = new(CALL_MASTER_WRITE);
    call.address = address;
    for (int index = 0; index < words; index++) begin
      call.data.push_back(pattern_word(address + 32'(4 * index), seed));
      call.enables.push_back(4'hf);
    end
    u_master.calls.push_back(call);
    while (!call.done) begin
      @(posedge bench_clk);
    end
    if (call.bus_status != STATUS_OK) begin
      bench_error($sformatf("upstream write to %h ended with %s", address, call.bus_status.name()));
    end
  endtask

  // after a reset the first accesses of both sides must work at once
  task automatic first_accesses(input int seed);
    logic [31:0] address;
    logic [31:0] data[$];
    logic [31:0] read_data[$];
    logic [2:0] status;
    logic arrived;

    address = MEMORY_BASE + 32'h6000 + 32'(256 * seed);
    for (int index = 0; index < 16; index++) begin
      data.push_back(pattern_word(address + 32'(4 * index), seed));
    end
    lp.mem_write(address, data, 4'hf, 4'hf);
    lp.mem_read(address, 16, 4'hf, 4'hf, status, read_data);
    if (status != STATUS_SC || read_data.size() != 16) begin
      bench_error($sformatf("host read of %h after a reset ended with status %b and %0d words", address, status,
                            read_data.size()));
    end else begin
      foreach (data[index]) begin
        if (read_data[index] !== data[index]) begin
          bench_error($sformatf("host read of %h after a reset: word %0d is %h, expected %h", address, index,
                                read_data[index], data[index]));
        end
      end
    end

    address = HOST_BASE + 32'h6000 + 32'(256 * seed);
    upstream_write(address, 16, seed);
    arrived = 1'b0;
    for (int clock = 0; clock < 2000 && !arrived; clock++) begin
      @(posedge bench_clk);
      arrived = lp.host_read(address + 32'd60) == pattern_word(address + 32'd60, seed);
    end
    if (!arrived) begin
      bench_error($sformatf("upstream write to %h after a reset did not reach the host", address));
    end
  endtask

  // the read whose completion a reset cuts
  logic cut_read_done;
  logic [2:0] cut_read_status;
  int cut_read_words;

  task automatic hold_completion(input logic [31:0] read_address, input logic [31:0] write_address);
    logic started;
    int idle;
    realtime issued;

    lp.hold_update_fc[FC_POSTED] = 1'b1;
    upstream_write(write_address, 1, 3);
    upstream_write(write_address + 32'h10, 1, 3);

    issued = $realtime;
    cut_read_done = 1'b0;
    fork
      begin
        logic [31:0] data[$];
        lp.mem_read(read_address, READ_WORDS, 4'hf, 4'hf, cut_read_status, data);
        cut_read_words = data.size();
        cut_read_done = 1'b1;
      end
    join_none

    // the bridge's read on the secondary bus, until the bus has been idle for 64 clocks
    started = 1'b0;
    idle = 0;
    for (int clock = 0; clock < 2000 && idle < 64; clock++) begin
      @(posedge bench_clk);
      if (!started) begin
        started = !pci_frame_n && pci_ad == read_address;
      end else if (pci_frame_n && pci_irdy_n) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    if (idle < 64) begin
      bench_error($sformatf("the bridge did not read %h on the secondary bus", read_address));
    end

    #2us;
    foreach (lp.upstream_log[index]) begin
      if (lp.upstream_log[index].arrival > issued &&
          (lp.upstream_log[index].kind == "Cpl" || lp.upstream_log[index].kind == "CplD")) begin
        bench_error($sformatf("the completion for %h passed an upstream write held for want of posted credits",
                              read_address));
      end
    end
  endtask

  task automatic wait_cut_read(input string cause);
    wait (cut_read_done);
    if (cut_read_status != STATUS_NONE) begin
      bench_error($sformatf("a read cut by %s ended with status %b and %0d words", cause, cut_read_status,
                            cut_read_words));
    end
  endtask

endmodule
