source flow/settings.tcl
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def build/backend/final/$design.def

# cells, macros and the top metals of the grid, without fillers and signal wires, so the floorplan reads at a glance
set options {}
foreach {control visible} {
  "Instances/Physical/*" false
  "Nets/Signal" false
  "Nets/Clock" false
  "Layers/Metal1" false
  "Layers/Metal2" false
  "Layers/Metal3" false
  "Layers/Metal4" false
  "Layers/Via*" false
} {
  lappend options -display_option [list $control $visible]
}
save_image -width 600 {*}$options build/backend/final/$design.png
