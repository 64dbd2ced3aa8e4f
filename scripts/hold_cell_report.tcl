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
    set frontier [list $inst]
    while {[llength $frontier]} {
        set next {}
        foreach cell $frontier {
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
}

puts "hold cells in $stage: $cells, in [dict size $heads] driver groups"
puts "chains by the pin that they delay:"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $loads] {
    puts [format "  %6d  %s" $count $key]
}
puts "chains by driver:"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $heads] {
    puts [format "  %6d  %s" $count $key]
}
