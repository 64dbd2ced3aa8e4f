# Rows around the macros, well taps and end caps
# Rows stop 1 um short of a macro's sides and two rows short of its top and bottom. That is room for pin access
# and keeps the bank channels near 15 um of rows, in place of the kit's 10 um halo, which would leave none.
set tap_distance 25
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 1.0 -halo_width_y 0.54

# Every row reaches a tap within the kit's distance, short rows beside macros included
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set worst 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {![dict exists $taps_by_row $y]} {
        error "taps: row [$row getName] has no tap"
    }
    set previous [expr {[$box xMin] / double($dbu)}]
    set gaps {}
    foreach x [lsort -real [dict get $taps_by_row $y]] {
        if {$x < [$box xMin] / double($dbu) || $x > [$box xMax] / double($dbu)} {
            continue
        }
        lappend gaps [expr {$x - $previous}]
        set previous $x
    }
    lappend gaps [expr {[$box xMax] / double($dbu) - $previous}]
    set first [lindex $gaps 0]
    set last [lindex $gaps end]
    set inner 0.0
    foreach gap [lrange $gaps 1 end-1] {
        set inner [expr {max($inner, $gap / 2.0)}]
    }
    set worst [expr {max($worst, $first, $last, $inner)}]
}
if {$worst > $tap_distance} {
    error [format "taps: a row has a point %.1f um from its nearest tap" $worst]
}
puts [format "taps: %d rows, every point within %.1f um of a tap in its row" [llength [$block getRows]] $worst]
