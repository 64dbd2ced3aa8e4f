# Worst slack at every cell output of a stage database at one corner, for the next ECO step's guard
# Sign-off times one corner a session, and so do the ECO steps, so that the port delays count from the register that
# sign-off takes as the reference at that corner. The SDC is read after the parasitics for the same reason.
source flow/setup.tcl
set corner $::env(ECO_CORNER)
set stage $::env(ECO_STAGE)
read_corners $corner
open_stage $stage
set ::clock_tree_built 1
read_spef $::env(WORK_DIR)/eco/route.spef
read_constraints func

set side [expr {$corner eq "fast" ? "slack_min" : "slack_max"}]
set handle [open $::env(WORK_DIR)/eco/$stage\_$corner.slack w]
foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        puts $handle "[get_full_name $cell] [get_property $pin $side]"
    }
}
close $handle
