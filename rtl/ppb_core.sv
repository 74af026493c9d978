module ppb_core
  import ppb_pkg::*;
(
  input  logic        phy_pclk,
  output logic        phy_pclk_in,
  output logic        pipe_reset_n,
  output logic [15:0] pipe_tx_data,
  output logic [1:0]  pipe_tx_datak,
  output logic        pipe_tx_elec_idle,
  output logic        pipe_tx_detect_rx,
  output logic        pipe_tx_compliance,
  output logic        pipe_rx_polarity,
  output logic [1:0]  pipe_power_down,
  input  logic [15:0] pipe_rx_data,
  input  logic [1:0]  pipe_rx_datak,
  input  logic        pipe_rx_valid,
  input  logic        pipe_rx_elec_idle,
  input  logic [2:0]  pipe_rx_status,
  input  logic        pipe_phy_status,
  input  logic        pci_clk_pad,
  input  logic        perst_n_pad,
  input  logic        test_mode,
  input  logic        scan_en,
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
  input  logic [3:0]  io_req_n_i,
  output logic [3:0]  io_gnt_n_o,
  input  logic [3:0]  io_int_n_i,
  output logic        io_rst_n_o
);

  import ppb_pkg::*;

  // clocks and resets
  logic pclk_wake;
  logic pclk;
  logic pci_clk;
  logic mbist_pclk;
  logic mbist_pci_clk;
  logic core_perst_n;
  logic pci_perst_n;
  logic phy_rst_n;
  logic core_rst_n;
  logic pci_rst_n;
  logic core_in_reset_pci;
  logic pci_in_reset_core;
  logic pci_tick_toggle;
  logic link_down;
  logic hot_reset;
  logic sbr;
  logic mbist_done;
  logic [PCLK_BRANCHES-1:0] pclk_branch;
  logic [PCLK_BRANCHES-1:0] pclk_branch_en;
  logic [PCI_CLK_BRANCHES-1:0] pci_clk_branch;
  logic [PCI_CLK_BRANCHES-1:0] pci_clk_branch_en;
  logic dll_tx_branch_en;
  logic tl_rx_branch_en;
  logic pwd_w_branch_en;
  logic pwd_r_branch_en;
  logic pwu_w_branch_en;
  logic pwu_r_branch_en;
  logic prefetch_branch_en;
  logic target_branch_en;
  logic rc_pclk_branch_en;
  logic rc_pci_clk_branch_en;

  clock_reset u_clock_reset (
    .phy_pclk          (phy_pclk),
    .pci_clk_pad       (pci_clk_pad),
    .perst_n_pad       (perst_n_pad),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .capture_en_core   (io_ad_i[18]),
    .capture_en_pci    (io_ad_i[19]),
    .link_down         (link_down),
    .hot_reset         (hot_reset),
    .sbr               (sbr),
    .mbist_done        (mbist_done),
    .sleep             (sleep),
    .sleep_l23         (l23),
    .wake_rx_elec_idle (rx_elec_idle),
    .wake_pci          (wake_pci),
    .pclk_branch_en    (pclk_branch_en),
    .pci_clk_branch_en (pci_clk_branch_en),
    .pclk_wake         (pclk_wake),
    .pclk              (pclk),
    .pci_clk           (pci_clk),
    .pclk_branch       (pclk_branch),
    .pci_clk_branch    (pci_clk_branch),
    .mbist_pclk        (mbist_pclk),
    .mbist_pci_clk     (mbist_pci_clk),
    .core_perst_n      (core_perst_n),
    .pci_perst_n       (pci_perst_n),
    .phy_rst_n         (phy_rst_n),
    .core_rst_n        (core_rst_n),
    .pci_rst_n         (pci_rst_n),
    .core_in_reset_pci (core_in_reset_pci),
    .pci_in_reset_core (pci_in_reset_core),
    .pipe_reset_n      (pipe_reset_n),
    .io_rst_n_o        (io_rst_n_o),
    .pci_tick_toggle   (pci_tick_toggle)
  );

  // The phy times its pipe pins against its clock input, which stays on the wake branch, since the phy keeps its
  // RxElecIdle output registered while the tree is stopped in L1.
  assign phy_pclk_in = pclk_wake;

  // link power management
  logic       sleep;
  logic       l23;
  logic       rx_elec_idle;
  logic       wake_pci;
  logic       pwu_w_empty;
  logic       pwu_r_empty;
  logic       pwd_r_empty;
  logic       pwd_w_empty;
  logic       lookup_busy;
  logic       rc_core_idle;
  logic       aspm_l1;
  logic       in_d3hot;
  logic       l1_go;
  logic       l1_exit;
  logic       l1_state;
  logic       l1_idle;
  logic       tlp_block;
  logic       dll_quiet;
  logic       replay_empty;
  logic       pm_request_ack;
  logic       rx_busy;
  logic       aspm_nak;
  logic       tl_rx_busy;
  logic       tl_tx_busy;
  logic       tlp_active;
  logic       tlp_sent;
  logic       pme_to_ack_sent;
  logic       credits_ok;
  logic       bridge_busy;
  link_pkg::pm_request_t pm_request;

  // memory bist
  logic            a_bist_en;
  logic            a_bist_men;
  logic            a_bist_wen;
  logic            a_bist_ren;
  logic [7:0]      a_bist_addr;
  logic [31:0]     a_bist_din;
  logic            b_bist_en;
  logic            b_bist_men;
  logic            b_bist_wen;
  logic            b_bist_ren;
  logic [7:0]      b_bist_addr;
  logic [31:0]     b_bist_din;
  logic [8:0]      mbist_pass;

  // sram ports of the units
  logic            rpl_men;
  logic            rpl_wen;
  logic            rpl_ren;
  logic [7:0]      rpl_addr;
  logic [31:0]     rpl_din;
  logic [31:0]     rpl_dout;
  logic            rxb_men;
  logic            rxb_wen;
  logic            rxb_ren;
  logic [7:0]      rxb_addr;
  logic [31:0]     rxb_din;
  logic [31:0]     rxb_dout;
  logic [1:0]      pwd_ma_men;
  logic            pwd_ma_wen;
  logic            pwd_ma_ren;
  logic [7:0]      pwd_ma_addr;
  logic [31:0]     pwd_ma_din;
  logic [31:0]     pwd_ma_dout0;
  logic [31:0]     pwd_ma_dout1;
  logic [1:0]      pwd_mb_men;
  logic            pwd_mb_wen;
  logic            pwd_mb_ren;
  logic [7:0]      pwd_mb_addr;
  logic [31:0]     pwd_mb_din;
  logic [31:0]     pwd_mb_dout0;
  logic [31:0]     pwd_mb_dout1;
  logic [1:0]      pwu_ma_men;
  logic            pwu_ma_wen;
  logic            pwu_ma_ren;
  logic [7:0]      pwu_ma_addr;
  logic [31:0]     pwu_ma_din;
  logic [31:0]     pwu_ma_dout0;
  logic [31:0]     pwu_ma_dout1;
  logic [1:0]      pwu_mb_men;
  logic            pwu_mb_wen;
  logic            pwu_mb_ren;
  logic [7:0]      pwu_mb_addr;
  logic [31:0]     pwu_mb_din;
  logic [31:0]     pwu_mb_dout0;
  logic [31:0]     pwu_mb_dout1;
  logic [1:0]      pfa_men;
  logic            pfa_wen;
  logic [7:0]      pfa_addr;
  logic [31:0]     pfa_din;
  logic [31:0]     pfa_dout0;
  logic [31:0]     pfa_dout1;
  logic [1:0]      pfb_men;
  logic            pfb_ren;
  logic [7:0]      pfb_addr;
  logic [31:0]     pfb_dout0;
  logic [31:0]     pfb_dout1;
  logic            rc_ma_men;
  logic            rc_ma_wen;
  logic            rc_ma_ren;
  logic [7:0]      rc_ma_addr;
  logic [31:0]     rc_ma_din;
  logic [31:0]     rc_ma_dout;
  logic            rc_mb_men;
  logic            rc_mb_wen;
  logic            rc_mb_ren;
  logic [7:0]      rc_mb_addr;
  logic [31:0]     rc_mb_din;
  logic [31:0]     rc_mb_dout;

  // scan placeholder
  logic [7:0] scan_out;

  // tie cells hold the scan outputs until the flow stitches the chains and connects their last flops here
  (* keep *) sg13g2_tielo u_scan_out_0 (.L_LO(scan_out[0]));
  (* keep *) sg13g2_tielo u_scan_out_1 (.L_LO(scan_out[1]));
  (* keep *) sg13g2_tielo u_scan_out_2 (.L_LO(scan_out[2]));
  (* keep *) sg13g2_tielo u_scan_out_3 (.L_LO(scan_out[3]));
  (* keep *) sg13g2_tielo u_scan_out_4 (.L_LO(scan_out[4]));
  (* keep *) sg13g2_tielo u_scan_out_5 (.L_LO(scan_out[5]));
  (* keep *) sg13g2_tielo u_scan_out_6 (.L_LO(scan_out[6]));
  (* keep *) sg13g2_tielo u_scan_out_7 (.L_LO(scan_out[7]));

  // physical layer
  logic        mac_tx_valid;
  logic [15:0] mac_tx_data;
  logic [1:0]  mac_tx_datak;
  logic        mac_tx_last;
  logic        mac_tx_ready;
  logic        mac_rx_valid;
  logic [15:0] mac_rx_data;
  logic [1:0]  mac_rx_datak;
  logic        mac_rx_error;
  logic        retrain_request;
  logic        tx_wake;
  logic        aspm_l0s;
  logic        extended_synch;
  logic        link_up;

  pipe_mac u_pipe_mac (
    .scan_en            (scan_en),
    .clk                (pclk),
    .tx_branch_clk      (pclk_branch[BRANCH_PIPE_TX]),
    .tx_branch_en       (pclk_branch_en[BRANCH_PIPE_TX]),
    .rx_branch_clk      (pclk_branch[BRANCH_PIPE_RX]),
    .rx_branch_en       (pclk_branch_en[BRANCH_PIPE_RX]),
    .rst_n              (phy_rst_n),
    .mbist_done         (mbist_done),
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
    .pipe_rx_status     (pipe_rx_status),
    .pipe_phy_status    (pipe_phy_status),
    .mac_tx_valid       (mac_tx_valid),
    .mac_tx_data        (mac_tx_data),
    .mac_tx_datak       (mac_tx_datak),
    .mac_tx_last        (mac_tx_last),
    .mac_tx_ready       (mac_tx_ready),
    .mac_rx_valid       (mac_rx_valid),
    .mac_rx_data        (mac_rx_data),
    .mac_rx_datak       (mac_rx_datak),
    .mac_rx_error       (mac_rx_error),
    .retrain_request    (retrain_request),
    .tx_wake            (tx_wake),
    .aspm_l0s           (aspm_l0s),
    .extended_synch     (extended_synch),
    .rx_elec_idle       (rx_elec_idle),
    .l1_go              (l1_go),
    .l1_l23             (l23),
    .l1_exit            (l1_exit),
    .l1_state           (l1_state),
    .l1_idle            (l1_idle),
    .link_up            (link_up),
    .link_down          (link_down),
    .hot_reset          (hot_reset)
  );

  // data link layer
  logic        mps_256;
  logic        tx_tlp_valid;
  logic        tx_tlp_sop;
  logic        tx_tlp_eop;
  logic [31:0] tx_tlp_data;
  logic        tx_tlp_ready;
  logic        cr_p_ret;
  logic [4:0]  cr_pd_ret;
  logic        cr_np_ret;
  logic        cr_npd_ret;
  logic        dl_up;
  logic        dl_fc_init1;
  logic        dl_fc_init2;
  logic        initfc_sent;
  logic [11:0] acknak_seq;
  logic        ack_pending;
  logic        ack_urgent;
  logic        nak_pending;
  logic        acknak_sent;
  logic        rx_ack_valid;
  logic        rx_ack_nak;
  logic [11:0] rx_ack_seq;
  logic        rx_tlp_valid;
  logic        rx_tlp_sop;
  logic [31:0] rx_tlp_data;
  logic        rx_tlp_end;
  logic        rx_tlp_ok;
  logic [7:0]  fc_ph_limit;
  logic [11:0] fc_pd_limit;
  logic [7:0]  fc_nph_limit;
  logic [11:0] fc_npd_limit;
  logic [7:0]  fc_cplh_limit;
  logic [11:0] fc_cpld_limit;
  logic        fc_ph_inf;
  logic        fc_pd_inf;
  logic        fc_nph_inf;
  logic        fc_npd_inf;
  logic        fc_cplh_inf;
  logic        fc_cpld_inf;
  logic        fc_valid;

  dll_tx u_dll_tx (
    .scan_en         (scan_en),
    .clk             (pclk),
    .branch_clk      (pclk_branch[BRANCH_DLL_TX]),
    .branch_en       (dll_tx_branch_en),
    .rst_n           (core_rst_n),
    .mps_256         (mps_256),
    .extended_synch  (extended_synch),
    .link_up         (link_up),
    .tx_tlp_valid    (tx_tlp_valid),
    .tx_tlp_sop      (tx_tlp_sop),
    .tx_tlp_eop      (tx_tlp_eop),
    .tx_tlp_data     (tx_tlp_data),
    .tx_tlp_ready    (tx_tlp_ready),
    .cr_p_ret        (cr_p_ret),
    .cr_pd_ret       (cr_pd_ret),
    .cr_np_ret       (cr_np_ret),
    .cr_npd_ret      (cr_npd_ret),
    .dl_up           (dl_up),
    .dl_fc_init1     (dl_fc_init1),
    .dl_fc_init2     (dl_fc_init2),
    .initfc_sent     (initfc_sent),
    .acknak_seq      (acknak_seq),
    .ack_pending     (ack_pending),
    .ack_urgent      (ack_urgent),
    .nak_pending     (nak_pending),
    .acknak_sent     (acknak_sent),
    .rx_ack_valid    (rx_ack_valid),
    .rx_ack_nak      (rx_ack_nak),
    .rx_ack_seq      (rx_ack_seq),
    .pm_request      (pm_request),
    .dll_quiet       (dll_quiet),
    .replay_empty    (replay_empty),
    .mac_tx_valid    (mac_tx_valid),
    .mac_tx_data     (mac_tx_data),
    .mac_tx_datak    (mac_tx_datak),
    .mac_tx_last     (mac_tx_last),
    .mac_tx_ready    (mac_tx_ready),
    .tx_wake         (tx_wake),
    .retrain_request (retrain_request),
    .rpl_men         (rpl_men),
    .rpl_wen         (rpl_wen),
    .rpl_ren         (rpl_ren),
    .rpl_addr        (rpl_addr),
    .rpl_din         (rpl_din),
    .rpl_dout        (rpl_dout)
  );

  dll_rx u_dll_rx (
    .scan_en       (scan_en),
    .clk           (pclk),
    .branch_clk    (pclk_branch[BRANCH_DLL_RX]),
    .branch_en     (pclk_branch_en[BRANCH_DLL_RX]),
    .rst_n         (core_rst_n),
    .mps_256       (mps_256),
    .link_down     (link_down),
    .mac_rx_valid  (mac_rx_valid),
    .mac_rx_data   (mac_rx_data),
    .mac_rx_datak  (mac_rx_datak),
    .mac_rx_error  (mac_rx_error),
    .rx_tlp_valid  (rx_tlp_valid),
    .rx_tlp_sop    (rx_tlp_sop),
    .rx_tlp_data   (rx_tlp_data),
    .rx_tlp_end    (rx_tlp_end),
    .rx_tlp_ok     (rx_tlp_ok),
    .fc_ph_limit   (fc_ph_limit),
    .fc_pd_limit   (fc_pd_limit),
    .fc_nph_limit  (fc_nph_limit),
    .fc_npd_limit  (fc_npd_limit),
    .fc_cplh_limit (fc_cplh_limit),
    .fc_cpld_limit (fc_cpld_limit),
    .fc_ph_inf     (fc_ph_inf),
    .fc_pd_inf     (fc_pd_inf),
    .fc_nph_inf    (fc_nph_inf),
    .fc_npd_inf    (fc_npd_inf),
    .fc_cplh_inf   (fc_cplh_inf),
    .fc_cpld_inf   (fc_cpld_inf),
    .fc_valid      (fc_valid),
    .dl_up         (dl_up),
    .dl_fc_init1   (dl_fc_init1),
    .dl_fc_init2   (dl_fc_init2),
    .initfc_sent   (initfc_sent),
    .acknak_seq    (acknak_seq),
    .ack_pending   (ack_pending),
    .ack_urgent    (ack_urgent),
    .nak_pending   (nak_pending),
    .acknak_sent   (acknak_sent),
    .rx_ack_valid  (rx_ack_valid),
    .rx_ack_nak    (rx_ack_nak),
    .rx_ack_seq    (rx_ack_seq),
    .pm_request_ack (pm_request_ack),
    .rx_busy       (rx_busy)
  );

  // transaction layer
  logic [15:0] cfg_id;
  logic        cfg_io_en;
  logic        cfg_mem_en;
  logic [7:0]  cfg_sec_bus;
  logic [7:0]  cfg_sub_bus;
  logic [11:0] cfg_mem_base;
  logic [11:0] cfg_mem_limit;
  logic [11:0] cfg_pref_base;
  logic [11:0] cfg_pref_limit;
  logic [3:0]  cfg_io_base;
  logic [3:0]  cfg_io_limit;
  logic        cfg_req;
  logic        cfg_write;
  logic [9:0]  cfg_reg;
  logic [3:0]  cfg_be;
  logic [31:0] cfg_wdata;
  logic [7:0]  cfg_bus;
  logic [4:0]  cfg_device;
  logic [31:0] cfg_rdata;
  logic        ur_posted_evt;
  logic        ur_np_evt;
  logic        malformed_evt;
  logic        poisoned_evt;
  logic        poisoned_cpl_evt;
  logic        ucpl_evt;
  logic        cpl_ur_evt;
  logic        cpl_ca_evt;
  logic        pme_to_ack_req;
  logic        pwd_wr_start;
  logic [31:2] pwd_wr_addr;
  logic [3:0]  pwd_wr_first_be;
  logic [3:0]  pwd_wr_last_be;
  logic        pwd_wr_valid;
  logic [31:0] pwd_wr_data;
  logic        pwd_wr_commit;
  logic        pwd_wr_drop;
  logic        pwd_wr_ready;
  logic [3:0]  pwd_wr_count;
  logic [3:0]  pwd_rd_count_w;
  logic        pwd_wr_freed;
  logic        dreq_valid;
  logic        dreq_ready;
  logic [3:0]  dreq_cmd;
  logic [31:0] dreq_addr;
  logic [3:0]  dreq_first_be;
  logic [3:0]  dreq_last_be;
  logic [8:0]  dreq_len_dw;
  logic [31:0] dreq_wdata;
  logic [63:0] dreq_hdr;
  logic        lcpl_valid;
  logic        lcpl_ready;
  logic [63:0] lcpl_hdr;
  logic [2:0]  lcpl_status;
  logic [31:0] lcpl_data;
  logic        pfc_start;
  logic [7:0]  pfc_tag;
  logic [2:0]  pfc_status;
  logic [11:0] pfc_byte_count;
  logic [6:0]  pfc_lower_addr;
  logic [9:0]  pfc_len_dw;
  logic        pfc_valid;
  logic [31:0] pfc_data;
  logic        pfc_end;
  logic        pfc_ok;
  logic        pwu_rd_avail;
  logic [31:2] pwu_rd_addr;
  logic [3:0]  pwu_rd_first_be;
  logic [3:0]  pwu_rd_last_be;
  logic [6:0]  pwu_rd_len_dw;
  logic        pwu_rd_data_valid;
  logic [31:0] pwu_rd_data;
  logic        pwu_rd_data_ready;
  logic        pwu_rd_done;
  logic [3:0]  pwu_rd_count;
  logic        dcpl_valid;
  logic [1:0]  dcpl_status;
  logic [8:0]  dcpl_len_dw;
  logic [63:0] dcpl_hdr;
  logic [3:0]  dcpl_pwu_record;
  logic        dcpl_done;
  logic        rc_rd_en;
  logic [7:0]  rc_rd_addr;
  logic [31:0] rc_rd_data;
  logic        pfr_valid;
  logic        pfr_ready;
  logic [31:2] pfr_addr;
  logic [6:0]  pfr_len_dw;
  logic [3:0]  pfr_first_be;
  logic [3:0]  pfr_last_be;
  logic [7:0]  pfr_tag;
  logic [3:0]  int_n_q;
  logic        err_cor_req;
  logic        err_nonfatal_req;
  logic        err_fatal_req;
  logic        ca_sent_evt;
  logic        cfgx_toggle;
  logic [11:0] cfgx_mem_base;
  logic [11:0] cfgx_mem_limit;
  logic [11:0] cfgx_pref_base;
  logic [11:0] cfgx_pref_limit;
  logic [3:0]  cfgx_io_base;
  logic [3:0]  cfgx_io_limit;
  logic        cfgx_bme;
  logic        cfgx_parity_resp;
  logic        cfgx_serr_en;
  logic        cfgx_master_abort_mode;
  logic [7:0]  cfgx_sec_latency;
  logic [7:0]  cfgx_cache_line;
  logic        discard_evt;
  logic        cpl_timeout_evt;
  logic        unexp_cpl_evt;
  logic [2:0]  mst_evt_toggle;
  logic [1:0]  tgt_evt_toggle;
  logic        serr_toggle;

  tl_rx u_tl_rx (
    .clk               (pclk),
    .branch_clk        (pclk_branch[BRANCH_TL_RX]),
    .branch_en         (tl_rx_branch_en),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .rx_tlp_valid      (rx_tlp_valid),
    .rx_tlp_sop        (rx_tlp_sop),
    .rx_tlp_data       (rx_tlp_data),
    .rx_tlp_end        (rx_tlp_end),
    .rx_tlp_ok         (rx_tlp_ok),
    .cr_p_ret          (cr_p_ret),
    .cr_pd_ret         (cr_pd_ret),
    .cr_np_ret         (cr_np_ret),
    .cr_npd_ret        (cr_npd_ret),
    .cfg_id            (cfg_id),
    .cfg_io_en         (cfg_io_en),
    .cfg_mem_en        (cfg_mem_en),
    .cfg_sec_bus       (cfg_sec_bus),
    .cfg_sub_bus       (cfg_sub_bus),
    .cfg_mem_base      (cfg_mem_base),
    .cfg_mem_limit     (cfg_mem_limit),
    .cfg_pref_base     (cfg_pref_base),
    .cfg_pref_limit    (cfg_pref_limit),
    .cfg_io_base       (cfg_io_base),
    .cfg_io_limit      (cfg_io_limit),
    .mps_256           (mps_256),
    .pci_in_reset_core (pci_in_reset_core),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_reg           (cfg_reg),
    .cfg_be            (cfg_be),
    .cfg_wdata         (cfg_wdata),
    .cfg_bus           (cfg_bus),
    .cfg_device        (cfg_device),
    .cfg_rdata         (cfg_rdata),
    .ur_posted_evt     (ur_posted_evt),
    .ur_np_evt         (ur_np_evt),
    .malformed_evt     (malformed_evt),
    .poisoned_evt      (poisoned_evt),
    .poisoned_cpl_evt  (poisoned_cpl_evt),
    .ucpl_evt          (ucpl_evt),
    .cpl_ur_evt        (cpl_ur_evt),
    .cpl_ca_evt        (cpl_ca_evt),
    .pme_to_ack_req    (pme_to_ack_req),
    .aspm_nak          (aspm_nak),
    .busy              (tl_rx_busy),
    .pwd_wr_start      (pwd_wr_start),
    .pwd_wr_addr       (pwd_wr_addr),
    .pwd_wr_first_be   (pwd_wr_first_be),
    .pwd_wr_last_be    (pwd_wr_last_be),
    .pwd_wr_valid      (pwd_wr_valid),
    .pwd_wr_data       (pwd_wr_data),
    .pwd_wr_commit     (pwd_wr_commit),
    .pwd_wr_drop       (pwd_wr_drop),
    .pwd_wr_ready      (pwd_wr_ready),
    .pwd_wr_count      (pwd_wr_count),
    .pwd_rd_count      (pwd_rd_count_w),
    .pwd_wr_freed      (pwd_wr_freed),
    .dreq_valid        (dreq_valid),
    .dreq_ready        (dreq_ready),
    .dreq_cmd          (dreq_cmd),
    .dreq_addr         (dreq_addr),
    .dreq_first_be     (dreq_first_be),
    .dreq_last_be      (dreq_last_be),
    .dreq_len_dw       (dreq_len_dw),
    .dreq_wdata        (dreq_wdata),
    .dreq_hdr          (dreq_hdr),
    .lcpl_valid        (lcpl_valid),
    .lcpl_ready        (lcpl_ready),
    .lcpl_hdr          (lcpl_hdr),
    .lcpl_status       (lcpl_status),
    .lcpl_data         (lcpl_data),
    .pfc_start         (pfc_start),
    .pfc_tag           (pfc_tag),
    .pfc_status        (pfc_status),
    .pfc_byte_count    (pfc_byte_count),
    .pfc_lower_addr    (pfc_lower_addr),
    .pfc_len_dw        (pfc_len_dw),
    .pfc_valid         (pfc_valid),
    .pfc_data          (pfc_data),
    .pfc_end           (pfc_end),
    .pfc_ok            (pfc_ok),
    .rxb_men           (rxb_men),
    .rxb_wen           (rxb_wen),
    .rxb_ren           (rxb_ren),
    .rxb_addr          (rxb_addr),
    .rxb_din           (rxb_din),
    .rxb_dout          (rxb_dout)
  );

  tl_tx u_tl_tx (
    .clk               (pclk),
    .branch_clk        (pclk_branch[BRANCH_TL_TX]),
    .branch_en         (pclk_branch_en[BRANCH_TL_TX]),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tx_tlp_valid      (tx_tlp_valid),
    .tx_tlp_sop        (tx_tlp_sop),
    .tx_tlp_eop        (tx_tlp_eop),
    .tx_tlp_data       (tx_tlp_data),
    .tx_tlp_ready      (tx_tlp_ready),
    .fc_ph_limit       (fc_ph_limit),
    .fc_pd_limit       (fc_pd_limit),
    .fc_nph_limit      (fc_nph_limit),
    .fc_cplh_limit     (fc_cplh_limit),
    .fc_cpld_limit     (fc_cpld_limit),
    .fc_ph_inf         (fc_ph_inf),
    .fc_pd_inf         (fc_pd_inf),
    .fc_nph_inf        (fc_nph_inf),
    .fc_cplh_inf       (fc_cplh_inf),
    .fc_cpld_inf       (fc_cpld_inf),
    .fc_valid          (fc_valid),
    .cfg_id            (cfg_id),
    .mps_256           (mps_256),
    .pwu_rd_avail      (pwu_rd_avail),
    .pwu_rd_addr       (pwu_rd_addr),
    .pwu_rd_first_be   (pwu_rd_first_be),
    .pwu_rd_last_be    (pwu_rd_last_be),
    .pwu_rd_len_dw     (pwu_rd_len_dw),
    .pwu_rd_data_valid (pwu_rd_data_valid),
    .pwu_rd_data       (pwu_rd_data),
    .pwu_rd_data_ready (pwu_rd_data_ready),
    .pwu_rd_done       (pwu_rd_done),
    .pwu_rd_count      (pwu_rd_count),
    .dcpl_valid        (dcpl_valid),
    .dcpl_status       (dcpl_status),
    .dcpl_len_dw       (dcpl_len_dw),
    .dcpl_hdr          (dcpl_hdr),
    .dcpl_pwu_record   (dcpl_pwu_record),
    .dcpl_done         (dcpl_done),
    .rc_rd_en          (rc_rd_en),
    .rc_rd_addr        (rc_rd_addr),
    .rc_rd_data        (rc_rd_data),
    .lcpl_valid        (lcpl_valid),
    .lcpl_ready        (lcpl_ready),
    .lcpl_hdr          (lcpl_hdr),
    .lcpl_status       (lcpl_status),
    .lcpl_data         (lcpl_data),
    .pfr_valid         (pfr_valid),
    .pfr_ready         (pfr_ready),
    .pfr_addr          (pfr_addr),
    .pfr_len_dw        (pfr_len_dw),
    .pfr_first_be      (pfr_first_be),
    .pfr_last_be       (pfr_last_be),
    .pfr_tag           (pfr_tag),
    .int_n_q           (int_n_q),
    .err_cor_req       (err_cor_req),
    .err_nonfatal_req  (err_nonfatal_req),
    .err_fatal_req     (err_fatal_req),
    .pme_to_ack_req    (pme_to_ack_req),
    .ca_sent_evt       (ca_sent_evt),
    .tlp_block         (tlp_block),
    .in_d3hot          (in_d3hot),
    .busy              (tl_tx_busy),
    .tlp_active        (tlp_active),
    .tlp_sent          (tlp_sent),
    .pme_to_ack_sent   (pme_to_ack_sent),
    .credits_ok        (credits_ok)
  );

  cfg_space u_cfg_space (
    .scan_en                (scan_en),
    .clk                    (pclk),
    .branch_clk             (pclk_branch[BRANCH_CFG]),
    .branch_en              (pclk_branch_en[BRANCH_CFG]),
    .rst_n                  (core_rst_n),
    .perst_n                (core_perst_n),
    .cfg_req                (cfg_req),
    .cfg_write              (cfg_write),
    .cfg_reg                (cfg_reg),
    .cfg_be                 (cfg_be),
    .cfg_wdata              (cfg_wdata),
    .cfg_bus                (cfg_bus),
    .cfg_device             (cfg_device),
    .cfg_rdata              (cfg_rdata),
    .cfg_id                 (cfg_id),
    .cfg_io_en              (cfg_io_en),
    .cfg_mem_en             (cfg_mem_en),
    .cfg_sec_bus            (cfg_sec_bus),
    .cfg_sub_bus            (cfg_sub_bus),
    .cfg_mem_base           (cfg_mem_base),
    .cfg_mem_limit          (cfg_mem_limit),
    .cfg_pref_base          (cfg_pref_base),
    .cfg_pref_limit         (cfg_pref_limit),
    .cfg_io_base            (cfg_io_base),
    .cfg_io_limit           (cfg_io_limit),
    .mps_256                (mps_256),
    .sbr                    (sbr),
    .aspm_l0s               (aspm_l0s),
    .aspm_l1                (aspm_l1),
    .in_d3hot               (in_d3hot),
    .extended_synch         (extended_synch),
    .cfgx_toggle            (cfgx_toggle),
    .cfgx_mem_base          (cfgx_mem_base),
    .cfgx_mem_limit         (cfgx_mem_limit),
    .cfgx_pref_base         (cfgx_pref_base),
    .cfgx_pref_limit        (cfgx_pref_limit),
    .cfgx_io_base           (cfgx_io_base),
    .cfgx_io_limit          (cfgx_io_limit),
    .cfgx_bme               (cfgx_bme),
    .cfgx_parity_resp       (cfgx_parity_resp),
    .cfgx_serr_en           (cfgx_serr_en),
    .cfgx_master_abort_mode (cfgx_master_abort_mode),
    .cfgx_sec_latency       (cfgx_sec_latency),
    .cfgx_cache_line        (cfgx_cache_line),
    .ur_posted_evt          (ur_posted_evt),
    .ur_np_evt              (ur_np_evt),
    .malformed_evt          (malformed_evt),
    .poisoned_evt           (poisoned_evt),
    .poisoned_cpl_evt       (poisoned_cpl_evt),
    .ucpl_evt               (ucpl_evt),
    .cpl_ur_evt             (cpl_ur_evt),
    .cpl_ca_evt             (cpl_ca_evt),
    .ca_sent_evt            (ca_sent_evt),
    .discard_evt            (discard_evt),
    .cpl_timeout_evt        (cpl_timeout_evt),
    .unexp_cpl_evt          (unexp_cpl_evt),
    .mst_evt_toggle         (mst_evt_toggle),
    .tgt_evt_toggle         (tgt_evt_toggle),
    .serr_toggle            (serr_toggle),
    .mbist_done             (mbist_done),
    .mbist_pass             (mbist_pass),
    .err_cor_req            (err_cor_req),
    .err_nonfatal_req       (err_nonfatal_req),
    .err_fatal_req          (err_fatal_req)
  );

  // posted-write buffers
  logic        pwd_wr_open;
  logic [6:0]  pwd_wr_freed_dw;
  logic        pwd_rd_avail;
  logic [31:2] pwd_rd_addr;
  logic [3:0]  pwd_rd_first_be;
  logic [3:0]  pwd_rd_last_be;
  logic [6:0]  pwd_rd_len_dw;
  logic        pwd_rd_data_valid;
  logic [31:0] pwd_rd_data;
  logic        pwd_rd_data_ready;
  logic        pwd_rd_done;
  logic [3:0]  pwd_rd_count;
  logic        pwd_rd_open;
  logic        pwu_wr_start;
  logic [31:2] pwu_wr_addr;
  logic [3:0]  pwu_wr_first_be;
  logic [3:0]  pwu_wr_last_be;
  logic        pwu_wr_valid;
  logic [31:0] pwu_wr_data;
  logic        pwu_wr_commit;
  logic        pwu_wr_drop;
  logic        pwu_wr_ready;
  logic        pwu_wr_open;
  logic [3:0]  pwu_wr_count;
  logic [3:0]  pwu_rd_count_w;
  logic        pwu_wr_freed;
  logic [6:0]  pwu_wr_freed_dw;
  logic        pwu_rd_open;

  pw_buffer #(
    .WRITE_ON_A (1'b1)
  ) u_pwd (
    .wclk               (pclk),
    .wclk_branch        (pclk_branch[BRANCH_PWD_WRITE]),
    .w_branch_en        (pwd_w_branch_en),
    .w_rst_n            (core_rst_n),
    .w_perst_n          (core_perst_n),
    .rclk               (pci_clk),
    .rclk_branch        (pci_clk_branch[BRANCH_PWD_READ]),
    .r_branch_en        (pwd_r_branch_en),
    .r_rst_n            (pci_rst_n),
    .r_perst_n          (pci_perst_n),
    .w_partner_in_reset (pci_in_reset_core),
    .r_partner_in_reset (core_in_reset_pci),
    .scan_en            (scan_en),
    .wr_start           (pwd_wr_start),
    .wr_addr            (pwd_wr_addr),
    .wr_first_be        (pwd_wr_first_be),
    .wr_last_be         (pwd_wr_last_be),
    .wr_valid           (pwd_wr_valid),
    .wr_data            (pwd_wr_data),
    .wr_commit          (pwd_wr_commit),
    .wr_drop            (pwd_wr_drop),
    .wr_ready           (pwd_wr_ready),
    .wr_open            (pwd_wr_open),
    .wr_count           (pwd_wr_count),
    .rd_count_w         (pwd_rd_count_w),
    .w_empty            (pwd_w_empty),
    .wr_freed           (pwd_wr_freed),
    .wr_freed_dw        (pwd_wr_freed_dw),
    .rd_avail           (pwd_rd_avail),
    .rd_addr            (pwd_rd_addr),
    .rd_first_be        (pwd_rd_first_be),
    .rd_last_be         (pwd_rd_last_be),
    .rd_len_dw          (pwd_rd_len_dw),
    .rd_data_valid      (pwd_rd_data_valid),
    .rd_data            (pwd_rd_data),
    .rd_data_ready      (pwd_rd_data_ready),
    .rd_done            (pwd_rd_done),
    .rd_count           (pwd_rd_count),
    .rd_open            (pwd_rd_open),
    .r_empty            (pwd_r_empty),
    .ma_men             (pwd_ma_men),
    .ma_wen             (pwd_ma_wen),
    .ma_ren             (pwd_ma_ren),
    .ma_addr            (pwd_ma_addr),
    .ma_din             (pwd_ma_din),
    .ma_dout0           (pwd_ma_dout0),
    .ma_dout1           (pwd_ma_dout1),
    .mb_men             (pwd_mb_men),
    .mb_wen             (pwd_mb_wen),
    .mb_ren             (pwd_mb_ren),
    .mb_addr            (pwd_mb_addr),
    .mb_din             (pwd_mb_din),
    .mb_dout0           (pwd_mb_dout0),
    .mb_dout1           (pwd_mb_dout1)
  );

  pw_buffer #(
    .WRITE_ON_A (1'b0)
  ) u_pwu (
    .wclk               (pci_clk),
    .wclk_branch        (pci_clk_branch[BRANCH_PWU_WRITE]),
    .w_branch_en        (pwu_w_branch_en),
    .w_rst_n            (pci_rst_n),
    .w_perst_n          (pci_perst_n),
    .rclk               (pclk),
    .rclk_branch        (pclk_branch[BRANCH_PWU_READ]),
    .r_branch_en        (pwu_r_branch_en),
    .r_rst_n            (core_rst_n),
    .r_perst_n          (core_perst_n),
    .w_partner_in_reset (core_in_reset_pci),
    .r_partner_in_reset (pci_in_reset_core),
    .scan_en            (scan_en),
    .wr_start           (pwu_wr_start),
    .wr_addr            (pwu_wr_addr),
    .wr_first_be        (pwu_wr_first_be),
    .wr_last_be         (pwu_wr_last_be),
    .wr_valid           (pwu_wr_valid),
    .wr_data            (pwu_wr_data),
    .wr_commit          (pwu_wr_commit),
    .wr_drop            (pwu_wr_drop),
    .wr_ready           (pwu_wr_ready),
    .wr_open            (pwu_wr_open),
    .wr_count           (pwu_wr_count),
    .rd_count_w         (pwu_rd_count_w),
    .w_empty            (pwu_w_empty),
    .wr_freed           (pwu_wr_freed),
    .wr_freed_dw        (pwu_wr_freed_dw),
    .rd_avail           (pwu_rd_avail),
    .rd_addr            (pwu_rd_addr),
    .rd_first_be        (pwu_rd_first_be),
    .rd_last_be         (pwu_rd_last_be),
    .rd_len_dw          (pwu_rd_len_dw),
    .rd_data_valid      (pwu_rd_data_valid),
    .rd_data            (pwu_rd_data),
    .rd_data_ready      (pwu_rd_data_ready),
    .rd_done            (pwu_rd_done),
    .rd_count           (pwu_rd_count),
    .rd_open            (pwu_rd_open),
    .r_empty            (pwu_r_empty),
    .ma_men             (pwu_ma_men),
    .ma_wen             (pwu_ma_wen),
    .ma_ren             (pwu_ma_ren),
    .ma_addr            (pwu_ma_addr),
    .ma_din             (pwu_ma_din),
    .ma_dout0           (pwu_ma_dout0),
    .ma_dout1           (pwu_ma_dout1),
    .mb_men             (pwu_mb_men),
    .mb_wen             (pwu_mb_wen),
    .mb_ren             (pwu_mb_ren),
    .mb_addr            (pwu_mb_addr),
    .mb_din             (pwu_mb_din),
    .mb_dout0           (pwu_mb_dout0),
    .mb_dout1           (pwu_mb_dout1)
  );

  // read completions
  logic [3:0]  dcpl_cmd;
  logic        mreq_valid;
  logic [3:0]  mreq_cmd;
  logic [31:0] mreq_addr;
  logic [3:0]  mreq_first_be;
  logic [3:0]  mreq_last_be;
  logic [8:0]  mreq_len_dw;
  logic [31:0] mreq_wdata;
  logic        mreq_done;
  logic [1:0]  mreq_status;
  logic [8:0]  mreq_len_done;
  logic        mrd_wr_valid;
  logic [7:0]  mrd_wr_addr;
  logic [31:0] mrd_wr_data;

  rc_buffer u_rc_buffer (
    .scan_en           (scan_en),
    .pclk              (pclk),
    .pclk_branch       (pclk_branch[BRANCH_RC_CORE]),
    .pclk_branch_en    (rc_pclk_branch_en),
    .core_rst_n        (core_rst_n),
    .core_perst_n      (core_perst_n),
    .pci_clk           (pci_clk),
    .pci_clk_branch    (pci_clk_branch[BRANCH_RC_PCI]),
    .pci_clk_branch_en (rc_pci_clk_branch_en),
    .pci_rst_n         (pci_rst_n),
    .pci_perst_n       (pci_perst_n),
    .pci_in_reset_core (pci_in_reset_core),
    .dreq_valid        (dreq_valid),
    .dreq_ready        (dreq_ready),
    .core_idle         (rc_core_idle),
    .dreq_cmd          (dreq_cmd),
    .dreq_addr         (dreq_addr),
    .dreq_first_be     (dreq_first_be),
    .dreq_last_be      (dreq_last_be),
    .dreq_len_dw       (dreq_len_dw),
    .dreq_wdata        (dreq_wdata),
    .dreq_hdr          (dreq_hdr),
    .dcpl_valid        (dcpl_valid),
    .dcpl_status       (dcpl_status),
    .dcpl_len_dw       (dcpl_len_dw),
    .dcpl_hdr          (dcpl_hdr),
    .dcpl_cmd          (dcpl_cmd),
    .dcpl_pwu_record   (dcpl_pwu_record),
    .dcpl_done         (dcpl_done),
    .rc_rd_en          (rc_rd_en),
    .rc_rd_addr        (rc_rd_addr),
    .rc_rd_data        (rc_rd_data),
    .mreq_valid        (mreq_valid),
    .mreq_cmd          (mreq_cmd),
    .mreq_addr         (mreq_addr),
    .mreq_first_be     (mreq_first_be),
    .mreq_last_be      (mreq_last_be),
    .mreq_len_dw       (mreq_len_dw),
    .mreq_wdata        (mreq_wdata),
    .mreq_done         (mreq_done),
    .mreq_status       (mreq_status),
    .mreq_len_done     (mreq_len_done),
    .mrd_wr_valid      (mrd_wr_valid),
    .mrd_wr_addr       (mrd_wr_addr),
    .mrd_wr_data       (mrd_wr_data),
    .pwu_wr_count_pci  (pwu_wr_count),
    .ma_men            (rc_ma_men),
    .ma_wen            (rc_ma_wen),
    .ma_ren            (rc_ma_ren),
    .ma_addr           (rc_ma_addr),
    .ma_din            (rc_ma_din),
    .ma_dout           (rc_ma_dout),
    .mb_men            (rc_mb_men),
    .mb_wen            (rc_mb_wen),
    .mb_ren            (rc_mb_ren),
    .mb_addr           (rc_mb_addr),
    .mb_din            (rc_mb_din),
    .mb_dout           (rc_mb_dout)
  );

  // delayed transactions and prefetch
  logic                        lk_req_toggle;
  logic                        lk_op;
  logic [31:2]                 lk_addr;
  logic [3:0]                  lk_cmd;
  logic [3:0]                  lk_be;
  logic [1:0]                  lk_master;
  logic [2:0]                  lk_entry;
  logic                        lk_rsp_toggle;
  logic [1:0]                  lk_rsp_kind;
  logic [2:0]                  lk_rsp_entry;
  logic [6:0]                  lk_rsp_dw;
  logic [DT_ENTRIES-1:0]       entry_alloc;
  logic [DT_ENTRIES-1:0]       entry_waiting;
  logic [DT_ENTRIES-1:0][31:2] entry_addr;
  logic [DT_ENTRIES-1:0][3:0]  entry_cmd;
  logic [DT_ENTRIES-1:0][3:0]  entry_be;
  logic [DT_ENTRIES-1:0]       entry_issued;
  logic [DT_ENTRIES-1:0]       entry_done;
  logic [DT_ENTRIES-1:0]       entry_error;
  logic [DT_ENTRIES-1:0][6:0]  entry_dw;

  dt_queue u_dt_queue (
    .pclk              (pclk),
    .branch_clk        (pclk_branch[BRANCH_QUEUE]),
    .branch_en         (pclk_branch_en[BRANCH_QUEUE]),
    .core_rst_n        (core_rst_n),
    .core_perst_n      (core_perst_n),
    .pci_in_reset_core (pci_in_reset_core),
    .flush             (in_d3hot),
    .scan_en           (scan_en),
    .extended_synch    (extended_synch),
    .lk_req_toggle     (lk_req_toggle),
    .lk_op             (lk_op),
    .lk_addr           (lk_addr),
    .lk_cmd            (lk_cmd),
    .lk_be             (lk_be),
    .lk_master         (lk_master),
    .lk_entry          (lk_entry),
    .lk_rsp_toggle     (lk_rsp_toggle),
    .lk_rsp_kind       (lk_rsp_kind),
    .lk_rsp_entry      (lk_rsp_entry),
    .lk_rsp_dw         (lk_rsp_dw),
    .pci_tick_toggle   (pci_tick_toggle),
    .entry_alloc       (entry_alloc),
    .entry_waiting     (entry_waiting),
    .entry_addr        (entry_addr),
    .entry_cmd         (entry_cmd),
    .entry_be          (entry_be),
    .entry_issued      (entry_issued),
    .entry_done        (entry_done),
    .entry_error       (entry_error),
    .entry_dw          (entry_dw),
    .discard_evt       (discard_evt),
    .cpl_timeout_evt   (cpl_timeout_evt)
  );

  prefetch u_prefetch (
    .pclk           (pclk),
    .branch_clk     (pclk_branch[BRANCH_PREFETCH]),
    .branch_en      (prefetch_branch_en),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .entry_alloc    (entry_alloc),
    .entry_waiting  (entry_waiting),
    .entry_addr     (entry_addr),
    .entry_cmd      (entry_cmd),
    .entry_be       (entry_be),
    .entry_issued   (entry_issued),
    .entry_done     (entry_done),
    .entry_error    (entry_error),
    .entry_dw       (entry_dw),
    .pfr_valid      (pfr_valid),
    .pfr_ready      (pfr_ready),
    .pfr_addr       (pfr_addr),
    .pfr_len_dw     (pfr_len_dw),
    .pfr_first_be   (pfr_first_be),
    .pfr_last_be    (pfr_last_be),
    .pfr_tag        (pfr_tag),
    .pfc_start      (pfc_start),
    .pfc_tag        (pfc_tag),
    .pfc_status     (pfc_status),
    .pfc_byte_count (pfc_byte_count),
    .pfc_len_dw     (pfc_len_dw),
    .pfc_lower_addr (pfc_lower_addr),
    .pfc_valid      (pfc_valid),
    .pfc_data       (pfc_data),
    .pfc_end        (pfc_end),
    .pfc_ok         (pfc_ok),
    .pfa_men        (pfa_men),
    .pfa_wen        (pfa_wen),
    .pfa_addr       (pfa_addr),
    .pfa_din        (pfa_din),
    .pwd_wr_count   (pwd_wr_count),
    .pwd_rd_count   (pwd_rd_count_w),
    .unexp_cpl_evt  (unexp_cpl_evt)
  );

  // pci side
  logic        parity_resp;
  logic [7:0]  sec_latency;
  logic        bus_frame;
  logic        bus_irdy;
  logic [3:0]  bus_cbe_n;
  logic        bus_frame_q;
  logic [31:0] bus_ad_q;
  logic [3:0]  bus_cbe_n_q;
  logic        parity_mismatch;
  logic        data_parity_error;
  logic        own_trdy;
  logic        own_stop;
  logic [2:0]  bus_owner;
  logic        tgt_ctl_oe_next;
  logic        tgt_trdy_next;
  logic        tgt_stop_next;
  logic        tgt_devsel_next;
  logic        tgt_ad_oe_next;
  logic        tgt_ad_load;
  logic [31:0] tgt_ad;
  logic        tgt_receive;
  logic        target_writes_pending;
  logic        bus_trdy;
  logic        bus_stop;
  logic        bus_devsel;
  logic        bus_perr_q;
  logic        own_frame;
  logic        own_irdy;
  logic        bridge_req;
  logic        bridge_grant;
  logic        mst_frame_oe_next;
  logic        mst_irdy_oe_next;
  logic        mst_frame_next;
  logic        mst_irdy_next;
  logic        mst_ad_oe_next;
  logic        mst_ad_load;
  logic [31:0] mst_ad;
  logic        mst_cbe_oe_next;
  logic        mst_cbe_load;
  logic [3:0]  mst_cbe_n;
  logic        mst_receive;
  logic        bridge_grant_next;

  pci_target u_pci_target (
    .scan_en               (scan_en),
    .pci_clk               (pci_clk),
    .branch_clk            (pci_clk_branch[BRANCH_TARGET]),
    .branch_en             (target_branch_en),
    .pci_rst_n             (pci_rst_n),
    .pci_perst_n           (pci_perst_n),
    .core_in_reset_pci     (core_in_reset_pci),
    .cfgx_toggle           (cfgx_toggle),
    .cfgx_mem_base         (cfgx_mem_base),
    .cfgx_mem_limit        (cfgx_mem_limit),
    .cfgx_pref_base        (cfgx_pref_base),
    .cfgx_pref_limit       (cfgx_pref_limit),
    .cfgx_bme              (cfgx_bme),
    .cfgx_parity_resp      (cfgx_parity_resp),
    .cfgx_sec_latency      (cfgx_sec_latency),
    .parity_resp           (parity_resp),
    .sec_latency           (sec_latency),
    .bus_frame             (bus_frame),
    .bus_irdy              (bus_irdy),
    .bus_cbe_n             (bus_cbe_n),
    .bus_frame_q           (bus_frame_q),
    .bus_ad_q              (bus_ad_q),
    .bus_cbe_n_q           (bus_cbe_n_q),
    .parity_mismatch       (parity_mismatch),
    .data_parity_error     (data_parity_error),
    .own_trdy              (own_trdy),
    .own_stop              (own_stop),
    .bus_owner             (bus_owner),
    .tgt_ctl_oe_next       (tgt_ctl_oe_next),
    .tgt_trdy_next         (tgt_trdy_next),
    .tgt_stop_next         (tgt_stop_next),
    .tgt_devsel_next       (tgt_devsel_next),
    .tgt_ad_oe_next        (tgt_ad_oe_next),
    .tgt_ad_load           (tgt_ad_load),
    .tgt_ad                (tgt_ad),
    .tgt_receive           (tgt_receive),
    .wr_start              (pwu_wr_start),
    .wr_addr               (pwu_wr_addr),
    .wr_first_be           (pwu_wr_first_be),
    .wr_last_be            (pwu_wr_last_be),
    .wr_valid              (pwu_wr_valid),
    .wr_data               (pwu_wr_data),
    .wr_commit             (pwu_wr_commit),
    .wr_drop               (pwu_wr_drop),
    .wr_ready              (pwu_wr_ready),
    .wr_open               (pwu_wr_open),
    .wr_count              (pwu_wr_count),
    .rd_count_w            (pwu_rd_count_w),
    .lk_req_toggle         (lk_req_toggle),
    .lookup_busy           (lookup_busy),
    .lk_op                 (lk_op),
    .lk_addr               (lk_addr),
    .lk_cmd                (lk_cmd),
    .lk_be                 (lk_be),
    .lk_master             (lk_master),
    .lk_entry              (lk_entry),
    .lk_rsp_toggle         (lk_rsp_toggle),
    .lk_rsp_kind           (lk_rsp_kind),
    .lk_rsp_entry          (lk_rsp_entry),
    .lk_rsp_dw             (lk_rsp_dw),
    .pfb_men               (pfb_men),
    .pfb_ren               (pfb_ren),
    .pfb_addr              (pfb_addr),
    .pfb_dout0             (pfb_dout0),
    .pfb_dout1             (pfb_dout1),
    .target_writes_pending (target_writes_pending),
    .tgt_evt_toggle        (tgt_evt_toggle)
  );

  pci_master u_pci_master (
    .scan_en               (scan_en),
    .pci_clk               (pci_clk_branch[BRANCH_MASTER]),
    .branch_en             (pci_clk_branch_en[BRANCH_MASTER]),
    .pci_rst_n             (pci_rst_n),
    .pci_perst_n           (pci_perst_n),
    .sec_latency           (sec_latency),
    .parity_resp           (parity_resp),
    .bus_frame             (bus_frame),
    .bus_irdy              (bus_irdy),
    .bus_trdy              (bus_trdy),
    .bus_stop              (bus_stop),
    .bus_devsel            (bus_devsel),
    .bus_ad_q              (bus_ad_q),
    .bus_perr_q            (bus_perr_q),
    .data_parity_error     (data_parity_error),
    .own_frame             (own_frame),
    .own_irdy              (own_irdy),
    .bridge_req            (bridge_req),
    .bridge_grant          (bridge_grant),
    .mst_frame_oe_next     (mst_frame_oe_next),
    .mst_irdy_oe_next      (mst_irdy_oe_next),
    .mst_frame_next        (mst_frame_next),
    .mst_irdy_next         (mst_irdy_next),
    .mst_ad_oe_next        (mst_ad_oe_next),
    .mst_ad_load           (mst_ad_load),
    .mst_ad                (mst_ad),
    .mst_cbe_oe_next       (mst_cbe_oe_next),
    .mst_cbe_load          (mst_cbe_load),
    .mst_cbe_n             (mst_cbe_n),
    .mst_receive           (mst_receive),
    .rd_avail              (pwd_rd_avail),
    .rd_addr               (pwd_rd_addr),
    .rd_first_be           (pwd_rd_first_be),
    .rd_last_be            (pwd_rd_last_be),
    .rd_len_dw             (pwd_rd_len_dw),
    .rd_data_valid         (pwd_rd_data_valid),
    .rd_data               (pwd_rd_data),
    .rd_data_ready         (pwd_rd_data_ready),
    .rd_done               (pwd_rd_done),
    .rd_open               (pwd_rd_open),
    .mreq_valid            (mreq_valid),
    .mreq_cmd              (mreq_cmd),
    .mreq_addr             (mreq_addr),
    .mreq_first_be         (mreq_first_be),
    .mreq_last_be          (mreq_last_be),
    .mreq_len_dw           (mreq_len_dw),
    .mreq_wdata            (mreq_wdata),
    .mreq_done             (mreq_done),
    .mreq_status           (mreq_status),
    .mreq_len_done         (mreq_len_done),
    .mrd_wr_valid          (mrd_wr_valid),
    .mrd_wr_addr           (mrd_wr_addr),
    .mrd_wr_data           (mrd_wr_data),
    .target_writes_pending (target_writes_pending),
    .mst_evt_toggle        (mst_evt_toggle)
  );

  pci_arbiter u_pci_arbiter (
    .scan_en           (scan_en),
    .pci_clk           (pci_clk_branch[BRANCH_ARBITER]),
    .branch_en         (pci_clk_branch_en[BRANCH_ARBITER]),
    .pci_rst_n         (pci_rst_n),
    .io_req_n_i        (io_req_n_i),
    .io_gnt_n_o        (io_gnt_n_o),
    .bridge_req        (bridge_req),
    .bridge_grant      (bridge_grant),
    .bridge_grant_next (bridge_grant_next),
    .bus_frame         (bus_frame),
    .bus_irdy          (bus_irdy),
    .bus_frame_q       (bus_frame_q),
    .bus_owner         (bus_owner)
  );

  pci_io u_pci_io (
    .pci_clk           (pci_clk),
    .pci_rst_n         (pci_rst_n),
    .pci_perst_n       (pci_perst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_out          (scan_out),
    .mbist_done        (mbist_done),
    .mbist_pass        (mbist_pass),
    .io_ad_i           (io_ad_i),
    .io_ad_o           (io_ad_o),
    .io_ad_oe          (io_ad_oe),
    .io_cbe_n_i        (io_cbe_n_i),
    .io_cbe_n_o        (io_cbe_n_o),
    .io_cbe_n_oe       (io_cbe_n_oe),
    .io_par_i          (io_par_i),
    .io_par_o          (io_par_o),
    .io_par_oe         (io_par_oe),
    .io_frame_n_i      (io_frame_n_i),
    .io_frame_n_o      (io_frame_n_o),
    .io_frame_n_oe     (io_frame_n_oe),
    .io_irdy_n_i       (io_irdy_n_i),
    .io_irdy_n_o       (io_irdy_n_o),
    .io_irdy_n_oe      (io_irdy_n_oe),
    .io_trdy_n_i       (io_trdy_n_i),
    .io_trdy_n_o       (io_trdy_n_o),
    .io_trdy_n_oe      (io_trdy_n_oe),
    .io_devsel_n_i     (io_devsel_n_i),
    .io_devsel_n_o     (io_devsel_n_o),
    .io_devsel_n_oe    (io_devsel_n_oe),
    .io_stop_n_i       (io_stop_n_i),
    .io_stop_n_o       (io_stop_n_o),
    .io_stop_n_oe      (io_stop_n_oe),
    .io_perr_n_i       (io_perr_n_i),
    .io_perr_n_o       (io_perr_n_o),
    .io_perr_n_oe      (io_perr_n_oe),
    .io_serr_n_i       (io_serr_n_i),
    .io_int_n_i        (io_int_n_i),
    .bus_frame         (bus_frame),
    .bus_irdy          (bus_irdy),
    .bus_trdy          (bus_trdy),
    .bus_stop          (bus_stop),
    .bus_devsel        (bus_devsel),
    .bus_cbe_n         (bus_cbe_n),
    .bus_frame_q       (bus_frame_q),
    .bus_ad_q          (bus_ad_q),
    .bus_cbe_n_q       (bus_cbe_n_q),
    .bus_perr_q        (bus_perr_q),
    .parity_mismatch   (parity_mismatch),
    .data_parity_error (data_parity_error),
    .own_frame         (own_frame),
    .own_irdy          (own_irdy),
    .own_trdy          (own_trdy),
    .own_stop          (own_stop),
    .tgt_ctl_oe_next   (tgt_ctl_oe_next),
    .tgt_trdy_next     (tgt_trdy_next),
    .tgt_stop_next     (tgt_stop_next),
    .tgt_devsel_next   (tgt_devsel_next),
    .tgt_ad_oe_next    (tgt_ad_oe_next),
    .tgt_ad_load       (tgt_ad_load),
    .tgt_ad            (tgt_ad),
    .tgt_receive       (tgt_receive),
    .mst_frame_oe_next (mst_frame_oe_next),
    .mst_irdy_oe_next  (mst_irdy_oe_next),
    .mst_frame_next    (mst_frame_next),
    .mst_irdy_next     (mst_irdy_next),
    .mst_ad_oe_next    (mst_ad_oe_next),
    .mst_ad_load       (mst_ad_load),
    .mst_ad            (mst_ad),
    .mst_cbe_oe_next   (mst_cbe_oe_next),
    .mst_cbe_load      (mst_cbe_load),
    .mst_cbe_n         (mst_cbe_n),
    .mst_receive       (mst_receive),
    .park_grant        (bridge_grant && bridge_grant_next),
    .parity_resp       (parity_resp),
    .int_n_q           (int_n_q),
    .serr_toggle       (serr_toggle)
  );

  // link power states
  assign bridge_busy = tl_tx_busy || tl_rx_busy || rx_busy || !replay_empty || ack_pending || nak_pending
                       || !pwu_r_empty || !pwd_w_empty || !rc_core_idle || entry_alloc != '0;

  link_power u_link_power (
    .clk             (pclk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .link_up         (link_up),
    .in_d3hot        (in_d3hot),
    .aspm_l1         (aspm_l1),
    .bridge_busy     (bridge_busy),
    .tlp_active      (tlp_active),
    .tlp_sent        (tlp_sent),
    .tlp_received    (rx_tlp_end),
    .pme_to_ack_sent (pme_to_ack_sent),
    .replay_empty    (replay_empty),
    .ack_owed        (ack_pending || nak_pending),
    .credits_ok      (credits_ok),
    .request_ack     (pm_request_ack),
    .aspm_nak        (aspm_nak),
    .l1_state        (l1_state),
    .l1_idle         (l1_idle),
    .rx_elec_idle    (rx_elec_idle),
    .tlp_block       (tlp_block),
    .pm_request      (pm_request),
    .dll_quiet       (dll_quiet),
    .l1_go           (l1_go),
    .l23             (l23),
    .l1_exit         (l1_exit),
    .sleep           (sleep)
  );

  link_wake u_link_wake (
    .wake_clk          (pclk_wake),
    .wake_rst_n        (phy_rst_n),
    .pci_clk           (pci_clk),
    .pci_rst_n         (pci_perst_n),
    .scan_en           (scan_en),
    .pipe_rx_elec_idle (pipe_rx_elec_idle),
    .pwu_empty         (pwu_w_empty),
    .lookup_busy       (lookup_busy),
    .int_n_q           (int_n_q),
    .event_toggles     ({mst_evt_toggle, tgt_evt_toggle, serr_toggle}),
    .rx_elec_idle      (rx_elec_idle),
    .pci_wake          (wake_pci)
  );

  mbist u_mbist (
    .clk         (mbist_pclk),
    .rst_n       (core_perst_n),
    .pci_clk     (mbist_pci_clk),
    .pci_rst_n   (pci_perst_n),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .a_dout      ({rc_ma_dout, pfa_dout1, pfa_dout0, pwu_ma_dout1, pwu_ma_dout0, pwd_ma_dout1, pwd_ma_dout0, rxb_dout, rpl_dout}),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din),
    .b_dout      ({rc_mb_dout, pfb_dout1, pfb_dout0, pwu_mb_dout1, pwu_mb_dout0, pwd_mb_dout1, pwd_mb_dout0}),
    .mbist_done  (mbist_done),
    .mbist_pass  (mbist_pass)
  );

  // branch enables
  // Each SRAM port is clocked from the branch of the unit that drives it, so that branch also opens for the port's
  // accesses and through the memory test.
  assign pclk_branch_en[BRANCH_DLL_TX] = dll_tx_branch_en || rpl_men || a_bist_en;
  assign pclk_branch_en[BRANCH_TL_RX] = tl_rx_branch_en || rxb_men || a_bist_en;
  assign pclk_branch_en[BRANCH_PWD_WRITE] = pwd_w_branch_en || pwd_ma_men != 2'b00 || a_bist_en;
  assign pclk_branch_en[BRANCH_PWU_READ] = pwu_r_branch_en || pwu_ma_men != 2'b00 || a_bist_en;
  assign pclk_branch_en[BRANCH_PREFETCH] = prefetch_branch_en || pfa_men != 2'b00 || a_bist_en;
  assign pclk_branch_en[BRANCH_RC_CORE] = rc_pclk_branch_en || rc_ma_men || a_bist_en;
  assign pci_clk_branch_en[BRANCH_PWD_READ] = pwd_r_branch_en || pwd_mb_men != 2'b00 || b_bist_en;
  assign pci_clk_branch_en[BRANCH_PWU_WRITE] = pwu_w_branch_en || pwu_mb_men != 2'b00 || b_bist_en;
  assign pci_clk_branch_en[BRANCH_TARGET] = target_branch_en || pfb_men != 2'b00 || b_bist_en;
  assign pci_clk_branch_en[BRANCH_RC_PCI] = rc_pci_clk_branch_en || rc_mb_men || b_bist_en;

  // link memories
  sram_1p_256x32 u_replay_ram (
    .clk         (pclk_branch[BRANCH_DLL_TX]),
    .men         (rpl_men),
    .wen         (rpl_wen),
    .ren         (rpl_ren),
    .addr        (rpl_addr),
    .din         (rpl_din),
    .dout        (rpl_dout),
    .bist_en     (a_bist_en),
    .bist_men    (a_bist_men),
    .bist_wen    (a_bist_wen),
    .bist_ren    (a_bist_ren),
    .bist_addr   (a_bist_addr),
    .bist_din    (a_bist_din)
  );

  sram_1p_256x32 u_rx_ram (
    .clk         (pclk_branch[BRANCH_TL_RX]),
    .men         (rxb_men),
    .wen         (rxb_wen),
    .ren         (rxb_ren),
    .addr        (rxb_addr),
    .din         (rxb_din),
    .dout        (rxb_dout),
    .bist_en     (a_bist_en),
    .bist_men    (a_bist_men),
    .bist_wen    (a_bist_wen),
    .bist_ren    (a_bist_ren),
    .bist_addr   (a_bist_addr),
    .bist_din    (a_bist_din)
  );

  // posted-write memories
  sram_2p_256x32 u_pwd_ram0 (
    .a_clk       (pclk_branch[BRANCH_PWD_WRITE]),
    .a_men       (pwd_ma_men[0]),
    .a_wen       (pwd_ma_wen),
    .a_ren       (pwd_ma_ren),
    .a_addr      (pwd_ma_addr),
    .a_din       (pwd_ma_din),
    .a_dout      (pwd_ma_dout0),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_clk       (pci_clk_branch[BRANCH_PWD_READ]),
    .b_men       (pwd_mb_men[0]),
    .b_wen       (pwd_mb_wen),
    .b_ren       (pwd_mb_ren),
    .b_addr      (pwd_mb_addr),
    .b_din       (pwd_mb_din),
    .b_dout      (pwd_mb_dout0),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din)
  );

  sram_2p_256x32 u_pwd_ram1 (
    .a_clk       (pclk_branch[BRANCH_PWD_WRITE]),
    .a_men       (pwd_ma_men[1]),
    .a_wen       (pwd_ma_wen),
    .a_ren       (pwd_ma_ren),
    .a_addr      (pwd_ma_addr),
    .a_din       (pwd_ma_din),
    .a_dout      (pwd_ma_dout1),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_clk       (pci_clk_branch[BRANCH_PWD_READ]),
    .b_men       (pwd_mb_men[1]),
    .b_wen       (pwd_mb_wen),
    .b_ren       (pwd_mb_ren),
    .b_addr      (pwd_mb_addr),
    .b_din       (pwd_mb_din),
    .b_dout      (pwd_mb_dout1),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din)
  );

  sram_2p_256x32 u_pwu_ram0 (
    .a_clk       (pclk_branch[BRANCH_PWU_READ]),
    .a_men       (pwu_ma_men[0]),
    .a_wen       (pwu_ma_wen),
    .a_ren       (pwu_ma_ren),
    .a_addr      (pwu_ma_addr),
    .a_din       (pwu_ma_din),
    .a_dout      (pwu_ma_dout0),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_clk       (pci_clk_branch[BRANCH_PWU_WRITE]),
    .b_men       (pwu_mb_men[0]),
    .b_wen       (pwu_mb_wen),
    .b_ren       (pwu_mb_ren),
    .b_addr      (pwu_mb_addr),
    .b_din       (pwu_mb_din),
    .b_dout      (pwu_mb_dout0),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din)
  );

  sram_2p_256x32 u_pwu_ram1 (
    .a_clk       (pclk_branch[BRANCH_PWU_READ]),
    .a_men       (pwu_ma_men[1]),
    .a_wen       (pwu_ma_wen),
    .a_ren       (pwu_ma_ren),
    .a_addr      (pwu_ma_addr),
    .a_din       (pwu_ma_din),
    .a_dout      (pwu_ma_dout1),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_clk       (pci_clk_branch[BRANCH_PWU_WRITE]),
    .b_men       (pwu_mb_men[1]),
    .b_wen       (pwu_mb_wen),
    .b_ren       (pwu_mb_ren),
    .b_addr      (pwu_mb_addr),
    .b_din       (pwu_mb_din),
    .b_dout      (pwu_mb_dout1),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din)
  );

  // prefetch memories
  sram_2p_256x32 u_pf_ram0 (
    .a_clk       (pclk_branch[BRANCH_PREFETCH]),
    .a_men       (pfa_men[0]),
    .a_wen       (pfa_wen),
    .a_ren       (1'b0),
    .a_addr      (pfa_addr),
    .a_din       (pfa_din),
    .a_dout      (pfa_dout0),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_clk       (pci_clk_branch[BRANCH_TARGET]),
    .b_men       (pfb_men[0]),
    .b_wen       (1'b0),
    .b_ren       (pfb_ren),
    .b_addr      (pfb_addr),
    .b_din       ('0),
    .b_dout      (pfb_dout0),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din)
  );

  sram_2p_256x32 u_pf_ram1 (
    .a_clk       (pclk_branch[BRANCH_PREFETCH]),
    .a_men       (pfa_men[1]),
    .a_wen       (pfa_wen),
    .a_ren       (1'b0),
    .a_addr      (pfa_addr),
    .a_din       (pfa_din),
    .a_dout      (pfa_dout1),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_clk       (pci_clk_branch[BRANCH_TARGET]),
    .b_men       (pfb_men[1]),
    .b_wen       (1'b0),
    .b_ren       (pfb_ren),
    .b_addr      (pfb_addr),
    .b_din       ('0),
    .b_dout      (pfb_dout1),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din)
  );

  // read-completion memory
  sram_2p_256x32 u_rc_ram (
    .a_clk       (pclk_branch[BRANCH_RC_CORE]),
    .a_men       (rc_ma_men),
    .a_wen       (rc_ma_wen),
    .a_ren       (rc_ma_ren),
    .a_addr      (rc_ma_addr),
    .a_din       (rc_ma_din),
    .a_dout      (rc_ma_dout),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_clk       (pci_clk_branch[BRANCH_RC_PCI]),
    .b_men       (rc_mb_men),
    .b_wen       (rc_mb_wen),
    .b_ren       (rc_mb_ren),
    .b_addr      (rc_mb_addr),
    .b_din       (rc_mb_din),
    .b_dout      (rc_mb_dout),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din)
  );

endmodule
