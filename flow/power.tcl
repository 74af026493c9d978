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

# a quick static drop before sign-off: vectorless activity, with each supply fed only where the grid lands on its
# core supply pads, the same points that sign-off is given as the sources of each supply
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
estimate_parasitics -placement
report_power

# feed points: one for each core supply pad, in the middle of the widest overlap of a top-metal strap of its net with
# the pad's own pin, on the strap's layer and preferably over a pin shape of that layer
set toml [open $build/sources.toml w]
foreach {net_name master pin} {VDD sg13g2_IOPadVdd vdd VSS sg13g2_IOPadVss vss} {
  set net [$block findNet $net_name]
  set pads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [[$inst findITerm $pin] getNet] eq $net} {
      lappend pads [list [$inst getName] $inst]
    }
  }
  set sources {}
  foreach pad [lsort -index 0 $pads] {
    lassign $pad name inst
    set overlaps {}
    foreach geometry [[$inst findITerm $pin] getGeometries] {
      lassign $geometry pin_layer rect
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} continue
          set layer [[$box getTechLayer] getName]
          if {$layer ni {TopMetal1 TopMetal2}} continue
          set x_low [expr {max([$box xMin], [$rect xMin])}]
          set y_low [expr {max([$box yMin], [$rect yMin])}]
          set x_high [expr {min([$box xMax], [$rect xMax])}]
          set y_high [expr {min([$box yMax], [$rect yMax])}]
          if {$x_low < $x_high && $y_low < $y_high} {
            lappend overlaps [list [expr {[$pin_layer getName] eq $layer}] [expr {($x_high - $x_low) * double($y_high - $y_low)}] \
              $layer [expr {($x_low + $x_high) / 2.0 / $dbu}] [expr {($y_low + $y_high) / 2.0 / $dbu}]]
          }
        }
      }
    }
    if {$overlaps eq ""} {
      error "power: no strap of $net_name lands on $name"
    }
    set best [lindex [lsort -decreasing -integer -index 0 [lsort -decreasing -real -index 1 $overlaps]] 0]
    lappend sources [list $name {*}[lrange $best 2 end]]
  }
  set file [open $build/$net_name.vsrc w]
  foreach source $sources {
    lassign $source name layer px py
    puts [format "power: %s fed at %s %s %.2f %.2f" $net_name $name $layer $px $py]
    puts $file [format "%.2f,%.2f,10,%s" $px $py [expr {$net_name eq "VDD" ? 1.08 : 0.0}]]
  }
  close $file
  puts $toml "sources.$net_name = \[[join [lmap source $sources { format {["%s", %.2f, %.2f]} {*}[lrange $source 1 end] }] {, }]\]"
  analyze_power_grid -net $net_name -vsrc $build/$net_name.vsrc -voltage_file $build/$net_name.voltage.csv -error_file $build/$net_name.errors
}
close $toml
