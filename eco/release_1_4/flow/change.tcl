# Metal-only change on release 1.3's final database, the edit: the error counters count lookup reads only
# Each bank's event registers took read_valid && decoded.*, and now take read_valid && !read_config && decoded.*. The
# netlist holds both registers, so each bank needs one AND of read_valid with the inverted output of read_config,
# made from a spare AO22 (tied low, so an AND of A1 and A2), in front of the read_valid pins of the two event gates.
source flow/setup.tcl
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edit_file $db_dir/change_edits.tsv
set nets_file $db_dir/change_nets.txt

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "change: no instance $name"
    }
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "change: [$inst getName] drives no net"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "change: net [$net getName] has no driver"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is free while its output has no net
proc free_spares {kind} {
    set spares {}
    foreach inst [$::block getInsts] {
        if {[string match spare_*_${kind}_* [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
            lappend spares $inst
        }
    }
    return $spares
}

# The router found no way onto A1 of spare_30_ao22_0, the nearest AO22 to bank 5's event gates, because the M2 wire of
# net7217 runs over the pin in release 1.3, and that wire is held. Bank 5 takes the next spare.
set unreachable_spares {spare_30_ao22_0}

proc nearest_spare {kind x y} {
    set best ""
    set best_distance 0
    foreach inst [free_spares $kind] {
        if {[lsearch -exact $::unreachable_spares [$inst getName]] >= 0} {
            continue
        }
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "change: no free spare $kind"
    }
    return $best
}

# Netlist points, found from the RTL's register names
# In every bank the event registers' data inputs come from AND3 gates, one of whose pins takes read_valid through
# the inverter on the flop's QN. read_config's QN is !read_config. A netlist that differs stops the change here. The
# database keeps the escapes of a flattened name (gen_slice\[0\].u_bank).
set banks {}
foreach inst [$block getInsts] {
    if {[regexp {^gen_slice\\\[(\d+)\\\]\.u_bank\.event_corrected$} [$inst getName] -> bank]} {
        lappend banks $bank
    }
}
set banks [lsort -integer $banks]
if {[llength $banks] != 8} {
    error "change: found [llength $banks] banks"
}

set edits {}
set touched [dict create]
foreach bank $banks {
    set prefix "gen_slice\\\[$bank\\\].u_bank"
    set read_valid [output_net [find_inst $prefix.read_valid]]
    set read_config_inverted [output_net [find_inst $prefix.read_config]]

    set gates {}
    set pins {}
    set valid_net ""
    foreach register {event_corrected event_uncorrectable} {
        set data [[[find_inst $prefix.$register] findITerm D] getNet]
        set gate [driver_of $data]
        if {![string match AND3* [[$gate getMaster] getName]]} {
            error "change: $prefix.$register takes [[$gate getMaster] getName], not an AND3"
        }
        set found ""
        foreach pin [$gate getITerms] {
            set net [$pin getNet]
            if {![$pin isInputSignal] || $net eq "NULL"} {
                continue
            }
            set inverter [driver_of $net]
            if {[string match INV* [[$inverter getMaster] getName]] && [[$inverter findITerm A] getNet] eq $read_valid} {
                set found $pin
                break
            }
        }
        if {$found eq ""} {
            error "change: [$gate getName] does not take read_valid of $prefix"
        }
        if {$valid_net ne "" && [$found getNet] ne $valid_net} {
            error "change: the event gates of $prefix take two read_valid nets"
        }
        set valid_net [$found getNet]
        lappend gates $gate
        lappend pins $found
    }

    # Nearest free AO22 to the two event gates
    lassign [centre [lindex $gates 0]] x0 y0
    lassign [centre [lindex $gates 1]] x1 y1
    set spare [nearest_spare ao22 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set tie [[$spare findITerm A1] getNet]
    if {![string match spare_*_tie_low [$tie getName]] || [[$spare findITerm A2] getNet] ne $tie} {
        error "change: [$spare getName] is not tied low"
    }

    # Edit
    # The spare and its tie net are dont_touch, which bars every reconnection, so the flag is lifted for the edit.
    set lookup_read [odb::dbNet_create $block $prefix.lookup_read]
    $spare setDoNotTouch 0
    $tie setDoNotTouch 0
    [$spare findITerm A1] disconnect
    [$spare findITerm A2] disconnect
    [$spare findITerm A1] connect $valid_net
    [$spare findITerm A2] connect $read_config_inverted
    [$spare findITerm Y] connect $lookup_read
    foreach pin $pins {
        $pin disconnect
        $pin connect $lookup_read
    }
    $spare setDoNotTouch 1
    $tie setDoNotTouch 1

    foreach pin {A1 A2 Y} {
        lappend edits [list [$spare getName] $pin [[[$spare findITerm $pin] getNet] getName]]
    }
    foreach pin $pins {
        lappend edits [list [[$pin getInst] getName] [[$pin getMTerm] getName] [$lookup_read getName]]
    }
    lassign [centre $spare] sx sy
    set reach [expr {(abs($sx - ($x0 + $x1) / 2) + abs($sy - ($y0 + $y1) / 2)) / double($dbu)}]
    foreach net [list $valid_net $read_config_inverted $lookup_read $tie] {
        dict set touched [$net getName] $net
    }
    puts [format "change: bank %d, %s at %.1f um from the event gates, A1 %s, A2 %s, Y %s" $bank [$spare getName] \
        $reach [$valid_net getName] [$read_config_inverted getName] [$lookup_read getName]]
}

# Record of the edits, one pin a line, which make spare-report reads to tell a used spare from a faulty one
set handle [open $edit_file w]
puts $handle "# instance\tpin\tnet"
foreach edit $edits {
    puts $handle [join $edit \t]
}
close $handle
set handle [open $nets_file w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts "change: [llength $banks] spares used, [llength $edits] pins connected, [dict size $touched] nets to route again"

# Edited database, with the changed nets' wires removed
# flow/change_route.py routes those nets with every other net held, and flow/change_final.tcl writes the block.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_db $db_dir/change_edit.odb
write_def $db_dir/change_edit.def
