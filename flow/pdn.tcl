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
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $core_ring_width -spacings $core_ring_spacing \
  -core_offsets $core_ring_offset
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
# no halo on their long sides: these srams stand flush with the core edge, and a halo there cuts the inner ring
define_pdn_grid -name sram_turned -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} -halo {0.0 2.0}
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width $sram_strap_width -pitch $sram_strap_pitch -offset 4.0
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}

pdngen

# landing straps from the core ring onto the rails of each core supply pad
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set top_metals {TopMetal2 TopMetal1}
set cut [$tech findLayer TopVia2]
set cut_size [$cut getWidth]
set cut_pitch [expr {$cut_size + [$cut getSpacing]}]
set cut_enclosure [expr {round(0.5 * $dbu)}]
# other nets' wires are kept 5 um away on both top metals, since TopMetal2 lines over 5 um wide that run side by side
# for 50 um need that much and a strap may grow to it. The pad's own pins keep the layer's spacing, because a strap
# ends flush with the rail that it lands on.
set landing_space [expr {round(5.0 * $dbu)}]
set widest_landing [expr {round(26.0 * $dbu)}]
set notch [expr {round(3.0 * $dbu)}]

proc intersection {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set box [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
  if {[lindex $box 0] >= [lindex $box 2] || [lindex $box 1] >= [lindex $box 3]} {
    return {}
  }
  return $box
}

# shapes as {layer x1 y1 x2 y2}, of a net's special wires and of a pad's pin
proc wire_shapes {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}
proc pin_shapes {iterm} {
  set found {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend found [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $found
}

# a via array of TopVia2 cuts over the overlap of a strap and a shape on the other top metal, leaving out the cuts
# that would come within the cut spacing of a via already there
proc via_array {swire box} {
  global block tech cut cut_size cut_pitch cut_enclosure
  lassign $box x1 y1 x2 y2
  set space [expr {$cut_pitch - $cut_size}]
  set taken {}
  foreach wire [[$swire getNet] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} continue
      set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
      if {[[$via getBottomLayer] getName] ne "TopMetal1"} continue
      set found [intersection $box [list [expr {[$shape xMin] - $space}] [expr {[$shape yMin] - $space}] \
        [expr {[$shape xMax] + $space}] [expr {[$shape yMax] + $space}]]]
      if {$found ne ""} {
        lappend taken $found
      }
    }
  }
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set columns [expr {($width - 2 * $cut_enclosure - $cut_size) / $cut_pitch + 1}]
  set rows [expr {($height - 2 * $cut_enclosure - $cut_size) / $cut_pitch + 1}]
  set left [expr {$x1 + ($width - ($columns - 1) * $cut_pitch - $cut_size) / 2}]
  set bottom [expr {$y1 + ($height - ($rows - 1) * $cut_pitch - $cut_size) / 2}]
  set cuts {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$left + $column * $cut_pitch}]
      set y [expr {$bottom + $row * $cut_pitch}]
      set clear 1
      foreach other $taken {
        if {[intersection [list $x $y [expr {$x + $cut_size}] [expr {$y + $cut_size}]] $other] ne ""} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend cuts [list $x $y]
      }
    }
  }
  if {$cuts eq ""} {
    return 0
  }
  set via [odb::dbVia_create $block landing_via_[llength [$block getVias]]]
  set center_x [expr {($x1 + $x2) / 2}]
  set center_y [expr {($y1 + $y2) / 2}]
  foreach layer {TopMetal1 TopMetal2} {
    odb::dbBox_create $via [$tech findLayer $layer] [expr {$x1 - $center_x}] [expr {$y1 - $center_y}] \
      [expr {$x2 - $center_x}] [expr {$y2 - $center_y}]
  }
  foreach position $cuts {
    lassign $position x y
    odb::dbBox_create $via $cut [expr {$x - $center_x}] [expr {$y - $center_y}] \
      [expr {$x + $cut_size - $center_x}] [expr {$y + $cut_size - $center_y}]
  }
  odb::dbSBox_create $swire $via $center_x $center_y STRIPE
  return [llength $cuts]
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set pin [expr {$master eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}]
  set net [[$inst findITerm $pin] getNet]
  if {[$net getName] ni {VDD VSS}} continue
  set pad [$inst getBBox]

  # the side of the die, with along parallel to the pad row and across pointing from the core to the pad
  if {[$pad yMin] >= [$core yMax]} {
    lassign {0 1 1} along across outward
  } elseif {[$pad yMax] <= [$core yMin]} {
    lassign {0 1 -1} along across outward
  } elseif {[$pad xMin] >= [$core xMax]} {
    lassign {1 0 1} along across outward
  } else {
    lassign {1 0 -1} along across outward
  }
  set pad_box [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]
  set pad_low [lindex $pad_box $along]
  set pad_high [lindex $pad_box [expr {$along + 2}]]

  # the pad's own rail on each top metal is the pin shape nearest the core, and the ring is the nearest segment
  # of the net's core ring that runs along this side
  # the supply pads also have their pin at the outer edge, where the bond pad joins, so that half of the pad is left out
  set pad_middle [expr {([lindex $pad_box $across] + [lindex $pad_box [expr {$across + 2}]]) / 2}]
  set rails {}
  foreach shape [pin_shapes [$inst findITerm $pin]] {
    set layer [lindex $shape 0]
    set middle [expr {([lindex $shape [expr {$across + 1}]] + [lindex $shape [expr {$across + 3}]]) / 2}]
    if {$layer ni $top_metals || $outward * ($middle - $pad_middle) > 0} continue
    set depth [expr {-$outward * [lindex $shape [expr {$outward > 0 ? $across + 1 : $across + 3}]]}]
    if {![dict exists $rails $layer] || $depth > [lindex [dict get $rails $layer] 0]} {
      dict set rails $layer [list $depth {*}$shape]
    }
  }
  set ring {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set length [expr {[lindex $shape [expr {$along + 3}]] - [lindex $shape [expr {$along + 1}]]}]
      set width [expr {[lindex $shape [expr {$across + 3}]] - [lindex $shape [expr {$across + 1}]]}]
      if {$length < $width || [lindex $shape [expr {$along + 1}]] > $pad_low || [lindex $shape [expr {$along + 3}]] < $pad_high} continue
      set depth [expr {$outward * [lindex $shape [expr {$outward > 0 ? $across + 3 : $across + 1}]]}]
      if {$ring eq "" || $depth > [lindex $ring 0]} {
        set ring [list $depth {*}$shape]
      }
    }
  }
  if {$ring eq "" || $rails eq ""} {
    error "landing: no ring or rail for [$inst getName]"
  }
  set ring [lrange $ring 1 end]

  # the strap runs from the ring's core side to the rail's far side, on the first top metal where some part of the
  # pad's width is clear of every other net
  set blockers {}
  foreach other [$block getNets] {
    if {$other ne $net && [$other getSigType] in {POWER GROUND}} {
      foreach shape [wire_shapes $other] {
        lappend blockers [list {*}$shape $landing_space]
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm $pin]} {
      foreach shape [pin_shapes $iterm] {
        lappend blockers [list {*}$shape [[$tech findLayer [lindex $shape 0]] getSpacing]]
      }
    }
  }
  set own [wire_shapes $net]
  set straps {}
  foreach layer $top_metals {
    set rail [lrange [dict get $rails [expr {[dict exists $rails $layer] ? $layer : [lindex [dict keys $rails] 0]}]] 1 end]
    set near [lindex $ring [expr {$outward > 0 ? $across + 1 : $across + 3}]]
    set far [lindex $rail [expr {$outward > 0 ? $across + 3 : $across + 1}]]
    set free [list [list [expr {max($pad_low, [lindex $rail [expr {$along + 1}]])}] [expr {min($pad_high, [lindex $rail [expr {$along + 3}]])}]]]
    foreach shape $blockers {
      if {[lindex $shape 0] ne $layer} continue
      set space [lindex $shape 5]
      set low [expr {[lindex $shape [expr {$across + 1}]] - $space}]
      set high [expr {[lindex $shape [expr {$across + 3}]] + $space}]
      if {$high <= min($near, $far) || $low >= max($near, $far)} continue
      set cut_low [expr {[lindex $shape [expr {$along + 1}]] - $space}]
      set cut_high [expr {[lindex $shape [expr {$along + 3}]] + $space}]
      set left {}
      foreach span $free {
        lassign $span low high
        if {$cut_high <= $low || $cut_low >= $high} {
          lappend left $span
          continue
        }
        if {$cut_low > $low} {
          lappend left [list $low $cut_low]
        }
        if {$cut_high < $high} {
          lappend left [list $cut_high $high]
        }
      }
      set free $left
    }
    # a span wider than the kit allows for metal without slits (30 um) becomes parallel straps, 5 um apart
    foreach span $free {
      lassign $span low high
      if {$high - $low < round($strap_width * $dbu)} continue
      set pieces [expr {int(ceil(double($high - $low + $landing_space) / ($widest_landing + $landing_space)))}]
      set piece [expr {($high - $low - ($pieces - 1) * $landing_space) / $pieces / 10 * 10}]
      for {set index 0} {$index < $pieces} {incr index} {
        set start [expr {$low + $index * ($piece + $landing_space)}]
        set end [expr {$start + $piece}]

        # a piece that ends short of the net's own metal on its layer (a mesh strap) is drawn on to meet it, since a
        # notch under the layer's spacing breaks the rule on one net too
        foreach shape $own {
          if {[lindex $shape 0] ne $layer} continue
          if {[lindex $shape [expr {$across + 3}]] <= min($near, $far) || [lindex $shape [expr {$across + 1}]] >= max($near, $far)} continue
          set shape_low [lindex $shape [expr {$along + 1}]]
          set shape_high [lindex $shape [expr {$along + 3}]]
          if {$shape_low >= $end && $shape_low - $end < $notch} {
            set end $shape_low
          }
          if {$shape_high <= $start && $start - $shape_high < $notch} {
            set start $shape_high
          }
        }
        set box [lrepeat 4 0]
        lset box $along $start
        lset box [expr {$along + 2}] $end
        lset box $across [expr {min($near, $far)}]
        lset box [expr {$across + 2}] [expr {max($near, $far)}]
        lappend straps [list $layer {*}$box]
      }
    }
    if {$straps ne ""} break
  }
  if {$straps eq ""} {
    error "landing: no clear strap from the core ring to [$inst getName]"
  }

  # vias where the strap crosses its own ring on the other top metal, and onto the pad's rail on that metal when the
  # pad has no rail on the strap's own layer. A pad with rails on both joins them with cuts of its own, and more cuts
  # there would break the cut spacing.
  set targets [list $ring]
  if {![dict exists $rails [lindex $straps 0 0]]} {
    lappend targets {*}[lmap rail [dict values $rails] {lrange $rail 1 end}]
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach strap $straps {
    set layer [lindex $strap 0]
    odb::dbSBox_create $wire [$tech findLayer $layer] {*}[lrange $strap 1 end] STRIPE
    set cuts 0
    foreach shape $targets {
      if {[lindex $shape 0] eq $layer} continue
      set overlap [intersection [lrange $strap 1 end] [lrange $shape 1 end]]
      if {$overlap ne ""} {
        incr cuts [via_array $wire $overlap]
      }
    }
    puts [format "landing: %s %s %s %.2f %.2f %.2f %.2f, %d cuts" [$inst getName] [$net getName] $layer \
      {*}[lmap value [lrange $strap 1 end] {expr {$value / double($dbu)}}] $cuts]
  }
}

# phy supply from the rails of its own pad group, each on the layer where its rail lies nearer the core, so that
# neither wire crosses the other rail: vddphy on metal3 from the west pin, vssphy on metal4 from the south pin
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

# the core grid reaches the pads only through the landings
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_5_pdn.odb
