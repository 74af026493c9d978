set def $::env(POWER_DEF)
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# views at the typical corner
read_lef $platform/lef/sg13g2_tech.lef
foreach lef [list \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  views/phy/pcie_phy.lef] {
  read_lef $lef
}
foreach lib [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  views/phy/pcie_phy_typ_1p20V_25C.lib] {
  read_liberty $lib
}
read_def $def
read_sdc constraints/func.sdc

# wires extracted where the layout is routed, estimated from placement before that
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed > 0} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts "wires: extracted from $routed routed nets"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "wires: estimated from placement"
}

# share of pins with activity from the bench, the rest being defaults
read_saif -scope $scope $activity
with_output_to_variable annotation { report_activity_annotation }
set pins 0
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr pins $count
    if {$source eq "unannotated"} {
      set unannotated $count
    }
  }
}
if {$pins == 0} {
  error "idle power: unreadable activity annotation\n$annotation"
}
puts $annotation
puts [format "POWER annotated_pct %.1f" [expr {100.0 * ($pins - $unannotated) / $pins}]]

report_power

# standard cells are every group but macros and pads
set groups {total sequential combinational clock macro pad}
foreach group $groups {values} [lmap {internal switching leakage total} [sta::design_power [sta::cmd_scene]] {
  list $internal $switching $leakage $total
}] {
  set power($group) [lindex $values 3]
}
set cells [expr {$power(sequential) + $power(combinational) + $power(clock)}]

# clock gates, split from the rest of the clock network
set library [open $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set gate_cells [lmap {match name} [regexp -all -inline \
  {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*clock_gating_integrated_cell} [read $library]] {set name}]
close $library
set gates 0
set spare_gates 0
set power(clock_gate) 0.0
foreach instance [get_cells -hierarchical *] {
  if {[lsearch -exact $gate_cells [get_property $instance ref_name]] < 0} {
    continue
  }

  # a spare gate has its clock input on a tie cell and its output open, so it is no part of the clock network
  set clock_in {}
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[get_property $pin name] eq "CLK"} {
      lappend clock_in $pin
    }
  }
  if {[llength $clock_in] == 1 && ![sta::is_clock [lindex $clock_in 0]]} {
    incr spare_gates
    continue
  }
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {![sta::is_clock $pin]} {
      error "idle power: clock gate [get_full_name $instance] drives no clock, so it is outside the clock group"
    }
  }
  incr gates
  set power(clock_gate) [expr {$power(clock_gate) + [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]}]
}
if {$gates == 0} {
  error "idle power: no clock gate among the cells ([join $gate_cells {, }])"
}
set power(clock_tree) [expr {$power(clock) - $power(clock_gate)}]
puts "clock gates: $gates, spare clock gates held off: $spare_gates"

# standard-cell power by unit of the core, the rest being the clock roots and the buffers at the top
# the kit's standard cells are named in lower case, its pads and I/O fillers not
foreach instance [get_cells -hierarchical *] {
  set master [get_property $instance ref_name]
  if {![regexp {^sg13g2_[a-z]} $master]} {
    continue
  }
  set parts [split [string map {\\ {}} [get_full_name $instance]] .]
  if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
    set unit [lindex $parts 1]
  } else {
    set unit top
  }
  if {![info exists unit_power($unit)]} {
    set unit_power($unit) 0.0
  }
  set unit_power($unit) [expr {$unit_power($unit) + [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]}]
}
set unit_sum 0.0
foreach unit [lsort [array names unit_power]] {
  set unit_sum [expr {$unit_sum + $unit_power($unit)}]
  puts [format "UNIT %s %.4f" $unit [expr {$unit_power($unit) * 1e3}]]
}
if {abs($unit_sum - $cells) > 0.01 * $cells} {
  error [format "idle power: the units sum to %.4f mW, the groups to %.4f mW" [expr {$unit_sum * 1e3}] [expr {$cells * 1e3}]]
}

puts [format "POWER standard_cells_mw %.4f" [expr {$cells * 1e3}]]
foreach group {total sequential combinational clock clock_tree clock_gate macro pad} {
  puts [format "POWER %s_mw %.4f" $group [expr {$power($group) * 1e3}]]
}
