source flow/settings.tcl
set_thread_count $threads
read_db $build/2_4_scan.odb
set block [ord::get_db_block]

# cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring fed by the core supply pads, mesh of the two top metals, rails on the rows
define_pdn_grid -name core -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $core_ring_width -spacings $core_ring_spacing \
  -core_offsets $core_ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# upright srams: metal5 stripes across their metal4 supply bars
define_pdn_grid -name sram_upright -macro -cells {RM_IHPSG13_.*} -orient {R0 MX MY R180} -halo 2.0
add_pdn_stripe -grid sram_upright -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 4.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# turned srams: their bars run along metal5, so upright topmetal1 stripes cross them in its place
define_pdn_grid -name sram_turned -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} -halo 2.0
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width $sram_strap_width -pitch $sram_strap_pitch -offset 4.0
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}

pdngen

# phy supply from the rails of its own pad group, each on the layer where its rail lies nearer the core, so that
# neither wire crosses the other rail: vddphy on metal3 from the west pin, vssphy on metal4 from the south pin
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set phy [$block findInst u_phy]
set phy_box [$phy getBBox]
set island_low 1e12
set island_high 0
set rail_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad]} continue
  set iterm [$inst findITerm vdd]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VDDPHY"} continue
  set box [$inst getBBox]
  set island_low [expr {min($island_low, [$box xMin])}]
  set island_high [expr {max($island_high, [$box xMax])}]
  set rail_top [$box yMax]
}
set reach [expr {$rail_top - round(12.0 * $dbu)}]
set wide [expr {round(10.0 * $dbu)}]
foreach {pin layer} {VDDPHY Metal3 VSSPHY Metal4} {
  set wire [odb::dbSWire_create [$block findNet $pin] ROUTED]
  foreach mpin [[[$phy getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer} continue
      lassign [$phy getLocation] x y
      set left [expr {$x + [$shape xMin]}]
      set right [expr {$x + [$shape xMax]}]
      set top [expr {$y + [$shape yMax]}]
      if {$right - $left < $wide} {
        set left [expr {$right - $wide}]
      }
      if {$left < $island_low || $right > $island_high} {
        error "phy supply: $pin at [expr {$left / double($dbu)}] um lies beyond its pad group"
      }
      odb::dbSBox_create $wire [$tech findLayer $layer] $left $reach $right $top STRIPE
    }
  }
}

# the i/o supply rails bridge the breaks around the phy group on topmetal2, where the core rails have no shapes
set pad [$block findInst u_pad_vssphy.u_io]
lassign [$pad getLocation] pad_x pad_y
set break_width [expr {round(8.0 * $dbu)}]
foreach pin {iovdd iovss} {
  set wire [odb::dbSWire_create [$block findNet [string toupper $pin]] ROUTED]
  foreach mpin [[[$pad getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "TopMetal2"} continue
      foreach edge [list $island_low $island_high] {
        odb::dbSBox_create $wire [$shape getTechLayer] [expr {$edge - $break_width}] [expr {$pad_y + [$shape yMin]}] \
          [expr {$edge + $break_width}] [expr {$pad_y + [$shape yMax]}] STRIPE
      }
    }
  }
}

write_db $build/2_5_pdn.odb
