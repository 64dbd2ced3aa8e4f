# Checks on the globally placed block: constraints, macros and supplies
source flow/setup.tcl
read_corners slow
open_stage global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints
# Every name and pattern in the SDC must find something, so while it is read we look each one up alone and make
# an empty match an error.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set flags {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects}} {
                lappend flags $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend flags $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {[llength [unchecked_COMMAND {*}$flags $pattern]] == 0} {
                error "COMMAND $pattern matches nothing"
            }
        }
        set found [unchecked_COMMAND {*}$args]
        if {[llength $found] == 0} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}
set mode $::env(CHECK_MODE)
if {[catch {read_constraints $mode} message]} {
    lappend failures "constraints ($mode): $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename unchecked_$command $command
}

# Timing checks
# OpenSTA passes no clock edge through a clock gate whose test enable is held high, so in shift mode the registers
# and SRAMs behind the gates look unclocked, and so does every endpoint that only they feed. We excuse exactly
# those, since sign-off times them, and a tie cell as a start.
proc behind_held_gate {pin_name} {
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin]} {
        return 0
    }
    # odb keeps the escapes of Verilog names that STA drops
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
        return 0
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach clock_pin {CLK clk wclk rclk} {
        set iterm [$inst findITerm $clock_pin]
        if {$iterm ne "NULL" && [string match ICG* [clock_source $iterm]]} {
            return 1
        }
    }
    return 0
}

# Master of the cell that drives a clock pin, looking through buffers and inverters
proc clock_source {iterm} {
    for {set level 0} {$level < 64} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            return [$master getName]
        }
        set iterm [[$driver getInst] findITerm A]
    }
    return ""
}

proc excused {name} {
    if {$::mode ne "shift"} {
        return 0
    }
    if {[string match */* $name]} {
        if {[behind_held_gate $name]} {
            return 1
        }
        set objects [get_pins $name]
    } else {
        set objects [get_ports $name]
    }
    foreach start [get_fanin -to $objects -startpoints_only -flat] {
        if {![behind_held_gate [get_full_name $start]]} {
            return 0
        }
    }
    return 1
}

set_layer_parasitics
estimate_parasitics -placement
set report $::report_dir/checks_$mode.rpt
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set handle [open $report]
set excused 0
set section ""
foreach line [split [read $handle] \n] {
    if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb section]} {
        continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        if {[regexp {^(unconstrained endpoints?|unclocked register)} $section] && [excused $name]} {
            incr excused
        } else {
            lappend failures "constraints ($mode): $name ($section)"
        }
    } elseif {[string trim $line] ne ""} {
        lappend failures "constraints ($mode): $line"
    }
}
close $handle
puts "checks ($mode): $excused pins excused behind clock gates held open by scan_en"

# Macros
# Each one is fixed inside the core, on the 48 nm M4 track grid, and overlaps no other macro.
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box yMin] % round(0.048 * $dbu) != 0} {
        lappend failures "macro $name is off the M4 track grid"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend failures "macro $name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 24} {
    lappend failures "expected 24 macros, found [llength $boxes]"
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $::report_dir/checks_$net.rpt} message]} {
        lappend failures "supply $net: $message"
    }
}

foreach failure $failures {
    puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
    error "checks ($mode): [llength $failures] failures"
}
puts "checks ($mode): constraints, macros and supplies pass"
