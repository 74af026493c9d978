source flow/settings.tcl
set_thread_count $threads
read_db build/flow/3_4_spares.odb
source flow/scenes.tcl
set build build/backend

# clock trees
# leaves of eight at most, since the fanout limit of the library binds clock nets too
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 {*}[tool_options CTS_ARGS]
report_clock_skew -clocks {pclk pci_clk}

# spare flip-flops kept from here on; the tree builder refuses one marked earlier
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# constraints again with the tree, so port budgets count from its mean arrival
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode constraints/$mode.sdc
}
propagate_clocks

# setup at the slow corner, then hold at every scene
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

write_db $build/4_cts.odb

estimate_parasitics -placement
report_stage "clock tree"
report_clock_skew -clocks {pclk pci_clk}
report_design_area
