# Hold delay cells of a stage database and the register pins that they delay
# Run by make hold-report. A chain of hold cells is followed to the first pin that is not a hold cell, and the
# chains are counted by that pin (D or SI of a register group) and by the driver at the chain's head.
source flow/setup.tcl
set stage $::env(HOLD_STAGE)
open_stage $stage
set block [ord::get_db_block]

proc is_hold_cell {inst} {
    return [expr {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}]
}

proc group_name {name} {
    return [regsub -all {\\?\[[0-9]+\\?\]} [regsub {\$.*} $name {}] {[*]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Timing endpoints behind a net, as a dict of pin and class
# Loads are followed through every combinational cell, so a chain that ends on a gate counts the pins behind it. A
# clock gate's enable counts as other, and a chain whose endpoints fall in more than one class as mixed.
set endpoint_memo [dict create]
proc net_endpoints {net} {
    global endpoint_memo
    if {[dict exists $endpoint_memo $net]} {
        return [dict get $endpoint_memo $net]
    }
    dict set endpoint_memo $net {}
    set endpoints [dict create]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict set endpoints [$bterm getName] port
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set name [$inst getName]/$pin
        if {[string match fake* $master]} {
            dict set endpoints $name sram
        } elseif {[string match SDF* $master] && $pin eq "SI"} {
            dict set endpoints $name scan
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && $pin eq "D"} {
            dict set endpoints $name functional
        } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
            dict set endpoints $name other
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set endpoints [dict merge $endpoints [net_endpoints [$output getNet]]]
                }
            }
        }
    }
    dict set endpoint_memo $net $endpoints
    return $endpoints
}

set classes {scan functional sram port other mixed}
set class_labels [dict create scan "scan inputs" functional "functional inputs" sram "SRAM inputs" port ports \
    other other mixed mixed]
foreach class $classes {
    dict set class_chains $class 0
    dict set class_cells $class 0
    dict set class_endpoints $class [dict create]
}
set all_endpoints [dict create]

set cells 0
set heads [dict create]
set loads [dict create]
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} {
        continue
    }
    incr cells
    set input_net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        }
    }
    if {$input_net eq "NULL"} {
        error "hold cell [$inst getName] has no input net"
    }

    # Heads of chains only: a cell driven by another hold cell belongs to that chain
    set driver "port [$input_net getName]"
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_inst [$iterm getInst]
            set driver "[group_name [$driver_inst getName]] ([regsub {_ASAP7.*} [[$driver_inst getMaster] getName] {}])"
            if {[is_hold_cell $driver_inst]} {
                set driver ""
            }
        }
    }
    if {$driver eq ""} {
        continue
    }
    dict incr heads $driver

    # Pins at the end of the chain
    set chain_cells 0
    set frontier [list $inst]
    while {[llength $frontier]} {
        set next {}
        foreach cell $frontier {
            incr chain_cells
            set net [output_net $cell]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[is_hold_cell $load]} {
                    lappend next $load
                } else {
                    dict incr loads "[group_name [$load getName]]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set frontier $next
    }

    # Class of the chain
    set endpoints {}
    set net [output_net $inst]
    if {$net ne "NULL"} {
        set endpoints [net_endpoints $net]
    }
    set chain_classes [lsort -unique [dict values $endpoints]]
    if {[llength $chain_classes] > 1} {
        set class mixed
    } elseif {[llength $chain_classes] == 1} {
        set class [lindex $chain_classes 0]
    } else {
        set class other
    }
    dict incr class_chains $class
    dict incr class_cells $class $chain_cells
    dict set class_endpoints $class [dict merge [dict get $class_endpoints $class] $endpoints]
    set all_endpoints [dict merge $all_endpoints $endpoints]
}

set split {}
foreach class $classes {
    lappend split "[dict get $class_labels $class] [dict get $class_cells $class]"
}
puts "hold cells in $stage: $cells ([join $split {, }])"

puts "hold cells in $stage: $cells, in [dict size $heads] driver groups"
puts "chains by the pin that they delay:"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $loads] {
    puts [format "  %6d  %s" $count $key]
}
puts "chains by driver:"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $heads] {
    puts [format "  %6d  %s" $count $key]
}
puts "chains by the class of the pins behind them:"
puts [format "  %-18s %7s %7s %9s" class chains cells endpoints]
foreach class $classes {
    puts [format "  %-18s %7d %7d %9d" [dict get $class_labels $class] [dict get $class_chains $class] \
        [dict get $class_cells $class] [dict size [dict get $class_endpoints $class]]]
}
set split {}
foreach class [lrange $classes 0 end-1] {
    set count [llength [lsearch -all -exact [dict values $all_endpoints] $class]]
    lappend split "[dict get $class_labels $class] $count"
}
puts "endpoints behind hold cells: [dict size $all_endpoints] ([join $split {, }])"
