include = "signoff/siracusa_ppb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/siracusa_ppb.v"
def = "build/flow/final/siracusa_ppb.def"
gds = "build/flow/final/siracusa_ppb.gds"

# pads and the phy at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
[[macro]]
name = "pcie_phy"
lef = "views/phy/pcie_phy.lef"
lib = { slow = "views/phy/pcie_phy_slow_1p08V_125C.lib", typical = "views/phy/pcie_phy_typ_1p20V_25C.lib", fast = "views/phy/pcie_phy_fast_1p32V_m40C.lib" }
model = ["tb/phy_bench_pkg.sv", "tb/pcie_phy_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.analog_port]]
name = ["pcie_txp", "pcie_txn", "pcie_rxp", "pcie_rxn", "pcie_refclk_p", "pcie_refclk_n"]
reason = "the lane and the reference clock pass through analog pads straight to the PHY, which times them itself"

[[timing.port]]
name = "perst_n"
driver = "sg13g2_buf_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, chains and lockup latches are added after placement, and functional mode holds both test pins at 0"
