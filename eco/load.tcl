# ECO, fourth step: the spliced DEF of the last routing round as the ECO's routed database
source flow/common.tcl
foreach lef [kit_lefs] {
    read_lef $lef
}
read_def $build/eco_spliced.def
check_placement -verbose
# the route stage's layers, which a DEF does not carry, for later checks
set_routing_layers -signal M2-M7 -clock M4-M7
write_db $build/eco.odb
puts "eco: wrote $build/eco.odb"
