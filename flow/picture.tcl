source flow/settings.tcl
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def build/backend/final/$design.def

# macros, pads and the signal wires on metal2 and metal3, without fillers, clocks and the grid, so the floorplan and
# the spread of the logic read at a glance
set options {}
foreach {control visible} {
  "Instances/Physical/*" false
  "Nets/Signal" true
  "Nets/Clock" false
  "Layers/Metal1" false
  "Layers/Metal4" false
  "Layers/Metal5" false
  "Layers/TopMetal1" false
  "Layers/TopMetal2" false
  "Layers/Via*" false
  "Layers/TopVia*" false
} {
  lappend options -display_option [list $control $visible]
}
save_image -width 600 {*}$options build/backend/final/$design.png
