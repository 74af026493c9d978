source flow/settings.tcl
set_thread_count $threads
read_db build/backend/6_eco.odb
foreach lib $libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set build build/backend/power
file mkdir $build
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a quick static drop before sign-off: vectorless activity, with the core fed only at the strap landing nearest
# each core supply pad, the same points that sign-off is given as the sources of each supply
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
estimate_parasitics -placement
report_power

# top-metal straps of a supply net that land on the pad ring, where the current from the pads enters the core
set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    lappend pads [$inst getBBox]
  }
}
proc landings {net} {
  global pads
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {TopMetal1 TopMetal2}} continue
      foreach pad $pads {
        set x_low [expr {max([$box xMin], [$pad xMin])}]
        set y_low [expr {max([$box yMin], [$pad yMin])}]
        set x_high [expr {min([$box xMax], [$pad xMax])}]
        set y_high [expr {min([$box yMax], [$pad yMax])}]
        if {$x_low < $x_high && $y_low < $y_high} {
          lappend found [list $layer $x_low $y_low $x_high $y_high]
        }
      }
    }
  }
  return $found
}
set toml [open $build/sources.toml w]
foreach {net_name master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set net [$block findNet $net_name]
  set sources {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [[$inst findITerm [string tolower $net_name]] getNet] ne $net} continue
    set pad [$inst getBBox]
    set x [expr {([$pad xMin] + [$pad xMax]) / 2}]
    set y [expr {([$pad yMin] + [$pad yMax]) / 2}]
    # the landing nearest the pad, since the pad ring's own rails carry the current there
    set best ""
    foreach segment [landings $net] {
      lassign $segment layer x_low y_low x_high y_high
      set px [expr {min(max($x, $x_low), $x_high)}]
      set py [expr {min(max($y, $y_low), $y_high)}]
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $layer $px $py]
      }
    }
    lassign $best distance layer px py
    lappend sources [list [$inst getName] $layer [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
  }
  set file [open $build/$net_name.vsrc w]
  foreach source $sources {
    lassign $source name layer px py
    puts [format "power: %s fed at %s %s %.1f %.1f" $net_name $name $layer $px $py]
    puts $file [format "%.2f,%.2f,10,%s" $px $py [expr {$net_name eq "VDD" ? 1.08 : 0.0}]]
  }
  close $file
  puts $toml "sources.$net_name = \[[join [lmap source $sources { format {["%s", %.1f, %.1f]} {*}[lrange $source 1 end] }] {, }]\]"
  analyze_power_grid -net $net_name -vsrc $build/$net_name.vsrc -voltage_file $build/$net_name.voltage.csv -error_file $build/$net_name.errors
}
close $toml
