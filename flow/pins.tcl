# Pin placement from the port order
# Lookup pins run along the north edge and response pins along the south edge, one group per port over its own
# slice, port 0 at the west end. Configuration, reset and scan inputs use the west edge and scan outputs the east
# edge, in the north and south bands only, because the bank SRAMs stand flush with the core's sides. Uses the
# band and slice figures from macros.tcl.

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Spread pins evenly between two coordinates along one edge, centred on the layer's tracks
proc place_edge_pins {names edge from to} {
    global die_width die_height
    if {$edge in {north south}} {
        set layer M5
        set size {0.024 0.12}
        set offset 0.012
        set step 0.048
    } else {
        set layer M4
        set size {0.12 0.024}
        set offset 0.012
        set step 0.048
    }
    set count [llength $names]
    set pitch [expr {($to - $from) / double($count)}]
    if {$pitch < 2 * $step} {
        error "pins: $count pins do not fit between $from and $to um on the $edge edge"
    }
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        set along [expr {$offset + round(($along - $offset) / $step) * $step}]
        switch $edge {
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
            west { set location [list 0 $along] }
            east { set location [list $die_width $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits $name\[$bit\]
    }
    return $bits
}

# North edge: lookup groups, clock between port 3 and port 4
for {set port 0} {$port < 8} {incr port} {
    set names [concat lookup_valid\[$port\] [bus lookup_index [expr {12 * $port}] [expr {12 * $port + 11}]] lookup_ready\[$port\]]
    set slice_x [expr {$core_x + $port * $slice_pitch}]
    place_edge_pins $names north $slice_x [expr {$slice_x + $slice_pitch}]
}
set middle [expr {$core_x + 4 * $slice_pitch}]
place_edge_pins clk north [expr {$middle - 0.5}] [expr {$middle + 0.5}]

# South edge: response groups, clear of the reorder SRAM at each slice's east end
for {set port 0} {$port < 8} {incr port} {
    set names [list resp_valid\[$port\] resp_hit\[$port\] resp_uncorrectable\[$port\]]
    set names [concat $names [bus resp_mac [expr {48 * $port}] [expr {48 * $port + 47}]]]
    set names [concat $names [bus resp_egress [expr {8 * $port}] [expr {8 * $port + 7}]]]
    set slice_x [expr {$core_x + $port * $slice_pitch}]
    place_edge_pins $names south $slice_x [expr {$slice_x + $slice_pitch - $reorder_width - 1.0}]
}

# West and east edges, north and south bands
set north_from [expr {$bank_y + $bank_height + 1.0}]
set north_to [expr {$core_y + $core_height}]
set south_from $core_y
set south_to [expr {$bank_y - 1.0}]

set names [concat cfg_in_valid cfg_in_ready [lreverse [bus cfg_in_data 0 31]] cfg_in_last]
set names [concat $names scan_in\[7\] scan_in\[6\] scan_in\[5\] scan_in\[4\]]
place_edge_pins [lreverse $names] west $north_from $north_to

set names [concat cfg_out_valid cfg_out_ready [lreverse [bus cfg_out_data 0 31]] cfg_out_last rst_n scan_en]
set names [concat $names scan_in\[3\] scan_in\[2\] scan_in\[1\] scan_in\[0\]]
place_edge_pins [lreverse $names] west $south_from $south_to

place_edge_pins [bus scan_out 4 7] east $north_from $north_to
place_edge_pins [bus scan_out 0 3] east $south_from $south_to

# Every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] was not placed"
    }
}
