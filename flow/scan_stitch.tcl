source flow/settings.tcl
set_thread_count $threads
read_db $build/3_1_place_gp.odb
foreach lib $libs {
  read_liberty $lib
}
read_sdc $sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# serpentine order through rows of the given height, so each chain stays local
proc by_location {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# scan flops of each clock tree, by the clock at their clock pin
set domains {pclk {} pci_clk {}}
set unclocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
  if {"pclk" in $clocks} {
    dict lappend domains pclk $inst
  } elseif {"pci_clk" in $clocks} {
    dict lappend domains pci_clk $inst
  } else {
    puts "scan: [$inst getName] is on neither clock tree"
    incr unclocked
  }
}
if {$unclocked} {
  error "scan: $unclocked scan flops on no known clock"
}

# first stages of synchronizers, which must not end a chain
set first_stages {}
foreach {launch capture} {pclk pci_clk pci_clk pclk} {
  foreach pin [crossing_ends $launch $capture] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend first_stages [get_full_name [get_cells -of_objects $pin]]
    }
  }
}

# a flop that loads a constant is the first stage of a reset synchronizer
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || $data eq "NULL" || [$data getNet] eq "NULL"} continue
  foreach driver [[$data getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend first_stages [string map {\\ {}} [$inst getName]]
    }
  }
}

# chains that differ by one flop at most, each from pci_clk flops to core flops, so that every chain starts on the
# clock of its scan input pad and passes between the trees once
proc shares {count parts} {
  set sizes {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend sizes [expr {$count / $parts + ($part < $count % $parts)}]
  }
  return $sizes
}
set band [expr {round(100.0 * $dbu)}]
set pci_order [by_location [dict get $domains pci_clk] $band]
set core_order [by_location [dict get $domains pclk] $band]
set total [expr {[llength $pci_order] + [llength $core_order]}]
set lengths [shares $total $scan_chains]
set pci_lengths [shares [llength $pci_order] $scan_chains]
set chains {}
set pci_start 0
set core_start 0
foreach length $lengths pci_length $pci_lengths {
  set core_length [expr {$length - $pci_length}]
  set members [concat [lrange $pci_order $pci_start [expr {$pci_start + $pci_length - 1}]] \
    [lrange $core_order $core_start [expr {$core_start + $core_length - 1}]]]
  for {set tail [expr {[llength $members] - 1}]} {[string map {\\ {}} [[lindex $members $tail] getName]] in $first_stages} {incr tail -1} {}
  set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]
  lappend chains $members
  incr pci_start $pci_length
  incr core_start $core_length
}

# stitch from the scan input pads to the placeholders of the scan outputs
set pclk_flops [dict get $domains pclk]
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pad [$block findInst u_pad_[lindex $scan_in_pads $chain].u_io]
  set from [[$pad findITerm p2c] getNet]
  set previous ""
  foreach flop [lindex $chains $chain] {
    if {$previous ne "" && ($previous in $pclk_flops) != ($flop in $pclk_flops)} {
      # a lockup latch, open while the launching tree is low, gives the next tree half a period of hold
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$chain]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie_$chain]
      set tie_net [odb::dbNet_create $block scan_lockup_high_$chain]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $from
      set from [odb::dbNet_create $block scan_lockup_out_$chain]
      [$latch findITerm Q] connect $from
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr latches
    }
    [$flop findITerm SCD] connect $from
    set from [[$flop findITerm Q] getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block scan_q_[$flop getId]]
      [$flop findITerm Q] connect $from
    }
    set previous $flop
  }
  set placeholder [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "*u_scan_out_$chain"] 0]
  if {$placeholder eq ""} {
    error "scan: no scan output placeholder for chain $chain"
  }
  set tie [$block findInst $placeholder]
  set out [[$tie findITerm L_LO] getNet]
  odb::dbInst_destroy $tie
  set tail [lindex $chains $chain end]
  set tail_net [[$tail findITerm Q] getNet]
  foreach iterm [$out getITerms] {
    $iterm disconnect
    $iterm connect $tail_net
  }
  odb::dbNet_destroy $out
  puts "scan: chain $chain, [llength [lindex $chains $chain]] flops, from [lindex $scan_in_pads $chain] to [$tail getName]"
}
puts "scan: $total flops in $scan_chains chains, $latches lockup latches"
global_connect

write_db $build/3_2_scan_stitch.odb
write_def $build/3_2_scan_stitch.def
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers] $build/3_2_scan_stitch.v
