source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $build/synth/$design.v
link_design $design
read_sdc $sdc

# the revision id's tie pairs stay as synthesis left them, so that a metal revision finds both cells of each bit
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *.u_revision.g_bit* [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      [$term getNet] setDoNotTouch 1
    }
  }
}

# die from the longest pad row
set ring_side [expr {$most_pads_on_a_side * ($pad_width + $pad_gap) + $pad_gap}]
set die_side [expr {ceil((2 * ($seal_ring + $bond_pad + $pad_height) + $ring_side) / 10.0) * 10.0}]

# core is the larger of the ring's inner area and the area at the planned utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set ring_core [expr {$die_side - 2 * ($seal_ring + $bond_pad + $pad_height + $core_ring_space)}]
set utilization_core [expr {sqrt($cell_area / $utilization)}]
set core_side [expr {max($ring_core, $utilization_core)}]
puts [format "outline: die %.1f um, ring core %.1f um, core for %.0f%% of %.0f um2 %.1f um" \
  $die_side $ring_core [expr {100 * $utilization}] $cell_area $utilization_core]

# core snapped to whole sites and rows, its corner on the routing grid
set sites [expr {int($core_side / $site_width)}]
set rows [expr {int($core_side / $row_height)}]
set core_x [expr {round(($die_side - $sites * $site_width) / 2 / 0.48) * 0.48}]
set core_y [expr {round(($die_side - $rows * $row_height) / 2 / $row_height) * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $sites * $site_width}] [expr {$core_y + $rows * $row_height}]]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $build/2_1_floorplan.odb
