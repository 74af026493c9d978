module pci_io (
  input  logic        pci_clk,
  input  logic        pci_rst_n,
  input  logic        pci_perst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_out,
  input  logic        mbist_done,
  input  logic [8:0]  mbist_pass,

  input  logic [31:0] io_ad_i,
  output logic [31:0] io_ad_o,
  output logic [31:0] io_ad_oe,
  input  logic [3:0]  io_cbe_n_i,
  output logic [3:0]  io_cbe_n_o,
  output logic [3:0]  io_cbe_n_oe,
  input  logic        io_par_i,
  output logic        io_par_o,
  output logic        io_par_oe,
  input  logic        io_frame_n_i,
  output logic        io_frame_n_o,
  output logic        io_frame_n_oe,
  input  logic        io_irdy_n_i,
  output logic        io_irdy_n_o,
  output logic        io_irdy_n_oe,
  input  logic        io_trdy_n_i,
  output logic        io_trdy_n_o,
  output logic        io_trdy_n_oe,
  input  logic        io_devsel_n_i,
  output logic        io_devsel_n_o,
  output logic        io_devsel_n_oe,
  input  logic        io_stop_n_i,
  output logic        io_stop_n_o,
  output logic        io_stop_n_oe,
  input  logic        io_perr_n_i,
  output logic        io_perr_n_o,
  output logic        io_perr_n_oe,
  input  logic        io_serr_n_i,
  input  logic [3:0]  io_int_n_i,

  output logic        bus_frame,
  output logic        bus_irdy,
  output logic        bus_trdy,
  output logic        bus_stop,
  output logic        bus_devsel,
  output logic [3:0]  bus_cbe_n,
  output logic        bus_frame_q,
  output logic [31:0] bus_ad_q,
  output logic [3:0]  bus_cbe_n_q,
  output logic        bus_perr_q,
  output logic        parity_mismatch,
  output logic        data_parity_error,

  output logic        own_frame,
  output logic        own_irdy,
  output logic        own_trdy,
  output logic        own_stop,

  input  logic        tgt_ctl_oe_next,
  input  logic        tgt_trdy_next,
  input  logic        tgt_stop_next,
  input  logic        tgt_devsel_next,
  input  logic        tgt_ad_oe_next,
  input  logic        tgt_ad_load,
  input  logic [31:0] tgt_ad,
  input  logic        tgt_receive,

  input  logic        mst_frame_oe_next,
  input  logic        mst_irdy_oe_next,
  input  logic        mst_frame_next,
  input  logic        mst_irdy_next,
  input  logic        mst_ad_oe_next,
  input  logic        mst_ad_load,
  input  logic [31:0] mst_ad,
  input  logic        mst_cbe_oe_next,
  input  logic        mst_cbe_load,
  input  logic [3:0]  mst_cbe_n,
  input  logic        mst_receive,

  input  logic        park_grant,
  input  logic        parity_resp,

  output logic [3:0]  int_n_q,
  output logic        serr_toggle
);

  // pad inputs, asserted high
  assign bus_frame = !io_frame_n_i;
  assign bus_irdy = !io_irdy_n_i;
  assign bus_trdy = !io_trdy_n_i;
  assign bus_stop = !io_stop_n_i;
  assign bus_devsel = !io_devsel_n_i;
  assign bus_cbe_n = io_cbe_n_i;

  // input registers
  // AD and C/BE# are used only from the address phase and from data phases, which have FRAME# or IRDY# asserted. The
  // parity check, PERR# and the SERR# edge detector keep the clock on until their flags have cleared.
  logic bus_irdy_q;
  logic perr_on;
  logic perr_drive;
  logic serr_q;
  logic serr_last;
  logic sample_en;
  logic sample_clk;

  assign sample_en = bus_frame
                     || bus_irdy
                     || !io_perr_n_i
                     || bus_frame_q
                     || bus_irdy_q
                     || bus_perr_q
                     || data_parity_error
                     || perr_drive
                     || serr_q
                     || serr_last;

  clock_gate u_sample_gate (
    .clk     (pci_clk),
    .en      (sample_en),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge pci_rst_n) begin
    if (!pci_rst_n) begin
      bus_frame_q <= 1'b0;
      bus_irdy_q <= 1'b0;
      bus_ad_q <= '0;
      bus_cbe_n_q <= '1;
      bus_perr_q <= 1'b0;
    end else begin
      bus_frame_q <= bus_frame;
      bus_irdy_q <= bus_irdy;
      bus_ad_q <= io_ad_i;
      bus_cbe_n_q <= io_cbe_n_i;
      bus_perr_q <= !io_perr_n_i;
    end
  end

  // INTx# is asynchronous, so it is sampled on the free-running clock and kept out of every gate enable.
  always_ff @(posedge pci_clk or negedge pci_rst_n) begin
    if (!pci_rst_n)
      int_n_q <= '1;
    else
      int_n_q <= io_int_n_i;
  end

  // parking
  // The bridge drives AD, C/BE# and PAR on an idle bus only while its grant is held into the next clock, so a grant
  // that moves to another master releases the lines one clock before that master can see its GNT#.
  logic park;

  assign park = park_grant && !bus_frame && !bus_irdy;

  // output registers
  logic [31:0] ad_out;
  logic        ad_drive;
  logic [3:0]  cbe_n_out;
  logic        cbe_drive;
  logic        par_out;
  logic        par_drive;
  logic        frame_drive;
  logic        irdy_drive;
  logic        ctl_target_drive;
  logic        trdy_on;
  logic        stop_on;
  logic        devsel_on;
  logic [3:0]  cbe_on_bus;

  assign cbe_on_bus = cbe_drive ? cbe_n_out : io_cbe_n_i;

  // drive clock
  // The target can claim only with FRAME# in the input register and the master starts through mst_frame_oe_next, and
  // each keeps its control enables set until it is done. The clock runs two more cycles after the last activity or
  // park change, so AD and C/BE# reach their parked values and PAR follows them.
  logic drive_active;
  logic [1:0] settle;
  logic drive_en;
  logic drive_clk;

  assign drive_active = mst_frame_oe_next
                        || frame_drive
                        || irdy_drive
                        || bus_frame_q
                        || ctl_target_drive
                        || park != ad_drive;
  assign drive_en = drive_active || settle != 2'b00;

  clock_gate u_drive_gate (
    .clk     (pci_clk),
    .en      (drive_en),
    .test_en (scan_en),
    .gclk    (drive_clk)
  );

  always_ff @(posedge drive_clk or negedge pci_rst_n) begin
    if (!pci_rst_n) begin
      settle <= '0;
      ad_out <= '0;
      ad_drive <= 1'b0;
      cbe_n_out <= '0;
      cbe_drive <= 1'b0;
      par_out <= 1'b0;
      par_drive <= 1'b0;
      frame_drive <= 1'b0;
      irdy_drive <= 1'b0;
      own_frame <= 1'b0;
      own_irdy <= 1'b0;
      ctl_target_drive <= 1'b0;
      trdy_on <= 1'b0;
      stop_on <= 1'b0;
      devsel_on <= 1'b0;
    end else begin
      settle <= {settle[0], drive_active};
      ad_drive <= mst_ad_oe_next || tgt_ad_oe_next || park;
      if (mst_ad_load) begin
        ad_out <= mst_ad;
      end else if (tgt_ad_load) begin
        ad_out <= tgt_ad;
      end else if (park) begin
        ad_out <= '0;
      end

      cbe_drive <= mst_cbe_oe_next || park;
      if (mst_cbe_load) begin
        cbe_n_out <= mst_cbe_n;
      end else if (park) begin
        cbe_n_out <= '0;
      end

      // parity of the previous clock
      par_drive <= ad_drive;
      par_out <= ^{ad_out, cbe_on_bus};

      frame_drive <= mst_frame_oe_next;
      irdy_drive <= mst_irdy_oe_next;
      own_frame <= mst_frame_next;
      own_irdy <= mst_irdy_next;

      ctl_target_drive <= tgt_ctl_oe_next;
      trdy_on <= tgt_trdy_next;
      stop_on <= tgt_stop_next;
      devsel_on <= tgt_devsel_next;
    end
  end

  assign own_trdy = trdy_on;
  assign own_stop = stop_on;

  // data parity check
  logic receive_q;
  logic parity_error_now;

  assign parity_mismatch = ^{bus_ad_q, bus_cbe_n_q, io_par_i};
  assign parity_error_now = receive_q && parity_mismatch;

  always_ff @(posedge sample_clk or negedge pci_rst_n) begin
    if (!pci_rst_n) begin
      receive_q <= 1'b0;
      data_parity_error <= 1'b0;
      perr_on <= 1'b0;
      perr_drive <= 1'b0;
    end else begin
      receive_q <= tgt_receive || mst_receive;
      data_parity_error <= parity_error_now;
      perr_on <= parity_error_now && parity_resp;
      perr_drive <= (parity_error_now && parity_resp) || perr_on;
    end
  end

  // system error input
  // SERR# is open drain and rises slowly on its pull-up, so its first register stays on the free-running clock and the
  // pad reaches no gate enable.
  always_ff @(posedge pci_clk or negedge pci_rst_n) begin
    if (!pci_rst_n)
      serr_q <= 1'b0;
    else
      serr_q <= !io_serr_n_i;
  end

  always_ff @(posedge sample_clk or negedge pci_rst_n) begin
    if (!pci_rst_n)
      serr_last <= 1'b0;
    else
      serr_last <= serr_q;
  end

  always_ff @(posedge sample_clk or negedge pci_perst_n) begin
    if (!pci_perst_n)
      serr_toggle <= 1'b0;
    else if (serr_q && !serr_last)
      serr_toggle <= !serr_toggle;
  end

  // pads and test overrides
  // In shift mode only AD[15:8] drive, with the scan chain outputs, so the tester can drive the scan inputs on AD[7:0].
  // In test mode AD[17:16] show the memory test flags and AD[19:18] stay inputs for the capture clock enables.
  logic shift;
  logic [31:0] ad_enable;

  assign shift = test_mode && scan_en;

  always_comb begin
    ad_enable = {32{ad_drive && !shift}};
    ad_enable[15:8] = {8{ad_drive || shift}};
    ad_enable[17:16] = {2{(ad_drive && !shift) || test_mode}};
    ad_enable[19:18] = {2{ad_drive && !test_mode}};
  end

  always_comb begin
    io_ad_o = ad_out;
    if (shift) begin
      io_ad_o[15:8] = scan_out;
    end
    if (test_mode) begin
      io_ad_o[17:16] = {&mbist_pass, mbist_done};
    end
  end

  assign io_ad_oe = ad_enable;
  assign io_cbe_n_o = cbe_n_out;
  assign io_cbe_n_oe = {4{cbe_drive && !shift}};
  assign io_par_o = par_out;
  assign io_par_oe = par_drive && !shift;
  assign io_frame_n_o = !own_frame;
  assign io_frame_n_oe = frame_drive && !shift;
  assign io_irdy_n_o = !own_irdy;
  assign io_irdy_n_oe = irdy_drive && !shift;
  assign io_trdy_n_o = !trdy_on;
  assign io_trdy_n_oe = ctl_target_drive && !shift;
  assign io_stop_n_o = !stop_on;
  assign io_stop_n_oe = ctl_target_drive && !shift;
  assign io_devsel_n_o = !devsel_on;
  assign io_devsel_n_oe = ctl_target_drive && !shift;
  assign io_perr_n_o = !perr_on;
  assign io_perr_n_oe = perr_drive && !shift;

endmodule
