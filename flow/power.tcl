source flow/settings.tcl
set_thread_count $threads
read_db build/backend/6_eco.odb
foreach lib $libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set build build/backend/power
file mkdir $build
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a quick static drop before sign-off: vectorless activity, with the core fed only at the top metal nearest each
# core supply pad, the same points that sign-off is given as the sources of each supply
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
estimate_parasitics -placement
report_power

# top-metal shapes of a supply net: the core ring and the mesh straps that reach it
proc top_shapes {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {TopMetal1 TopMetal2}} {
        lappend found [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
    # the point of the net's top metal nearest the pad
    set best ""
    foreach segment [top_shapes $net] {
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
