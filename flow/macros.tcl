source flow/settings.tcl
set_thread_count $threads
read_db $build/2_2_pads.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# a macro by the instance name that the rtl gives it, or that of its wrapper
proc macro_instance {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set full [$inst getName]
    if {$full eq $name || [string match "*.$name.u_mem" $full]} {
      return $inst
    }
  }
  error "no macro $name"
}

# plan positions
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
foreach {name x y orientation faces} $macro_places {
  set inst [macro_instance $name]
  set master [$inst getMaster]
  set across [expr {[$master getWidth] / double($dbu)}]
  set along [expr {[$master getHeight] / double($dbu)}]
  if {$orientation in {R90 R270 MXR90 MYR90}} {
    lassign [list $along $across] across along
  }
  if {$x eq "east"} {
    set x [expr {$core_width - $across}]
  }
  if {$y eq "north"} {
    set y [expr {$core_height - $along}]
  }
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# no rows under a macro or its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# half density in the channel in front of each pin edge, so the read flops stay close and routes still pass
foreach {name x y orientation faces} $macro_places {
  set box [[macro_instance $name] getBBox]
  set x_low [expr {[$box xMin] / double($dbu)}]
  set y_low [expr {[$box yMin] / double($dbu)}]
  set x_high [expr {[$box xMax] / double($dbu)}]
  set y_high [expr {[$box yMax] / double($dbu)}]
  foreach side $faces {
    switch $side {
      north { set region [list $x_low $y_high $x_high [expr {$y_high + $macro_channel}]] }
      south { set region [list $x_low [expr {$y_low - $macro_channel}] $x_high $y_low] }
      east { set region [list $x_high $y_low [expr {$x_high + $macro_channel}] $y_high] }
      west { set region [list [expr {$x_low - $macro_channel}] $y_low $x_low $y_high] }
    }
    create_blockage -region $region -max_density 50
  }
}

write_db $build/2_3_macros.odb
