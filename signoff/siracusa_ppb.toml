include = "signoff/siracusa_ppb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/siracusa_ppb.v"
odb = "build/backend/final/siracusa_ppb.odb"
gds = "build/backend/final/siracusa_ppb.gds"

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
gds = "build/backend/final/pcie_phy.gds"
lib = { slow = "views/phy/pcie_phy_slow_1p08V_125C.lib", typical = "views/phy/pcie_phy_typ_1p20V_25C.lib", fast = "views/phy/pcie_phy_fast_1p32V_m40C.lib" }
model = ["tb/phy_bench_pkg.sv", "tb/pcie_phy_model.sv"]

# directed runs of the secondary bus rules, beside the main bench's twelve runs, which are the most that it may have
[[extra_bench]]
top = "siracusa_ppb_tb"
files = ["tb/lp_pkg.sv", "tb/pci_bench_pkg.sv", "model/ppb_model.sv", "tb/link_partner.sv", "tb/pci_bus_master.sv", "tb/pci_memory_target.sv", "tb/pci_io_device.sv", "tb/pci_monitor.sv", "tb/siracusa_ppb_tb.sv"]
plusargs = ["+test=write_commit", "+test=write_entries", "+test=arbiter_pass_over", "+test=arbiter_idle", "+test=arbiter_rotation"]

# perst_n and a link-down while a read completion waits in tl_tx, outside the main bench, whose files are frozen
[[extra_bench]]
top = "completion_reset_tb"
files = ["tb/lp_pkg.sv", "tb/pci_bench_pkg.sv", "tb/link_partner.sv", "tb/pci_bus_master.sv", "tb/pci_memory_target.sv", "tb/pci_monitor.sv", "tests/cases/completion_reset_tb.sv"]
plusargs = ["+test=completion_resets"]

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

# the tester drives scan enable like the pci inputs, from the scan clock pad, in both test phases
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [2.0, 15.0]
driver = "sg13g2_buf_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, chains and lockup latches are added after placement, and functional mode holds both test pins at 0"

# crossings between pclk and pci_clk, and the asynchronous reset pin
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pwd.w_pointer_gray", "u_core.u_pwd.r_pointer_gray", "u_core.u_pwu.w_pointer_gray", "u_core.u_pwu.r_pointer_gray"]
reason = "Gray pointers of the two dual-clock posted-write buffers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pwd.w_clear", "u_core.u_pwd.r_request", "u_core.u_pwd.r_ack", "u_core.u_pwu.w_clear", "u_core.u_pwu.r_request", "u_core.u_pwu.r_ack"]
reason = "four-phase handshake that clears a buffer as a unit when one domain is reset alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pci_target.lk_req_toggle", "u_core.u_dt_queue.lk_rsp_toggle", "u_core.u_rc_buffer.request_toggle", "u_core.u_rc_buffer.done_toggle", "u_core.u_cfg_space.cfgx_toggle"]
reason = "toggles of the lookup, downstream-request and configuration-copy handshakes, each over data held stable until answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pci_master.mst_evt_toggle", "u_core.u_pci_target.tgt_evt_toggle", "u_core.u_pci_io.serr_toggle", "u_core.u_clock_reset.pci_tick_toggle"]
reason = "event toggles for the status bits and the discard-timer tick"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.core_run", "u_core.u_clock_reset.pci_run", "u_core.u_clock_reset.pci_run_request", "u_core.u_mbist.mbist_done", "u_core.u_mbist.u_march_a.done", "u_core.u_mbist.u_march_b.done", "u_core.u_mbist.u_march_b.fail", "u_core.u_pci_io.int_n_q"]
reason = "levels that change rarely: domain run flags, memory BIST done and fail, INTx# lines"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_wake.request"]
reason = "wake request of the PCI side for the stopped pclk tree, a level held while work waits or for 4 PCI clocks after a change, taken on the wake branch"

[[crossing]]
scheme = "reset"
from = ["perst_n"]
modes = ["func"]
reason = "the fundamental reset pin, asserted at once and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pwd.g_header[*].addr", "u_core.u_pwd.g_header[*].first_be", "u_core.u_pwd.g_header[*].last_be", "u_core.u_pwd.g_header[*].length", "u_core.u_pwu.g_header[*].addr", "u_core.u_pwu.g_header[*].first_be", "u_core.u_pwu.g_header[*].last_be", "u_core.u_pwu.g_header[*].length"]
reason = "entry headers written before the Gray write pointer moves past them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pci_target.lk_op", "u_core.u_pci_target.lk_addr", "u_core.u_pci_target.lk_cmd", "u_core.u_pci_target.lk_be", "u_core.u_pci_target.lk_master", "u_core.u_pci_target.lk_entry", "u_core.u_dt_queue.lk_rsp_kind", "u_core.u_dt_queue.lk_rsp_entry", "u_core.u_dt_queue.lk_rsp_dw"]
reason = "lookup request and answer fields, held until the other side's toggle is seen"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rc_buffer.mreq_cmd", "u_core.u_rc_buffer.mreq_addr", "u_core.u_rc_buffer.mreq_first_be", "u_core.u_rc_buffer.mreq_last_be", "u_core.u_rc_buffer.mreq_len_dw", "u_core.u_rc_buffer.mreq_wdata", "u_core.u_rc_buffer.result_status", "u_core.u_rc_buffer.result_len", "u_core.u_rc_buffer.result_record"]
reason = "downstream request and its result, held until the other side's toggle is seen"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg_space.published"]
reason = "configuration copy for the PCI side, held at least 32 cycles after each toggle"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other"

[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "the PCI pads drive the board's 10 pF, beyond the pads' own Liberty limits but inside their delay tables"

# the pad list that the repository hands off is the one the final layout gives
[[rebuilt]]
committed = "views/siracusa_ppb_pads.csv"
built = "build/backend/final/siracusa_ppb_pads.csv"

# the phy's abstract and timing views, made anew by their generator
[[rebuilt]]
committed = "views/phy/*.lef"
built = "build/phy_views/*.lef"
[[rebuilt]]
committed = "views/phy/*.lib"
built = "build/phy_views/*.lib"

# the core supplies enter only at the five VDD and five VSS pads, where the grid's landing straps meet the pads' own
# rails. Each pad gives one point, in the middle of the widest overlap of its landing straps (split where wider
# than 26 um) with the pad's pin, on the strap's layer. The layout flow's power step finds the same points from the pad instances, and the two lists must
# stay equal.
[power]
sources.VDD = [["TopMetal2", 986.66, 2461.00], ["TopMetal2", 2461.00, 1395.66], ["TopMetal2", 1991.66, 289.00], ["TopMetal2", 289.00, 1220.66], ["TopMetal2", 1392.66, 2461.00]]
sources.VSS = [["TopMetal1", 1072.50, 2441.00], ["TopMetal2", 2441.00, 1476.92], ["TopMetal1", 2272.40, 309.00], ["TopMetal2", 309.00, 1302.38], ["TopMetal1", 1473.50, 2441.00]]
# Traffic cannot reach the SRAMs' port rate, because each direction of the link carries one word every two pclk cycles
# and the four PCI-side ports share one bus. Each SRAM is therefore charged with both its ports accessed on every clock
# edge, at the largest energy of an edge in the typical Liberty (37.728 pJ), on top of its simulated power:
# 37.728 pJ at 125 MHz and 33.33 MHz for a two-port macro, at 125 MHz for a single-port one.
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 5.974
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 4.716
