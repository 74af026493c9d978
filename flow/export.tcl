source flow/settings.tcl
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def build/backend/final/$design.def
write_db build/backend/final/$design.odb
