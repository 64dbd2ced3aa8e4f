# Macro placement from the slice structure
# Slice p spans x from p*W/8 to (p+1)*W/8. Its bank SRAMs stand at the slice's ends in one row across the middle
# of the core, the lower one mirrored with its pins east and the upper one with its pins west, so both face the
# bank channel between them and neighbouring slices meet back to back. Its reorder SRAM stands on the core's
# south edge under the upper SRAM, pins west towards the slice's response logic, and fills the south band's
# height. Standing on the edge leaves no strip of rows under it that the power grid could not reach.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set slice_pitch [expr {$core_width / 8.0}]

# Macros by master and name, indexed by the slice number in their name
proc find_macros {master pattern} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} {
            continue
        }
        if {![regexp {(\d+)} [$inst getName] -> slice]} {
            error "macros: no slice number in [$inst getName]"
        }
        dict lappend found [scan $slice %d] $inst
    }
    return $found
}

set banks [find_macros fakeram_256x64 *u_bank*]
set reorders [find_macros fakeregfile_64x64 *u_reorder*]
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [lsort -integer [dict keys $reorders]] ne {0 1 2 3 4 5 6 7}} {
    error "macros: expected banks and reorder buffers numbered 0 to 7"
}
if {$macro_count != 24} {
    error "macros: expected 24 macros, found $macro_count"
}

# Placement in microns, lower left corner of the placed outline
proc place_fixed {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# The macros' M4 pins sit on the 48 nm M4 track grid, which starts at the die origin, so every macro stands at a
# height that is a multiple of 48 nm.
set track_step 0.048
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set reorder_master [[ord::get_db] findMaster fakeregfile_64x64]
set reorder_width [expr {[$reorder_master getWidth] / double($dbu)}]
set reorder_height [expr {[$reorder_master getHeight] / double($dbu)}]

# The bank row is centred, or raised just clear of the reorder SRAMs when the south band would be too low for them.
set channel_width [expr {$slice_pitch - 2 * $bank_width}]
set reorder_y [expr {ceil($core_y / $track_step) * $track_step}]
set bank_y [expr {max($core_y + ($core_height - $bank_height) / 2.0, $reorder_y + $reorder_height)}]
set bank_y [expr {ceil($bank_y / $track_step) * $track_step}]
set north_band [expr {$core_y + $core_height - $bank_y - $bank_height}]
set south_band [expr {$bank_y - $core_y}]
if {$channel_width < 12.0 || $bank_y + $bank_height > $core_y + $core_height - 20.0} {
    error [format "macros: the core (%.1f x %.1f um) leaves a %.1f um bank channel and a %.1f um north band" \
        $core_width $core_height $channel_width $north_band]
}

# Bank SRAMs, lower and upper
dict for {slice insts} $banks {
    if {[llength $insts] != 2} {
        error "macros: bank $slice has [llength $insts] SRAMs"
    }
    set slice_x [expr {$core_x + $slice * $slice_pitch}]
    foreach inst $insts {
        if {[string match -nocase *lower* [$inst getName]]} {
            place_fixed $inst $slice_x $bank_y MY
        } elseif {[string match -nocase *upper* [$inst getName]]} {
            place_fixed $inst [expr {$slice_x + $slice_pitch - $bank_width}] $bank_y R0
        } else {
            error "macros: [$inst getName] is neither the lower nor the upper SRAM"
        }
    }
}

# Reorder SRAMs
dict for {slice insts} $reorders {
    if {[llength $insts] != 1} {
        error "macros: port $slice has [llength $insts] reorder SRAMs"
    }
    set slice_x [expr {$core_x + $slice * $slice_pitch}]
    place_fixed [lindex $insts 0] [expr {$slice_x + $slice_pitch - $reorder_width}] $reorder_y R0
}

puts [format "macros: bands north %.2f, middle %.2f, south %.2f um; bank channel %.2f um" \
    $north_band $bank_height $south_band $channel_width]
