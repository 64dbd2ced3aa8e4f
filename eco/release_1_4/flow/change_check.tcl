# Router checks around the nets that a metal-only change routed again, on the edited database with every wire in place
# The boxes come from flow/change_route.py, one a line, and each box's markers are appended to the report.
source flow/setup.tcl
read_db $db_dir/change_routed.odb
set report $::env(CHECK_REPORT)
set output [open $report w]
close $output
set handle [open $::env(CHECK_BOXES)]
set boxes [split [string trim [read $handle]] \n]
close $handle
set index 0
foreach box $boxes {
    set part $report.part
    drt::check_drc -box $box -output_file $part -marker_name change_check_$index
    set input [open $part]
    set output [open $report a]
    puts -nonewline $output [read $input]
    close $input
    close $output
    incr index
}
puts "change_check: [llength $boxes] boxes checked"
