# ECO, third step: the spliced DEF as the ECO's routed database
source flow/common.tcl
foreach lef [kit_lefs] {
    read_lef $lef
}
read_def $build/eco_spliced.def
check_placement -verbose
write_db $build/eco.odb
puts "eco: wrote $build/eco.odb"
