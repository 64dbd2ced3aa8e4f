# Worst slack of the paths through each net that a metal-only change routed again, at one corner and mode, on the
# sign-off parasitics
# Setup is read at SS and hold at FF. Tie nets carry no path and are left out.
source flow/setup.tcl
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
read_corners $corner
open_stage final
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_constraints $mode
set check [expr {$corner eq "slow" ? "max" : "min"}]

set handle [open $db_dir/change_routed_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle
set block [ord::get_db_block]
set reported 0
foreach line $names {
    set name [lindex [split $line \t] 0]
    if {[string match spare_*_tie_* $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts stderr "change_paths: no net $name"
        exit 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$driver eq ""} {
        puts stderr "change_paths: net $name has no driver"
        exit 1
    }
    set paths [find_timing_paths -through $driver -path_delay $check -group_path_count 1]
    if {[llength $paths] == 0} {
        puts stderr "change_paths: no timed path through $name"
        exit 1
    }
    set path [lindex $paths 0]
    puts [format "change_paths: %s %s %s %-48s slack %7.1f ps, %s to %s" $corner $mode \
        [expr {$check eq "max" ? "setup" : "hold"}] [string map {\\ {}} $name] \
        [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    incr reported
}
puts "change_paths: $reported nets"
