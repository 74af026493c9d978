source flow/settings.tcl
set_thread_count $threads
read_db build/backend/4_cts.odb
set ::clock_tree_built 1
source flow/scenes.tcl
set block [ord::get_db_block]
set build build/backend

# antenna diodes at the phy inputs
# the phy view states no gate area, so the router cannot see what a long net into it collects; a diode beside
# each input pin covers it
set diode sg13g2_antennanp
set phy [$block findInst u_phy]
set diodes 0
foreach iterm [$phy getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
  lassign [$iterm getAvgXY] found x y
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $diode] phy_diode_$diodes]
  [$cell findITerm A] connect [$iterm getNet]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr diodes
}
puts "route: $diodes diodes at the phy inputs"
global_connect
detailed_placement
check_placement

# global route, metal2 and metal3 kept light for pin access
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build/5_1_congestion.rpt

# timing on routed estimates
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

# new routes for the nets that the repair moved
global_route -start_incremental
global_route -end_incremental

# antennas on the global routes
repair_antennas $diode -ratio_margin 20
check_antennas
global_connect
write_db $build/5_1_grt.odb

estimate_parasitics -global_routing
report_stage "global route"

# detailed route
detailed_route -output_drc $build/5_2_route_drc.rpt
write_db $build/5_2_route.odb
check_antennas
