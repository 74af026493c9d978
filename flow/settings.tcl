set design siracusa_ppb
set build build/flow
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set threads 8

# views, the platform's where sign-off reads those
set tech_lef $platform/lef/sg13g2_tech.lef
set lefs [list \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  views/phy/pcie_phy.lef]
set libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  views/phy/pcie_phy_slow_1p08V_125C.lib]
set sdc constraints/func.sdc
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# outline
set seal_ring 70.0
set bond_pad 70.0
set pad_width 80.0
set pad_height 180.0
set pad_gap 1.0
set ring_break 5.0
set most_pads_on_a_side 26
set core_ring_space 32.5
set utilization 0.52
set site CoreSite
set site_width 0.48
set row_height 3.78

# pad ring, west to east and south to north along each side
set pads_north {
  pci_ad_31 pci_ad_30 pci_ad_29 iovdd_0 iovss_0 pci_ad_28 pci_ad_27 pci_ad_26 vdd_0 vss_0 pci_cbe_n_3 pci_ad_25 pci_ad_24
  vdd_4 vss_4 pci_ad_23 pci_ad_22 pci_cbe_n_2 pci_ad_21 pci_ad_20 iovdd_1 iovss_1 pci_ad_19 pci_ad_18 pci_ad_17 pci_ad_16}
set pads_east {
  pci_ad_8 pci_ad_9 pci_ad_10 pci_ad_11 iovdd_2 iovss_2 pci_ad_12 pci_ad_13 pci_ad_14 pci_ad_15 pci_cbe_n_0 pci_cbe_n_1
  vdd_1 vss_1 pci_par pci_frame_n pci_irdy_n pci_trdy_n pci_devsel_n pci_stop_n pci_perr_n pci_serr_n pci_int_n_3 pci_rst_n}
set pads_west {
  pci_ad_0 pci_ad_1 pci_ad_2 pci_ad_3 iovdd_3 iovss_3 pci_ad_4 pci_ad_5 pci_ad_6 pci_ad_7 vdd_3 vss_3
  pci_clk pci_req_n_0 pci_gnt_n_0 pci_req_n_1 pci_gnt_n_1 pci_req_n_2 pci_gnt_n_2 pci_req_n_3 pci_gnt_n_3
  pci_int_n_0 pci_int_n_1 pci_int_n_2}
set pads_phy {pcie_txp pcie_txn pcie_rxp pcie_rxn pcie_refclk_p pcie_refclk_n vddphy vssphy}
set pads_south {perst_n test_mode scan_en vdd_2 vss_2}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# macros: lower-left corner in core coordinates (um, or flush with the east or north core edge), orientation, pin edges
# the two prefetch srams stand 5 um apart: abutted, their own Metal3 edge shapes break the spacing rule
set macro_places {
  u_phy          0      0      R0    {north east}
  u_replay_ram   0      440    MX    north
  u_rx_ram       457    440    MX    north
  u_rc_ram       680    0      MX    north
  u_pwu_ram0     east   300    R270  west
  u_pwu_ram1     east   1043   R270  west
  u_pf_ram0      0      599    R90   east
  u_pf_ram1      0      1307   R90   east
  u_pwd_ram0     177    north   R0    south
  u_pwd_ram1     920    north   R0    south
}
set macro_halo 20.0
set macro_channel 40.0

# power grid
set core_ring_width 11.0
set core_ring_spacing 5.0
set core_ring_offset 3.0
set strap_width 10.0
set strap_pitch 100.0
set sram_strap_width 3.0
set sram_strap_pitch 27.0
set rail_width 0.44

# scan
set scan_chains 8
set scan_in_pads {pci_ad_0 pci_ad_1 pci_ad_2 pci_ad_3 pci_ad_4 pci_ad_5 pci_ad_6 pci_ad_7}

# placement
set place_density 0.60
set signal_layers Metal2-Metal5
