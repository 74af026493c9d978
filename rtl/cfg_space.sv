module cfg_space
  import ppb_pkg::*;
(
  input  logic        clk,
  input  logic        branch_clk,
  output logic        branch_en,
  input  logic        rst_n,
  input  logic        perst_n,
  input  logic        scan_en,

  // access from the transaction layer
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_reg,
  input  logic [3:0]  cfg_be,
  input  logic [31:0] cfg_wdata,
  input  logic [7:0]  cfg_bus,
  input  logic [4:0]  cfg_device,
  output logic [31:0] cfg_rdata,

  // routing state
  output logic [15:0] cfg_id,
  output logic        cfg_io_en,
  output logic        cfg_mem_en,
  output logic [7:0]  cfg_sec_bus,
  output logic [7:0]  cfg_sub_bus,
  output logic [11:0] cfg_mem_base,
  output logic [11:0] cfg_mem_limit,
  output logic [11:0] cfg_pref_base,
  output logic [11:0] cfg_pref_limit,
  output logic [3:0]  cfg_io_base,
  output logic [3:0]  cfg_io_limit,
  output logic        mps_256,
  output logic        sbr,
  output logic        aspm_l0s,
  output logic        aspm_l1,
  output logic        in_d3hot,
  output logic        extended_synch,

  // copy published to the pci side
  output logic        cfgx_toggle,
  output logic [11:0] cfgx_mem_base,
  output logic [11:0] cfgx_mem_limit,
  output logic [11:0] cfgx_pref_base,
  output logic [11:0] cfgx_pref_limit,
  output logic [3:0]  cfgx_io_base,
  output logic [3:0]  cfgx_io_limit,
  output logic        cfgx_bme,
  output logic        cfgx_parity_resp,
  output logic        cfgx_serr_en,
  output logic        cfgx_master_abort_mode,
  output logic [7:0]  cfgx_sec_latency,
  output logic [7:0]  cfgx_cache_line,

  // error events of the core domain
  input  logic        ur_posted_evt,
  input  logic        ur_np_evt,
  input  logic        malformed_evt,
  input  logic        poisoned_evt,
  input  logic        poisoned_cpl_evt,
  input  logic        ucpl_evt,
  input  logic        cpl_ur_evt,
  input  logic        cpl_ca_evt,
  input  logic        ca_sent_evt,
  input  logic        discard_evt,
  input  logic        cpl_timeout_evt,
  input  logic        unexp_cpl_evt,

  // event toggles of the pci domain
  input  logic [2:0]  mst_evt_toggle,
  input  logic [1:0]  tgt_evt_toggle,
  input  logic        serr_toggle,

  input  logic        mbist_done,
  input  logic [8:0]  mbist_pass,

  // error messages to send
  output logic        err_cor_req,
  output logic        err_nonfatal_req,
  output logic        err_fatal_req
);

  // header registers
  logic        cmd_io;
  logic        cmd_mem;
  logic        cmd_bme;
  logic        cmd_parity;
  logic        cmd_serr;
  logic [7:0]  cache_line;
  logic [7:0]  primary_bus;
  logic [7:0]  secondary_bus;
  logic [7:0]  subordinate_bus;
  logic [7:0]  sec_latency;
  logic [3:0]  io_base;
  logic [3:0]  io_limit;
  logic [3:0]  mem_base_low;
  logic [7:0]  mem_base_high;
  logic [3:0]  mem_limit_low;
  logic [7:0]  mem_limit_high;
  logic [3:0]  pref_base_low;
  logic [7:0]  pref_base_high;
  logic [3:0]  pref_limit_low;
  logic [7:0]  pref_limit_high;
  logic [11:0] mem_base;
  logic [11:0] mem_limit;
  logic [11:0] pref_base;
  logic [11:0] pref_limit;
  logic [7:0]  interrupt_line;
  logic        bc_parity;
  logic        bc_serr;
  logic        bc_master_abort_mode;
  logic        bc_sbr;
  logic        bc_discard_serr;

  // capability registers
  logic [1:0]  power_state;
  logic        dc_cor_en;
  logic        dc_nonfatal_en;
  logic        dc_fatal_en;
  logic        dc_ur_en;
  logic [2:0]  dc_mps;
  logic [2:0]  dc_mrrs;
  logic [1:0]  lc_aspm;
  logic        lc_common_clock;
  logic        lc_extended_synch;
  logic [7:0]  id_bus;
  logic [4:0]  id_device;

  // sticky status
  logic [5:0]  status_err;
  logic [5:0]  sec_status_err;
  logic [3:0]  dev_status;
  logic        bc_discard_status;

  logic        d3hot;

  assign mem_base = {mem_base_high, mem_base_low};
  assign mem_limit = {mem_limit_high, mem_limit_low};
  assign pref_base = {pref_base_high, pref_base_low};
  assign pref_limit = {pref_limit_high, pref_limit_low};
  assign d3hot = (power_state == 2'b11);
  assign cfg_id = {id_bus, id_device, 3'd0};
  assign cfg_io_en = cmd_io && !d3hot;
  assign cfg_mem_en = cmd_mem && !d3hot;
  assign cfg_sec_bus = secondary_bus;
  assign cfg_sub_bus = subordinate_bus;
  assign cfg_mem_base = mem_base;
  assign cfg_mem_limit = mem_limit;
  assign cfg_pref_base = pref_base;
  assign cfg_pref_limit = pref_limit;
  assign cfg_io_base = io_base;
  assign cfg_io_limit = io_limit;
  assign mps_256 = (dc_mps != 3'd0);
  assign sbr = bc_sbr;
  assign aspm_l0s = lc_aspm[0];
  assign aspm_l1 = lc_aspm[1];
  assign in_d3hot = d3hot;
  assign extended_synch = lc_extended_synch;

  // write decode
  logic        wr;
  logic [31:0] wmask;
  logic [31:0] wdata;
  logic [3:0]  lane_write;
  logic        id_write;

  assign wr = cfg_req && cfg_write && (cfg_reg[9:6] == 4'd0);
  assign wmask = {{8{cfg_be[3]}}, {8{cfg_be[2]}}, {8{cfg_be[1]}}, {8{cfg_be[0]}}};
  assign wdata = cfg_wdata & wmask;
  assign lane_write = {4{wr}} & cfg_be;
  assign id_write = cfg_req && cfg_write;

  function automatic logic write_to(input logic [5:0] index, input logic [5:0] target);
    write_to = (index == target);
  endfunction

  // register clocks, one per byte lane
  logic [3:0] lane_clk;
  logic       id_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    clock_gate u_lane_gate (
      .clk     (branch_clk),
      .en      (lane_write[lane]),
      .test_en (scan_en),
      .gclk    (lane_clk[lane])
    );
  end

  clock_gate u_id_gate (
    .clk     (branch_clk),
    .en      (id_write),
    .test_en (scan_en),
    .gclk    (id_clk)
  );

  always_ff @(posedge id_clk or negedge rst_n) begin
    if (!rst_n) begin
      id_bus <= 8'd0;
      id_device <= 5'd0;
    end else begin
      id_bus <= cfg_bus;
      id_device <= cfg_device;
    end
  end

  // byte 0
  always_ff @(posedge lane_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      cmd_io <= 1'b0;
      cmd_mem <= 1'b0;
      cmd_bme <= 1'b0;
      cmd_parity <= 1'b0;
      cache_line <= 8'd0;
      primary_bus <= 8'd0;
      io_base <= 4'd0;
      mem_base_low <= 4'd0;
      pref_base_low <= 4'd0;
      interrupt_line <= 8'd0;
      power_state <= 2'b00;
      dc_cor_en <= 1'b0;
      dc_nonfatal_en <= 1'b0;
      dc_fatal_en <= 1'b0;
      dc_ur_en <= 1'b0;
      dc_mps <= 3'd0;
      lc_aspm <= 2'b00;
      lc_common_clock <= 1'b0;
      lc_extended_synch <= 1'b0;
    end else begin
      if (write_to(cfg_reg[5:0], 6'h01)) begin
        cmd_io <= wdata[0];
        cmd_mem <= wdata[1];
        cmd_bme <= wdata[2];
        cmd_parity <= wdata[6];
      end
      if (write_to(cfg_reg[5:0], 6'h03)) begin
        cache_line <= wdata[7:0];
      end
      if (write_to(cfg_reg[5:0], 6'h06)) begin
        primary_bus <= wdata[7:0];
      end
      if (write_to(cfg_reg[5:0], 6'h07)) begin
        io_base <= wdata[7:4];
      end
      if (write_to(cfg_reg[5:0], 6'h08)) begin
        mem_base_low <= wdata[7:4];
      end
      if (write_to(cfg_reg[5:0], 6'h09)) begin
        pref_base_low <= wdata[7:4];
      end
      if (write_to(cfg_reg[5:0], 6'h0f)) begin
        interrupt_line <= wdata[7:0];
      end
      // only D0 and D3hot exist, so other power states are ignored
      if (write_to(cfg_reg[5:0], 6'h11) && (wdata[1:0] == 2'b00 || wdata[1:0] == 2'b11)) begin
        power_state <= wdata[1:0];
      end
      if (write_to(cfg_reg[5:0], 6'h16)) begin
        dc_cor_en <= wdata[0];
        dc_nonfatal_en <= wdata[1];
        dc_fatal_en <= wdata[2];
        dc_ur_en <= wdata[3];
        dc_mps <= wdata[7:5];
      end
      if (write_to(cfg_reg[5:0], 6'h18)) begin
        lc_aspm <= wdata[1:0];
        lc_common_clock <= wdata[6];
        lc_extended_synch <= wdata[7];
      end
    end
  end

  // byte 1
  always_ff @(posedge lane_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      cmd_serr <= 1'b0;
      secondary_bus <= 8'd0;
      io_limit <= 4'd0;
      mem_base_high <= 8'd0;
      pref_base_high <= 8'd0;
      dc_mrrs <= 3'd2;
    end else begin
      if (write_to(cfg_reg[5:0], 6'h01)) begin
        cmd_serr <= wdata[8];
      end
      if (write_to(cfg_reg[5:0], 6'h06)) begin
        secondary_bus <= wdata[15:8];
      end
      if (write_to(cfg_reg[5:0], 6'h07)) begin
        io_limit <= wdata[15:12];
      end
      if (write_to(cfg_reg[5:0], 6'h08)) begin
        mem_base_high <= wdata[15:8];
      end
      if (write_to(cfg_reg[5:0], 6'h09)) begin
        pref_base_high <= wdata[15:8];
      end
      if (write_to(cfg_reg[5:0], 6'h16)) begin
        dc_mrrs <= wdata[14:12];
      end
    end
  end

  // byte 2
  always_ff @(posedge lane_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      subordinate_bus <= 8'd0;
      mem_limit_low <= 4'd0;
      pref_limit_low <= 4'd0;
      bc_parity <= 1'b0;
      bc_serr <= 1'b0;
      bc_master_abort_mode <= 1'b0;
      bc_sbr <= 1'b0;
    end else begin
      if (write_to(cfg_reg[5:0], 6'h06)) begin
        subordinate_bus <= wdata[23:16];
      end
      if (write_to(cfg_reg[5:0], 6'h08)) begin
        mem_limit_low <= wdata[23:20];
      end
      if (write_to(cfg_reg[5:0], 6'h09)) begin
        pref_limit_low <= wdata[23:20];
      end
      if (write_to(cfg_reg[5:0], 6'h0f)) begin
        bc_parity <= wdata[16];
        bc_serr <= wdata[17];
        bc_master_abort_mode <= wdata[21];
        bc_sbr <= wdata[22];
      end
    end
  end

  // byte 3
  always_ff @(posedge lane_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      sec_latency <= 8'd0;
      mem_limit_high <= 8'd0;
      pref_limit_high <= 8'd0;
      bc_discard_serr <= 1'b0;
    end else begin
      if (write_to(cfg_reg[5:0], 6'h06)) begin
        sec_latency <= wdata[31:24];
      end
      if (write_to(cfg_reg[5:0], 6'h08)) begin
        mem_limit_high <= wdata[31:24];
      end
      if (write_to(cfg_reg[5:0], 6'h09)) begin
        pref_limit_high <= wdata[31:24];
      end
      if (write_to(cfg_reg[5:0], 6'h0f)) begin
        bc_discard_serr <= wdata[27];
      end
    end
  end

  // events from the pci side
  logic [5:0] pci_toggle_sync;
  logic [5:0] pci_toggle_seen;
  logic [5:0] pci_evt;

  sync_2ff #(.WIDTH(6)) u_evt_sync (
    .clk   (clk),
    .rst_n (perst_n),
    .d     ({mst_evt_toggle, tgt_evt_toggle, serr_toggle}),
    .q     (pci_toggle_sync)
  );

  assign pci_evt = pci_toggle_sync ^ pci_toggle_seen;

  // error signalling
  logic send_nonfatal;
  logic send_fatal;
  logic cor_now;
  logic nonfatal_now;
  logic fatal_now;

  assign send_nonfatal = dc_nonfatal_en || cmd_serr;
  assign send_fatal = dc_fatal_en || cmd_serr;
  assign cor_now = dc_cor_en && ((ur_np_evt && dc_ur_en) || ucpl_evt || unexp_cpl_evt);
  assign nonfatal_now = send_nonfatal && ((ur_posted_evt && dc_ur_en) || cpl_timeout_evt || poisoned_evt
                                          || (discard_evt && bc_discard_serr));
  assign fatal_now = send_fatal && (malformed_evt || (pci_evt[0] && bc_serr));

  // status and event clock
  logic event_any;
  logic status_clk;

  assign event_any = ur_posted_evt || ur_np_evt || malformed_evt || poisoned_evt || poisoned_cpl_evt || ucpl_evt
                     || cpl_ur_evt || cpl_ca_evt || ca_sent_evt || discard_evt || cpl_timeout_evt || unexp_cpl_evt
                     || (pci_evt != 6'd0);

  logic status_en;

  assign status_en = event_any || wr || err_cor_req || err_nonfatal_req || err_fatal_req;

  clock_gate u_status_gate (
    .clk     (branch_clk),
    .en      (status_en),
    .test_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk or negedge perst_n) begin
    if (!perst_n) begin
      pci_toggle_seen <= 6'd0;
    end else begin
      pci_toggle_seen <= pci_toggle_sync;
    end
  end

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      err_cor_req <= 1'b0;
      err_nonfatal_req <= 1'b0;
      err_fatal_req <= 1'b0;
    end else begin
      err_cor_req <= cor_now;
      err_nonfatal_req <= nonfatal_now;
      err_fatal_req <= fatal_now;
    end
  end

  // sticky status, cleared by writing ones
  logic [5:0] status_set;
  logic [5:0] sec_status_set;
  logic [3:0] dev_status_set;
  logic [5:0] status_clear;
  logic [5:0] sec_status_clear;
  logic [3:0] dev_status_clear;

  assign status_set = {poisoned_evt, (nonfatal_now || fatal_now) && cmd_serr, cpl_ur_evt, cpl_ca_evt, ca_sent_evt,
                       poisoned_cpl_evt && cmd_parity};
  assign sec_status_set = {pci_evt[2], pci_evt[0], pci_evt[4], pci_evt[3], pci_evt[1], pci_evt[5]};
  assign dev_status_set = {ur_np_evt || ur_posted_evt,
                           malformed_evt || (pci_evt[0] && bc_serr),
                           ur_posted_evt || cpl_timeout_evt || poisoned_evt || (discard_evt && bc_discard_serr),
                           ur_np_evt || ucpl_evt || unexp_cpl_evt};

  assign status_clear = (wr && write_to(cfg_reg[5:0], 6'h01)) ? {wdata[31:27], wdata[24]} : 6'd0;
  assign sec_status_clear = (wr && write_to(cfg_reg[5:0], 6'h07)) ? {wdata[31:27], wdata[24]} : 6'd0;
  assign dev_status_clear = (wr && write_to(cfg_reg[5:0], 6'h16)) ? wdata[19:16] : 4'd0;

  always_ff @(posedge status_clk or negedge perst_n) begin
    if (!perst_n) begin
      status_err <= 6'd0;
      sec_status_err <= 6'd0;
      dev_status <= 4'd0;
      bc_discard_status <= 1'b0;
    end else begin
      status_err <= (status_err & ~status_clear) | status_set;
      sec_status_err <= (sec_status_err & ~sec_status_clear) | sec_status_set;
      dev_status <= (dev_status & ~dev_status_clear) | dev_status_set;
      if (discard_evt) begin
        bc_discard_status <= 1'b1;
      end else if (wr && write_to(cfg_reg[5:0], 6'h0f) && cfg_be[3] && wdata[26]) begin
        bc_discard_status <= 1'b0;
      end
    end
  end

  // read
  logic [7:0]  revision;
  logic [15:0] status_word;
  logic [15:0] sec_status_word;
  logic [31:0] read_value;

  assign status_word = {status_err[5:1], 2'b00, status_err[0], 3'b000, 1'b1, 4'd0};
  assign sec_status_word = {sec_status_err[5:1], 2'b01, sec_status_err[0], 8'd0};

  revision_id #(
    .VALUE (REVISION_ID)
  ) u_revision (
    .value (revision)
  );

  always_comb begin
    read_value = 32'd0;
    if (cfg_reg[9:6] == 4'd0) begin
      case (cfg_reg[5:0])
        6'h00: read_value = {DEVICE_ID, VENDOR_ID};
        6'h01: read_value = {status_word, 7'd0, cmd_serr, 1'b0, cmd_parity, 3'd0, cmd_bme, cmd_mem, cmd_io};
        6'h02: read_value = {24'h060400, revision};
        6'h03: read_value = {16'h0001, 8'd0, cache_line};
        6'h06: read_value = {sec_latency, subordinate_bus, secondary_bus, primary_bus};
        6'h07: read_value = {sec_status_word, io_limit, 4'd0, io_base, 4'd0};
        6'h08: read_value = {mem_limit, 4'd0, mem_base, 4'd0};
        6'h09: read_value = {pref_limit, 4'd0, pref_base, 4'd0};
        6'h0d: read_value = 32'h0000_0040;
        6'h0f: read_value = {4'd0, bc_discard_serr, bc_discard_status, 3'd0, bc_sbr, bc_master_abort_mode, 3'd0,
                             bc_serr, bc_parity, 8'd0, interrupt_line};
        6'h10: read_value = 32'h0003_5001;
        6'h11: read_value = {28'd0, 1'b1, 1'b0, power_state};
        6'h14: read_value = 32'h0071_7010;
        6'h15: read_value = 32'h0000_8001;
        6'h16: read_value = {12'd0, dev_status, 1'b0, dc_mrrs, 4'd0, dc_mps, 1'b0, dc_ur_en, dc_fatal_en,
                             dc_nonfatal_en, dc_cor_en};
        6'h17: read_value = 32'h0001_CC11;
        6'h18: read_value = {6'b000000, 6'd1, 4'd1, 8'd0, lc_extended_synch, lc_common_clock, 4'd0, lc_aspm};
        6'h1c: read_value = 32'h0008_0009;
        6'h1d: read_value = {22'd0, mbist_pass, mbist_done};
        default: read_value = 32'd0;
      endcase
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk     (branch_clk),
    .en      (cfg_req),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

  // published copy, held for at least 32 cycles so the pci side samples stable fields. Nothing is published during a
  // core reset, so the target keeps claiming and retrying upstream cycles until the reset ends; the cleared registers
  // go out after it.
  localparam int PUBLISH_BITS = 76;

  logic [PUBLISH_BITS-1:0] live;
  logic [PUBLISH_BITS-1:0] published;
  logic [4:0]              hold;

  assign live = {mem_base, mem_limit, pref_base, pref_limit, io_base, io_limit, cmd_bme && !d3hot, bc_parity, bc_serr,
                 bc_master_abort_mode, sec_latency, cache_line};
  assign {cfgx_mem_base, cfgx_mem_limit, cfgx_pref_base, cfgx_pref_limit, cfgx_io_base, cfgx_io_limit, cfgx_bme,
          cfgx_parity_resp, cfgx_serr_en, cfgx_master_abort_mode, cfgx_sec_latency, cfgx_cache_line} = published;

  logic changed;
  logic publish_clk;

  assign changed = live != published;

  logic publish_en;

  assign publish_en = changed || hold != 5'd0;

  clock_gate u_publish_gate (
    .clk     (branch_clk),
    .en      (publish_en),
    .test_en (scan_en),
    .gclk    (publish_clk)
  );

  always_ff @(posedge publish_clk or negedge perst_n) begin
    if (!perst_n) begin
      published <= '0;
      cfgx_toggle <= 1'b0;
      hold <= 5'd0;
    end else if (hold != 5'd0) begin
      hold <= hold - 5'd1;
    end else if (changed && rst_n) begin
      published <= live;
      cfgx_toggle <= !cfgx_toggle;
      hold <= 5'd31;
    end
  end

  // branch enable
  assign branch_en = (|lane_write)
                     || id_write
                     || status_en
                     || cfg_req
                     || publish_en;

endmodule
