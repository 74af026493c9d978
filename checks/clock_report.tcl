set database $::env(CLOCK_DATABASE)
set corner $::env(CLOCK_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# liberty of each corner: standard cells, pads, memories and the phy
set corners {
  slow {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C}
  typical {stdcell_typ_1p20V_25C io_typ_1p2V_3p3V_25C typ_1p20V_25C typ_1p20V_25C}
  fast {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $corners $corner] cells pads memories phy
read_db $database
read_liberty $platform/lib/sg13g2_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_$pads.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$memories.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$memories.lib
read_liberty views/phy/pcie_phy_$phy.lib

# functional mode with the tree built, and nominal delays, since derates are a margin and not part of the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
source $platform/setRC.tcl
estimate_parasitics -placement

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc spread {pins} {
  set arrivals [lmap pin $pins { arrival $pin }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set worst 0.0
  set worst_pin ""
  foreach pin $pins value $arrivals {
    if {abs($value - $mean) >= $worst} {
      set worst [expr {abs($value - $mean)}]
      set worst_pin [get_full_name $pin]
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] $worst $worst_pin]
}

# sinks of each tree, by the clock that reaches them
set sinks {pclk {} pci_clk {}}
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $sinks $name]} {
      dict lappend sinks $name $pin
    }
  }
}
# a database from before the tree has nets that drive thousands of sinks, so it is refused
set most_leaves 32
dict for {clock pins} $sinks {
  if {[llength $pins] == 0} {
    error "clock report: $clock reaches no register"
  }
  set leaves {}
  foreach pin $pins {
    dict incr leaves [get_full_name [get_nets -of_objects $pin]]
  }
  dict for {net count} $leaves {
    if {$count > $most_leaves} {
      error "clock report: $net drives $count sinks of $clock, so the database holds no clock tree"
    }
  }
  lassign [spread $pins] earliest mean latest
  puts [format "CLOCK %s %s sinks %d insertion_min_ns %.3f insertion_mean_ns %.3f insertion_max_ns %.3f skew_ns %.3f" \
    $corner $clock [llength $pins] $earliest $mean $latest [expr {$latest - $earliest}]]
}

# port registers: the first registers behind each pci input and the last ones before each pci output
set port_pins {}
foreach port [get_ports pci_* -filter "name != pci_clk"] {
  set direction [get_property $port direction]
  if {$direction in {input bidirect}} {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[get_property $pin is_port] || [get_property $pin name] in {SCD SCE}} continue
      foreach clock_pin [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock"] {
        dict set port_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  if {$direction in {output bidirect}} {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      dict set port_pins [get_full_name $pin] $pin
    }
  }
}
set registers [dict values $port_pins]
if {[llength $registers] == 0} {
  error "clock report: no register on a pci port path"
}
set port_clocks [lsort -unique [concat {*}[lmap pin $registers { lmap clock [get_property $pin clocks] { get_name $clock } }]]]
foreach clock $port_clocks {
  set pins [lmap pin $registers { expr {$clock in [lmap each [get_property $pin clocks] { get_name $each }] ? $pin : [continue]} }]
  lassign [spread $pins] earliest mean latest worst worst_pin
  puts [format "PORT %s %s registers %d arrival_mean_ns %.3f spread_ns %.3f at %s" \
    $corner $clock [llength $pins] $mean $worst $worst_pin]
}
