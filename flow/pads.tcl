source flow/settings.tcl
set_thread_count $threads
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_side [expr {[[$block getDieArea] xMax] / double($dbu)}]

proc pad_instance {name} {
  set inst [[ord::get_db_block] findInst u_pad_$name.u_io]
  if {$inst eq "NULL"} {
    error "no pad cell for $name"
  }
  return $inst
}

# spread pads evenly between two points of a row, on whole sites
proc place_row {row names from to} {
  global pad_width
  set count [llength $names]
  set gap [expr {($to - $from - $count * $pad_width) / ($count + 1)}]
  if {$gap < 1.0} {
    error "$row: [llength $names] pads do not fit between $from and $to"
  }
  set index 0
  foreach name $names {
    set location [expr {round($from + $gap + $index * ($pad_width + $gap))}]
    place_pad -row $row -location $location [[pad_instance $name] getName]
    incr index
  }
}

# ring supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDDPHY -inst_pattern {^u_phy$} -pin_pattern {^VDDPHY$} -power
add_global_connection -net VSSPHY -inst_pattern {^u_phy$} -pin_pattern {^VSSPHY$} -ground

# ring rows
set ring_offset [expr {$seal_ring + $bond_pad}]
# the platform's i/o views have no corner site
make_fake_io_site -name corner_site -width $pad_height -height $pad_height
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site corner_site -offset $ring_offset
set row_start [expr {$ring_offset + $pad_height}]
set row_end [expr {$die_side - $ring_offset - $pad_height}]

# pads in the plan's side order
place_row IO_NORTH $pads_north $row_start $row_end
place_row IO_EAST $pads_east $row_start $row_end
place_row IO_WEST $pads_west $row_start $row_end

# the phy group at the south-west corner: each serial pad under the phy pin that its resistor pin feeds, then the
# phy supply pair, with a break in the ring rails at either end
# the phy is placed later, so its pins are found from the plan's place and its upright view
set phy [$block findInst u_phy]
set phy_x [expr {[[$block getCoreArea] xMin] / double($dbu) + [lindex $macro_places [expr {[lsearch -exact $macro_places u_phy] + 1}]]}]
set island_low [expr {$row_start + $ring_break}]
set island_high $island_low
foreach name $pads_phy {
  set pad [pad_instance $name]
  set resistor [$pad findITerm padres]
  if {$resistor ne "NULL"} {
    set target [lsearch -inline -all -not -exact [lmap iterm [[$resistor getNet] getITerms] {
      expr {[$iterm getInst] eq $phy ? $iterm : ""}
    }] {}]
    set pin_box [[lindex [[$target getMTerm] getMPins] 0] getBBox]
    set pin_x [expr {$phy_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set resistor_box [[lindex [[$resistor getMTerm] getMPins] 0] getBBox]
    set location [expr {round($pin_x - ([$resistor_box xMin] + [$resistor_box xMax]) / 2.0 / $dbu)}]
  } else {
    set location [expr {round($island_high + $pad_gap)}]
  }
  place_pad -row IO_SOUTH -location $location [$pad getName]
  set island_high [expr {$location + $pad_width}]
}
set island_high [expr {$island_high + $pad_gap}]
place_row IO_SOUTH $pads_south [expr {$island_high + $ring_break}] $row_end
place_corners sg13g2_Corner

# fillers, then reopen the two breaks around the phy group
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
set island_low [expr {round($island_low * $dbu)}]
set island_high [expr {round($island_high * $dbu)}]
set break_width [expr {round($ring_break * $dbu)}]
set removed 0
set refill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "PAD_SPACER"} continue
  set box [$inst getBBox]
  if {[$box yMin] > [expr {round($row_start * $dbu)}]} continue
  set x_low [$box xMin]
  set x_high [$box xMax]
  foreach {break_low break_high} [list [expr {$island_low - $break_width}] $island_low $island_high [expr {$island_high + $break_width}]] {
    if {$x_high > $break_low && $x_low < $break_high} {
      lappend refill [list $x_low $break_low [$box yMin] [$inst getOrient]] [list $break_high $x_high [$box yMin] [$inst getOrient]]
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}

# fillers again beside each break, widest first
set widths [lsort -integer -decreasing -index 0 [lmap name $io_fillers { list [[[ord::get_db] findMaster $name] getWidth] $name }]]
foreach span $refill {
  lassign $span from to y orientation
  while {$to - $from > 0} {
    foreach item $widths {
      lassign $item width name
      if {$width <= $to - $from} break
    }
    set filler [odb::dbInst_create $block [[ord::get_db] findMaster $name] IO_FILL_BREAK_${from}]
    $filler setOrient $orientation
    $filler setLocation $from $y
    $filler setPlacementStatus FIRM
    incr from $width
  }
}
puts "pads: $removed fillers removed for the breaks around the phy group"
global_connect

# the core rails of the phy group carry the phy supply alone
set phy_power [$block findNet VDDPHY]
set phy_ground [$block findNet VSSPHY]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isPad] || [$box yMin] > round($row_start * $dbu)} continue
  if {[$box xMin] < $island_low || [$box xMax] > $island_high} continue
  [$inst findITerm vdd] connect $phy_power
  [$inst findITerm vss] connect $phy_ground
}
connect_by_abutment

# bond pads on the outer edge of every pad
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] [lmap name [concat $pads_north $pads_east $pads_west $pads_phy $pads_south] { [pad_instance $name] getName }]
remove_io_rows

write_db $build/2_2_pads.odb
