source flow/settings.tcl
set_thread_count $threads
read_db $build/2_5_pdn.odb
foreach lib $libs {
  read_liberty $lib
}
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# first placement, by timing, for the scan order
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

write_db $build/3_1_place_gp.odb
