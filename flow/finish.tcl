source flow/settings.tcl
set_thread_count $threads
read_db build/backend/6_eco.odb
set build build/backend
file mkdir $build/final

# row fillers
# decap cells are left out, because their metal1 breaks the kit's rule M1.b beside some neighbours
filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $build/7_final.odb
write_def $build/final/$design.def
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers sg13g2_fill_*] $build/final/$design.v
write_verilog -include_pwr_gnd -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers sg13g2_fill_*] $build/final/${design}_power.v
