# Setup paths of a stage database at SS, func mode, grouped by the part of the pipeline they cross
# PATHS_STAGE names the database in DB_DIR, PATHS_SPEF its extracted parasitics (or "placement" for estimates), and
# SDC_STEM the grade's constraints. Every endpoint under PATHS_SLACK ps is counted once, by its worst path.
source flow/setup.tcl
set stage $::env(PATHS_STAGE)
set spef $::env(PATHS_SPEF)
set slack_limit 0.0
if {[info exists ::env(PATHS_SLACK)]} {
    set slack_limit $::env(PATHS_SLACK)
}
set output_dir $::env(WORK_DIR)/paths
file mkdir $output_dir

read_corners slow
open_stage $stage
set ::clock_tree_built [expr {$stage ni {global_place place}}]
read_constraints func
if {$spef eq "placement"} {
    set_layer_parasitics
    estimate_parasitics -placement
} else {
    read_spef $spef
}

# Groups, in the order in which a path is matched
# A group takes a path whose start and end both match (all) or either of them (any). The bank read is split into
# the SRAM's own read into the read data register and the check-and-correct after it, the crossbars take the buses
# between the slices' registers, and the port groups every path from or to a pin.
set groups {
    scan_in_func      any {^scan_}                                  {^scan_}
    lookup_ports      any {^lookup_}                                {^lookup_}
    response_ports    any {^resp_}                                  {^resp_}
    config_ports      any {^(cfg_|rst_n)}                           {^cfg_}
    sram_output       all {u_bank\.u_sram_}                         {u_bank\.read_}
    check_correct     all {u_bank\.read_}                           {bank_result|u_bank\.(return_|result_|event_)}
    request_crossbar  all {u_front\.(launch|gen_queue)|u_request_xbar\.|launch_} {u_bank\.(address|input_|lower_|sram_|u_sram)}
    response_crossbar all {bank_result|u_bank\.result_|u_response_xbar} {u_reorder\.capture|capture_enable}
    reorder           any {u_reorder\.|u_tag_delay\.|tag_release}   {u_reorder\.|u_tag_delay\.|tag_release}
    configuration     any {u_agent\.|config_bus|event_bus|u_bank\.(config|init|return|result_config|event)} {u_agent\.|config_bus|event_bus|u_bank\.(config|init|return|u_return)}
    front_end         any {u_front\.|rotation}                      {u_front\.|rotation|launch_}
    bank_other        any {u_bank\.}                                {u_bank\.}
}

proc pin_name {pin} {
    return [get_full_name $pin]
}

proc group_of {start end} {
    foreach {name rule start_pattern end_pattern} $::groups {
        set from [regexp $start_pattern $start]
        set to [regexp $end_pattern $end]
        if {($rule eq "all" && $from && $to) || ($rule eq "any" && ($from || $to))} {
            return $name
        }
    }
    return other
}

# Cell and wire delay of a path's data part, from the launching clock pin or the input port on
proc path_parts {path start} {
    set cell 0.0
    set wire 0.0
    set launched 0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set arrival [get_property $point arrival]
        if {$name eq $start} {
            set launched 1
        }
        if {$launched && $previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "input" && [string first / $name] >= 0} {
                set wire [expr {$wire + $step}]
            } else {
                set cell [expr {$cell + $step}]
            }
        }
        set previous $arrival
    }
    return [list $cell $wire]
}

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $slack_limit -sort_by_slack]
set count [dict create]
set worst [dict create]
foreach path $paths {
    set start [pin_name [get_property $path startpoint]]
    set end [pin_name [get_property $path endpoint]]
    set group [group_of $start $end]
    dict incr count $group
    if {![dict exists $worst $group]} {
        dict set worst $group [list [get_property $path slack] {*}[path_parts $path $start] $start $end]
    }
}

set table [open $output_dir/path_groups_$stage.txt w]
set header [format "%-18s %8s %10s %8s %8s  %s" group endpoints worst_ps cells_ps wires_ps "worst path"]
puts $table "Setup endpoints under $slack_limit ps at SS, func mode, $stage database ($spef)"
puts $table $header
puts $header
foreach {name rule start_pattern end_pattern} [concat $groups {other any {} {}}] {
    if {![dict exists $count $name]} {
        set line [format "%-18s %8d %10s" $name 0 -]
    } else {
        lassign [dict get $worst $name] slack cell wire start end
        set line [format "%-18s %8d %10.1f %8.1f %8.1f  %s -> %s" $name [dict get $count $name] $slack $cell $wire \
            $start $end]
    }
    puts $table $line
    puts $line
}
close $table

# Full reports of the worst path of each group
set detail $output_dir/path_groups_${stage}_paths.rpt
file delete $detail
dict for {name figures} $worst {
    lassign $figures slack cell wire start end
    set handle [open $detail a]
    puts $handle "\n=== $name"
    close $handle
    set from [expr {[string first / $start] >= 0 ? [get_pins $start] : [get_ports $start]}]
    set to [expr {[string first / $end] >= 0 ? [get_pins $end] : [get_ports $end]}]
    report_checks -from $from -to $to -path_delay max -fields {slew capacitance fanout} \
        -format full_clock_expanded >> $detail
}

# SLVT cells by group
# Each SLVT cell counts in the group of the worst setup path through its output, so that the shares can be held to
# the plan's budget per group.
set slvt [dict create]
# Fill, taps and decap have no timing and are left out, as in the cell report.
set slvt_cells [lmap cell [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"] {
    expr {[regexp {^(FILLER|TAPCELL|DECAP)} [get_property $cell ref_name]] ? [continue] : $cell}
}]
foreach cell $slvt_cells {
    set group unconstrained
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
        if {$path ne ""} {
            set group [group_of [pin_name [get_property $path startpoint]] [pin_name [get_property $path endpoint]]]
        }
    }
    dict incr slvt $group
}
set table [open $output_dir/path_groups_$stage.txt a]
puts $table "\nSLVT cells by group of their worst path, [llength $slvt_cells] in all"
foreach {name rule start_pattern end_pattern} [concat $groups {other any {} {} unconstrained any {} {}}] {
    if {[dict exists $slvt $name]} {
        set line [format "slvt %-18s %8d" $name [dict get $slvt $name]]
        puts $table $line
        puts $line
    }
}
close $table
puts "path_groups: $output_dir/path_groups_$stage.txt and $detail"
