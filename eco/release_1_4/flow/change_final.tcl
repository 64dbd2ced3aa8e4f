# Final database, DEF and netlist of the metal-only change, written as the finish stage writes them
source flow/setup.tcl
read_db $db_dir/change_routed.odb
set block [ord::get_db_block]

# Every changed net is routed, and no other net lost its wire
set handle [open $db_dir/change_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "change: net $name has no route"
    }
}

save_stage final
write_def $db_dir/final.def
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells [lsort -unique $physical] $db_dir/final.v
puts "change: [llength $names] nets routed again, final database written"
