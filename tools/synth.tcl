lassign $argv out io_lib
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 8

# slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# the i/o library is a copy without the analog pad's arc from its pad to itself (1000 ns), which stops mapping
read_liberty $io_lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty views/phy/pcie_phy_slow_1p08V_125C.lib

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef views/phy/pcie_phy.lef

# pads and clock gates only where the rtl places them
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_rtl -top siracusa_ppb {*}$sources

# registers pair by name with the rtl for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the flow buffers no port, since every port is a pad
set_layout_estimate -no_port_buffers
read_sdc -read_dir /opt/signoff constraints/func.sdc

# pads, macros and clock cells that the rtl places stay, also one whose output nothing reads yet
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_* || ref_name =~ RM_IHPSG13_* || ref_name == pcie_phy"]

# synthesis does not apply case analysis to timing, so it would time the test-mode reset bypass to RST#
set_false_path -from [get_ports perst_n] -to [get_ports pci_rst_n]

# nor would any cell change the way from a bidirectional port's input delay through its board load to its own output delay
set_false_path -from [get_ports pci_* -filter "direction == bidirect"] -to [get_ports pci_* -filter "direction == bidirect"]

synthesize -effort medium -stages $out/stages
write_netlist $out/siracusa_ppb.v
write_hints $out/hints
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_results > $out/results.rpt
