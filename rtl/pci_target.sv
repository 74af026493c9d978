module pci_target
  import ppb_pkg::*;
(
  input  logic        pci_clk,
  input  logic        branch_clk,
  output logic        branch_en,
  input  logic        pci_rst_n,
  input  logic        pci_perst_n,
  input  logic        core_in_reset_pci,
  input  logic        scan_en,

  input  logic        cfgx_toggle,
  input  logic [11:0] cfgx_mem_base,
  input  logic [11:0] cfgx_mem_limit,
  input  logic [11:0] cfgx_pref_base,
  input  logic [11:0] cfgx_pref_limit,
  input  logic        cfgx_bme,
  input  logic        cfgx_parity_resp,
  input  logic [7:0]  cfgx_sec_latency,
  output logic        parity_resp,
  output logic [7:0]  sec_latency,

  input  logic        bus_frame,
  input  logic        bus_irdy,
  input  logic [3:0]  bus_cbe_n,
  input  logic        bus_frame_q,
  input  logic [31:0] bus_ad_q,
  input  logic [3:0]  bus_cbe_n_q,
  input  logic        parity_mismatch,
  input  logic        data_parity_error,
  input  logic        own_trdy,
  input  logic        own_stop,
  input  logic [2:0]  bus_owner,

  output logic        tgt_ctl_oe_next,
  output logic        tgt_trdy_next,
  output logic        tgt_stop_next,
  output logic        tgt_devsel_next,
  output logic        tgt_ad_oe_next,
  output logic        tgt_ad_load,
  output logic [31:0] tgt_ad,
  output logic        tgt_receive,

  output logic        wr_start,
  output logic [31:2] wr_addr,
  output logic [3:0]  wr_first_be,
  output logic [3:0]  wr_last_be,
  output logic        wr_valid,
  output logic [31:0] wr_data,
  output logic        wr_commit,
  output logic        wr_drop,
  input  logic        wr_ready,
  input  logic        wr_open,
  input  logic [3:0]  wr_count,
  input  logic [3:0]  rd_count_w,

  output logic        lk_req_toggle,
  output logic        lookup_busy,
  output logic        lk_op,
  output logic [31:2] lk_addr,
  output logic [3:0]  lk_cmd,
  output logic [3:0]  lk_be,
  output logic [1:0]  lk_master,
  output logic [2:0]  lk_entry,
  input  logic        lk_rsp_toggle,
  input  logic [1:0]  lk_rsp_kind,
  input  logic [2:0]  lk_rsp_entry,
  input  logic [6:0]  lk_rsp_dw,

  output logic [1:0]  pfb_men,
  output logic        pfb_ren,
  output logic [7:0]  pfb_addr,
  input  logic [31:0] pfb_dout0,
  input  logic [31:0] pfb_dout1,

  output logic        target_writes_pending,
  output logic [1:0]  tgt_evt_toggle
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WRITE = 3'd1;
  localparam logic [2:0] READ_WAIT = 3'd2;
  localparam logic [2:0] READ_DATA = 3'd3;
  localparam logic [2:0] STOP_WAIT = 3'd4;
  localparam logic [2:0] TURN = 3'd5;

  localparam logic [2:0] BRIDGE = 3'd4;

  // A data answer seen after clock 5 cannot reach the bus by clock 7.
  localparam logic [2:0] LAST_DATA_CLOCK = 3'd5;
  localparam logic [2:0] TIMEOUT_CLOCK = 3'd6;

  // configuration copy
  logic [11:0] mem_base;
  logic [11:0] mem_limit;
  logic [11:0] pref_base;
  logic [11:0] pref_limit;
  logic bme;

  logic shadow_branch_en;

  pci_config_shadow u_shadow (
    .pci_clk          (pci_clk),
    .branch_clk       (branch_clk),
    .branch_en        (shadow_branch_en),
    .pci_perst_n      (pci_perst_n),
    .scan_en          (scan_en),
    .cfgx_toggle      (cfgx_toggle),
    .cfgx_mem_base    (cfgx_mem_base),
    .cfgx_mem_limit   (cfgx_mem_limit),
    .cfgx_pref_base   (cfgx_pref_base),
    .cfgx_pref_limit  (cfgx_pref_limit),
    .cfgx_bme         (cfgx_bme),
    .cfgx_parity_resp (cfgx_parity_resp),
    .cfgx_sec_latency (cfgx_sec_latency),
    .mem_base         (mem_base),
    .mem_limit        (mem_limit),
    .pref_base        (pref_base),
    .pref_limit       (pref_limit),
    .bme              (bme),
    .parity_resp      (parity_resp),
    .sec_latency      (sec_latency)
  );

  logic [2:0] state;
  logic [2:0] state_next;

  // address decode
  logic frame_last;
  logic address_phase;
  logic [3:0] command;
  logic memory_read;
  logic memory_write;
  logic in_memory_window;
  logic in_prefetch_window;
  logic address_parity_error;
  logic claim;
  logic linear;

  assign address_phase = bus_frame_q && !frame_last;
  assign command = bus_cbe_n_q;
  assign memory_read = command == CMD_MEM_READ || command == CMD_MEM_READ_LINE || command == CMD_MEM_READ_MULT;
  assign memory_write = command == CMD_MEM_WRITE || command == CMD_MEM_WRITE_INV;
  assign in_memory_window = bus_ad_q[31:20] >= mem_base && bus_ad_q[31:20] <= mem_limit;
  assign in_prefetch_window = bus_ad_q[31:20] >= pref_base && bus_ad_q[31:20] <= pref_limit;
  assign address_parity_error = address_phase && parity_mismatch;
  assign linear = bus_ad_q[1:0] == 2'b00;
  assign claim = address_phase
                 && state == IDLE
                 && (memory_read || memory_write)
                 && bme
                 && !in_memory_window
                 && !in_prefetch_window
                 && bus_owner != BRIDGE
                 && !(address_parity_error && parity_resp);

  // lookup channel
  // The toggles and request fields are cleared by perst only, as in the queue, so every request gets exactly one
  // answer across a reset of either domain. An answer that comes when no lookup waits for it is dropped.
  logic response_sync;
  logic channel_busy;
  logic lookup_pending;
  logic response_here;
  logic lookup_ok;
  logic lookup_now;
  logic release_now;

  sync_2ff u_response_sync (
    .clk   (pci_clk),
    .rst_n (pci_perst_n),
    .d     (lk_rsp_toggle),
    .q     (response_sync)
  );

  assign channel_busy = lk_req_toggle != response_sync;
  assign lookup_busy = channel_busy;
  assign response_here = lookup_pending && !channel_busy;

  // posted writes
  logic write_transfer;
  logic burst_first;
  logic [31:2] dw_addr;
  logic queue_room;
  logic entry_room;
  logic entry_available;
  logic writes_pending;
  logic writer_branch_en;

  pci_post_writer u_writer (
    .pci_clk         (branch_clk),
    .branch_en       (writer_branch_en),
    .pci_rst_n       (pci_rst_n),
    .scan_en         (scan_en),
    .transfer        (write_transfer),
    .burst_first     (burst_first),
    .burst_active    (state == WRITE),
    .dw_addr         (dw_addr),
    .bus_cbe_n       (bus_cbe_n),
    .bus_ad_q        (bus_ad_q),
    .bus_cbe_n_q     (bus_cbe_n_q),
    .queue_room      (queue_room),
    .entry_room      (entry_room),
    .entry_available (entry_available),
    .writes_pending  (writes_pending),
    .wr_start        (wr_start),
    .wr_addr         (wr_addr),
    .wr_first_be     (wr_first_be),
    .wr_last_be      (wr_last_be),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_commit       (wr_commit),
    .wr_drop         (wr_drop),
    .wr_ready        (wr_ready),
    .wr_open         (wr_open),
    .wr_count        (wr_count),
    .rd_count_w      (rd_count_w)
  );

  assign target_writes_pending = writes_pending;

  // A read waits until every earlier posted write is committed, so it cannot pass one upstream.
  assign lookup_ok = !core_in_reset_pci && !channel_busy && !writes_pending;

  // read data
  logic is_read;
  logic single_phase;
  logic [2:0] clock_count;
  logic target_abort;
  logic release_due;
  logic [2:0] entry;
  logic [6:0] deliver_dw;
  logic [6:0] words_issued;
  logic [6:0] words_loaded;
  logic read_q;
  logic [31:0] skid0;
  logic [31:0] skid1;
  logic [1:0] skid_count;
  logic [31:0] dout_word;
  logic first_read;
  logic pipe_read;
  logic [2:0] read_entry;
  logic transfer;
  logic word_needed;
  logic word_ready;
  logic load_word;
  logic last_word;

  assign transfer = own_trdy && bus_irdy;
  assign dout_word = entry[2] ? pfb_dout1 : pfb_dout0;
  assign first_read = state == READ_WAIT && response_here && lk_rsp_kind == LK_DATA && clock_count <= LAST_DATA_CLOCK;
  assign pipe_read = state == READ_DATA && words_issued != deliver_dw && {1'b0, skid_count} + 3'(read_q) < 3'd2;
  assign read_entry = first_read ? lk_rsp_entry : entry;

  // prefetch memory port
  assign pfb_ren = first_read || pipe_read;
  assign pfb_men = {pfb_ren && read_entry[2], pfb_ren && !read_entry[2]};
  assign pfb_addr = {read_entry[1:0], first_read ? 6'd0 : words_issued[5:0]};

  assign word_needed = !own_trdy || transfer;
  assign word_ready = skid_count != 2'd0 || read_q;
  assign load_word = state == READ_DATA && word_needed && words_loaded != deliver_dw && word_ready;
  assign last_word = words_loaded + 7'd1 == deliver_dw;

  // The read data passes the memory select and the skid select before the AD register. This is the one path from a
  // memory output that is not a flop, which the 30 ns clock easily allows, because a flop there would move TRDY#
  // past clock 7.
  assign tgt_ad = skid_count != 2'd0 ? skid0 : dout_word;
  assign tgt_ad_load = load_word;

  // bus state
  always_comb begin
    state_next = state;
    tgt_ctl_oe_next = 1'b0;
    tgt_trdy_next = 1'b0;
    tgt_stop_next = 1'b0;
    tgt_devsel_next = 1'b0;
    tgt_ad_oe_next = 1'b0;
    lookup_now = 1'b0;
    release_now = 1'b0;
    write_transfer = 1'b0;

    case (state)
      IDLE: begin
        if (claim) begin
          tgt_ctl_oe_next = 1'b1;
          tgt_devsel_next = 1'b1;
          if (memory_write) begin
            if (entry_available) begin
              state_next = WRITE;
              tgt_trdy_next = !writes_pending;
              tgt_stop_next = !writes_pending && !linear;
            end else begin
              state_next = STOP_WAIT;
              tgt_stop_next = 1'b1;
            end
          end else begin
            tgt_ad_oe_next = 1'b1;
            if (lookup_ok) begin
              state_next = READ_WAIT;
              lookup_now = 1'b1;
            end else begin
              state_next = STOP_WAIT;
              tgt_stop_next = 1'b1;
            end
          end
        end
      end

      WRITE: begin
        tgt_ctl_oe_next = 1'b1;
        tgt_devsel_next = 1'b1;
        write_transfer = transfer;
        if (transfer && !bus_frame) begin
          state_next = TURN;
          tgt_devsel_next = 1'b0;
        end else if (transfer && own_stop) begin
          state_next = STOP_WAIT;
          tgt_stop_next = 1'b1;
        end else if (own_trdy && !transfer) begin
          tgt_trdy_next = 1'b1;
          tgt_stop_next = own_stop;
        end else if (!wr_open) begin
          state_next = STOP_WAIT;
          tgt_stop_next = 1'b1;
        end else if (burst_first && !transfer) begin
          // The first data phase waits for the last entry of an earlier burst to commit, and is retried at clock 7
          // if that entry is still open at clock 6.
          if (!writes_pending) begin
            tgt_trdy_next = 1'b1;
            tgt_stop_next = single_phase;
          end else if (clock_count == TIMEOUT_CLOCK) begin
            state_next = STOP_WAIT;
            tgt_stop_next = 1'b1;
          end
        end else if (!entry_room) begin
          state_next = STOP_WAIT;
          tgt_stop_next = 1'b1;
        end else begin
          tgt_trdy_next = queue_room;
        end
      end

      READ_WAIT: begin
        tgt_ctl_oe_next = 1'b1;
        tgt_devsel_next = 1'b1;
        tgt_ad_oe_next = 1'b1;
        if (first_read) begin
          state_next = READ_DATA;
        end else if (response_here || clock_count == TIMEOUT_CLOCK) begin
          state_next = STOP_WAIT;
          tgt_stop_next = 1'b1;
          tgt_devsel_next = !(response_here && lk_rsp_kind == LK_ABORT);
        end
      end

      READ_DATA: begin
        tgt_ctl_oe_next = 1'b1;
        tgt_devsel_next = 1'b1;
        tgt_ad_oe_next = 1'b1;
        if (transfer && !bus_frame) begin
          state_next = TURN;
          tgt_devsel_next = 1'b0;
          tgt_ad_oe_next = 1'b0;
        end else if (transfer && own_stop) begin
          state_next = STOP_WAIT;
          tgt_stop_next = 1'b1;
        end else if (own_trdy && !transfer) begin
          tgt_trdy_next = 1'b1;
          tgt_stop_next = own_stop;
        end else if (load_word) begin
          tgt_trdy_next = 1'b1;
          tgt_stop_next = last_word;
        end
      end

      STOP_WAIT: begin
        tgt_ctl_oe_next = 1'b1;
        tgt_devsel_next = !target_abort;
        tgt_stop_next = 1'b1;
        tgt_ad_oe_next = is_read;
        if (own_stop && !bus_frame) begin
          state_next = TURN;
          tgt_devsel_next = 1'b0;
          tgt_stop_next = 1'b0;
          tgt_ad_oe_next = 1'b0;
        end
      end

      TURN: begin
        tgt_ctl_oe_next = 1'b0;
        state_next = IDLE;
        release_now = release_due;
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign tgt_receive = write_transfer;

  // transaction clock
  // A claim needs FRAME# in the input register, and every later step has the state off IDLE. The event toggles also
  // see the parity error flag, which can come two clocks after a transaction ends.
  logic transaction_en;
  logic transaction_clk;

  assign transaction_en = bus_frame_q || frame_last || state != IDLE || data_parity_error;

  clock_gate u_transaction_gate (
    .clk     (branch_clk),
    .en      (transaction_en),
    .test_en (scan_en),
    .gclk    (transaction_clk)
  );

  always_ff @(posedge transaction_clk or negedge pci_rst_n) begin
    if (!pci_rst_n) begin
      state <= IDLE;
      frame_last <= 1'b0;
      is_read <= 1'b0;
      single_phase <= 1'b0;
      burst_first <= 1'b0;
      dw_addr <= '0;
      clock_count <= '0;
      target_abort <= 1'b0;
      lookup_pending <= 1'b0;
      release_due <= 1'b0;
    end else begin
      state <= state_next;
      frame_last <= bus_frame_q;

      if (claim) begin
        is_read <= memory_read;
        single_phase <= !linear;
        burst_first <= 1'b1;
        dw_addr <= bus_ad_q[31:2];
        clock_count <= 3'd2;
        target_abort <= 1'b0;
      end else begin
        if (write_transfer) begin
          burst_first <= 1'b0;
          dw_addr <= dw_addr + 1'b1;
        end
        if (state == READ_WAIT || (state == WRITE && burst_first)) begin
          clock_count <= clock_count + 1'b1;
        end
      end

      if (state == READ_WAIT && response_here && lk_rsp_kind == LK_ABORT) begin
        target_abort <= 1'b1;
      end

      if (lookup_now) begin
        lookup_pending <= 1'b1;
      end else if (state == READ_WAIT && (response_here || clock_count == TIMEOUT_CLOCK)) begin
        lookup_pending <= 1'b0;
      end

      if (first_read) begin
        release_due <= 1'b1;
      end else if (release_now) begin
        release_due <= 1'b0;
      end
    end
  end

  // lookup request registers
  logic lookup_en;
  logic lookup_clk;

  assign lookup_en = address_phase || state == TURN;

  clock_gate u_lookup_gate (
    .clk     (branch_clk),
    .en      (lookup_en),
    .test_en (scan_en),
    .gclk    (lookup_clk)
  );

  always_ff @(posedge lookup_clk or negedge pci_perst_n) begin
    if (!pci_perst_n) begin
      lk_req_toggle <= 1'b0;
      lk_op <= 1'b0;
      lk_addr <= '0;
      lk_cmd <= '0;
      lk_be <= '0;
      lk_master <= '0;
      lk_entry <= '0;
    end else if (lookup_now) begin
      lk_req_toggle <= !lk_req_toggle;
      lk_op <= 1'b0;
      lk_addr <= bus_ad_q[31:2];
      lk_cmd <= command;
      lk_be <= ~bus_cbe_n;
      lk_master <= bus_owner[1:0];
    end else if (release_now) begin
      lk_req_toggle <= !lk_req_toggle;
      lk_op <= 1'b1;
      lk_entry <= entry;
    end
  end

  // read pipeline
  logic skid_pop;
  logic skid_push;

  assign skid_pop = load_word && skid_count != 2'd0;
  assign skid_push = read_q && !(load_word && skid_count == 2'd0);

  // A memory read issued in the last data phase lands in the skid buffer one clock later, in TURN or STOP_WAIT.
  logic read_en;
  logic read_clk;

  assign read_en = state == READ_WAIT || state == READ_DATA || read_q;

  clock_gate u_read_gate (
    .clk     (branch_clk),
    .en      (read_en),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge pci_rst_n) begin
    if (!pci_rst_n) begin
      entry <= '0;
      deliver_dw <= '0;
      words_issued <= '0;
      words_loaded <= '0;
      read_q <= 1'b0;
      skid_count <= '0;
      skid0 <= '0;
      skid1 <= '0;
    end else begin
      read_q <= pfb_ren;
      if (first_read) begin
        entry <= lk_rsp_entry;
        deliver_dw <= single_phase ? 7'd1 : lk_rsp_dw;
        words_issued <= 7'd1;
        words_loaded <= '0;
        skid_count <= '0;
      end else begin
        if (pipe_read) begin
          words_issued <= words_issued + 1'b1;
        end
        if (load_word) begin
          words_loaded <= words_loaded + 1'b1;
        end
        skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
        case ({skid_pop, skid_push})
          2'b10: begin
            skid0 <= skid1;
          end
          2'b01: begin
            if (skid_count == 2'd0) begin
              skid0 <= dout_word;
            end else begin
              skid1 <= dout_word;
            end
          end
          2'b11: begin
            if (skid_count == 2'd1) begin
              skid0 <= dout_word;
            end else begin
              skid0 <= skid1;
              skid1 <= dout_word;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // status events
  logic signaled_abort;

  assign signaled_abort = state == READ_WAIT && response_here && lk_rsp_kind == LK_ABORT;

  always_ff @(posedge transaction_clk or negedge pci_perst_n) begin
    if (!pci_perst_n) begin
      tgt_evt_toggle <= '0;
    end else begin
      if (address_parity_error || data_parity_error) begin
        tgt_evt_toggle[1] <= !tgt_evt_toggle[1];
      end
      if (signaled_abort) begin
        tgt_evt_toggle[0] <= !tgt_evt_toggle[0];
      end
    end
  end

  // branch enable
  assign branch_en = transaction_en
                     || lookup_en
                     || read_en
                     || shadow_branch_en
                     || writer_branch_en;

endmodule
