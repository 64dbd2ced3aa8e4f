# Extraction of the routed block for the ECO stage
# It runs in a session of its own and saves no database: in run 6 the database saved after extract_parasitics in
# the same session had its wires rewritten, with 3 nm M2 stubs that the GDS stream then dropped (7 missing wires).
source flow/setup.tcl
read_corners slow
open_stage route

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef $::env(WORK_DIR)/eco/route.spef
file mkdir [file dirname $spef]
write_spef $spef
