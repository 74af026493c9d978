source flow/settings.tcl
set_thread_count $threads
read_db $build/3_3_place_dp.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# free sites: the rows as the macros cut them, less every placed cell
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box dy]]
}
set row_list [lsort -integer -index 0 $row_list]
set used [dict create]
proc mark_used {box} {
  global row_list used
  foreach row $row_list {
    lassign $row y x_low x_high
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    if {$x_high <= [$box xMin] || $x_low >= [$box xMax]} continue
    dict lappend used $y [list [$box xMin] [$box xMax]]
  }
}
# the channels in front of the macros' pin edges, where the legaliser refuses a fixed cell
foreach blockage [$block getBlockages] {
  mark_used [$blockage getBBox]
}
set logic_cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  mark_used [$inst getBBox]
  if {[[$inst getMaster] getType] eq "CORE"} {
    set box [$inst getBBox]
    lappend logic_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# the free spot nearest to a point that fits a cell of this width; rows are searched outwards from the point
proc free_spot {x y width} {
  global row_list used site_width dbu
  set site [expr {round($site_width * $dbu)}]
  set best {}
  set best_cost inf
  set nearby {}
  foreach row $row_list {
    lappend nearby [list [expr {abs([lindex $row 0] - $y)}] {*}$row]
  }
  foreach row [lsort -integer -index 0 $nearby] {
    lassign $row dy row_y x_low x_high orient
    if {$dy >= $best_cost} break
    set taken [lsort -integer -index 0 [expr {[dict exists $used $row_y] ? [dict get $used $row_y] : {}}]]
    set start $x_low
    foreach span [concat $taken [list [list $x_high $x_high]]] {
      lassign $span span_low span_high
      set end [expr {min($span_low, $x_high)}]
      if {$end - $start >= $width} {
        set want [expr {min(max($x, $start), $end - $width)}]
        set want [expr {$x_low + (($want - $x_low) / $site) * $site}]
        if {$want < $start} {
          set want [expr {$want + $site}]
        }
        if {$want + $width <= $end} {
          set cost [expr {abs($want - $x) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $want $row_y $orient]
          }
        }
      }
      set start [expr {max($start, $span_high)}]
    }
  }
  if {$best eq ""} {
    error "no free site for a cell of [expr {$width / double($dbu)}] um near [expr {$x / $dbu}] [expr {$y / $dbu}]"
  }
  return $best
}
proc put_cell {inst x y} {
  global dbu
  set master [$inst getMaster]
  lassign [free_spot $x $y [$master getWidth]] spot_x spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus FIRM
  mark_used [$inst getBBox]
  return [list $spot_x $spot_y $orient]
}

# revision id pairs
# Each bit's tie low and tie high stand side by side, the high one mirrored, so that their outputs face each other
# and a metal revision moves the bit's net across 0.67 um.
for {set bit 0} {$bit < 8} {incr bit} {
  set low [$block findInst "u_core.u_cfg_space.u_revision.g_bit\[$bit\].u_low"]
  set high [$block findInst "u_core.u_cfg_space.u_revision.g_bit\[$bit\].u_high"]
  if {$low eq "NULL" || $high eq "NULL"} {
    error "revision id bit $bit has lost its tie pair"
  }
  # the cell whose output has loads gives the bit
  set driven {}
  foreach cell [list $low $high] {
    set net [[$cell findITerm [dict get {sg13g2_tielo L_LO sg13g2_tiehi L_HI} [[$cell getMaster] getName]]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
    if {$driven ne ""} {
      error "revision id bit $bit is driven from both cells of its pair"
    }
    set driven $cell
    set bit_net $net
  }
  if {$driven eq ""} {
    error "revision id bit $bit has no load"
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach term [$bit_net getITerms] {
    if {[$term getInst] eq $driven} continue
    set box [[$term getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
    incr loads
  }
  set pair_width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
  lassign [free_spot [expr {$sum_x / $loads}] [expr {$sum_y / $loads}] $pair_width] pair_x pair_y orient
  set mirrored [dict get {R0 MY MX R180} $orient]
  $low setOrient $orient
  $low setLocation $pair_x $pair_y
  $high setOrient $mirrored
  $high setLocation [expr {$pair_x + [[$low getMaster] getWidth]}] $pair_y
  foreach cell [list $low $high] {
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
    mark_used [$cell getBBox]
  }
  $bit_net setDoNotTouch 1
  puts [format "revision id bit %d: %s drives, pair at %.2f %.2f %s" $bit [[$driven getMaster] getName] \
    [expr {$pair_x / double($dbu)}] [expr {$pair_y / double($dbu)}] $orient]
}

# group places
# a lattice over the core, one group per tile with logic, at the middle of that logic
set targets {}
set tiles 5
set tile_x [expr {[$core dx] / $tiles}]
set tile_y [expr {[$core dy] / $tiles}]
for {set column 0} {$column < $tiles} {incr column} {
  for {set row 0} {$row < $tiles} {incr row} {
    set x_low [expr {[$core xMin] + $column * $tile_x}]
    set y_low [expr {[$core yMin] + $row * $tile_y}]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach cell $logic_cells {
      lassign $cell x y
      if {$x < $x_low || $x >= $x_low + $tile_x || $y < $y_low || $y >= $y_low + $tile_y} continue
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count < 50} continue
    lappend targets [list "t$column$row" [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

# the units with dense control logic, at the middle of their registers
proc register_middle {pattern} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    if {![string match *dfrbp* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] == 0} {
    error "no registers match $pattern"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
}
foreach unit {dll_tx dll_rx tl_rx tl_tx dt_queue pci_master pci_target} {
  lappend targets [list $unit {*}[register_middle "u_core.u_$unit.*"]]
}

# the pci pads, a group for each edge among the registers that drive or sample its pads
proc pad_registers {pad_name} {
  set pad [[ord::get_db_block] findInst "u_pad_$pad_name.u_io"]
  if {$pad eq "NULL"} {
    error "no pad cell for $pad_name"
  }
  set found {}
  set front [list $pad]
  set seen [dict create [$pad getName] 1]
  for {set depth 0} {$depth < 3 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach inst $front {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[dict exists $seen [$cell getName]]} continue
          dict set seen [$cell getName] 1
          if {[string match *dfrbp* [[$cell getMaster] getName]]} {
            lappend found $cell
          } elseif {[[$cell getMaster] getType] eq "CORE"} {
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return $found
}
foreach {edge pads} [list north $pads_north east $pads_east west $pads_west] {
  set xs {}
  set ys {}
  foreach pad_name [lsearch -all -inline -not -exact [lsearch -all -inline -glob $pads pci_*] pci_clk] {
    foreach register [pad_registers $pad_name] {
      set box [$register getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {[llength $xs] == 0} {
    error "no registers behind the pads of the $edge edge"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lappend targets [list "pads_$edge" [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
}

# the wake branch, beside the phy's clock pin on the running side of the root gate
set pin_box [[[$block findInst u_phy] findITerm pclk] getBBox]
lappend targets [list wake [expr {[$pin_box xMax] + round(20 * $dbu)}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# a group within reach of every logic cell: more groups at the farthest cells until it holds
set reach [expr {round(450 * $dbu)}]
set extra 0
while 1 {
  set farthest {}
  set farthest_distance 0
  foreach cell $logic_cells {
    lassign $cell x y
    set nearest inf
    foreach target $targets {
      set distance [expr {abs($x - [lindex $target 1]) + abs($y - [lindex $target 2])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest_distance} {
      set farthest_distance $nearest
      set farthest $cell
    }
  }
  puts [format "spare groups: %d, farthest logic cell %.0f um from its nearest group" [llength $targets] \
    [expr {$farthest_distance / double($dbu)}]]
  if {$farthest_distance <= $reach} break
  lappend targets [list "reach$extra" {*}$farthest]
  incr extra
}

# group content: cell, how many; every input goes to a tie low, at most eight on each
set group_cells {
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  and2 sg13g2_and2_1 1
  or2 sg13g2_or2_1 1
  xor2 sg13g2_xor2_1 1
  aoi21 sg13g2_a21oi_1 1
  oai21 sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 1
  inv sg13g2_inv_1 2
  invx4 sg13g2_inv_4 1
  buf sg13g2_buf_2 1
  bufx8 sg13g2_buf_8 1
  delay sg13g2_dlygate4sd3_1 1
  flop sg13g2_sdfrbpq_1 2
  clock_gate sg13g2_slgcp_1 1
  diode sg13g2_antennanp 2
}
set tie_fanout 8
set letters {a b c d e f g h}
set flops {}
foreach target $targets {
  lassign $target group x y
  set prefix "spare_$group"
  set members {}
  set inputs {}
  foreach {kind master_name count} $group_cells {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set name [expr {$count > 1 ? "${prefix}_${kind}_[lindex $letters $index]" : "${prefix}_$kind"}]
      set inst [odb::dbInst_create $block $master $name]
      lappend members $inst
      if {$kind eq "flop"} {
        lappend flops $inst
      }
      foreach term [$master getMTerms] {
        if {[$term getIoType] eq "INPUT" && [$term getSigType] in {SIGNAL CLOCK}} {
          lappend inputs [$inst findITerm [$term getName]]
        }
      }
    }
  }
  set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${prefix}_tielo_[lindex $letters $tie]"]
    set net [odb::dbNet_create $block "${prefix}_low_[lindex $letters $tie]"]
    [$inst findITerm L_LO] connect $net
    foreach term [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
      $term connect $net
    }
    $net setDoNotTouch 1
    lappend members $inst
  }
  lappend members [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${prefix}_tiehi"]
  foreach inst $members {
    put_cell $inst $x $y
    if {[lsearch -exact $flops $inst] < 0} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "spare group %s: %d cells at %.1f %.1f" $group [llength $members] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}

global_connect
check_placement -verbose

# the record that the inventory holds the final layout to
set record [open $build/spares_placed.csv w]
puts $record "instance,master,x_um,y_um,orient"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] && ![string match *u_revision.g_bit* $name]} continue
  set location [$inst getLocation]
  puts $record [format "%s,%s,%.3f,%.3f,%s" $name [[$inst getMaster] getName] [expr {[lindex $location 0] / double($dbu)}] \
    [expr {[lindex $location 1] / double($dbu)}] [$inst getOrient]]
}
close $record

write_db $build/3_4_spares.odb
write_def $build/3_4_spares.def
