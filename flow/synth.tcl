# Synthesis of nbr_table at the slow corner (yosys -c)
yosys -import
source flow/kit.tcl

set top $::env(TOP)
set report_dir $::env(WORK_DIR)/synth
set netlist $::env(DB_DIR)/synth.v
file mkdir $report_dir [file dirname $netlist]

# Unpacked slow-corner Liberty for ABC
set slow_liberty {}
foreach file [concat [kit_liberty SS] $macro_liberty] {
    set plain $report_dir/lib/[file rootname [file tail $file]].lib
    if {[file extension $file] ne ".gz"} {
        set plain $report_dir/lib/[file tail $file]
    }
    if {![file exists $plain]} {
        file mkdir [file dirname $plain]
        if {[file extension $file] eq ".gz"} {
            exec gzip -dc $file > $plain.part
        } else {
            file copy -force $file $plain.part
        }
        file rename -force $plain.part $plain
    }
    lappend slow_liberty $plain
}
set sequential_liberty [lsearch -all -inline $slow_liberty *SEQ_${primary_tag}VT_*]

# Kit cells and macros as black boxes
foreach file $slow_liberty {
    read_liberty -lib $file
}

# RTL
# The hierarchy is kept through elaboration, so that the late-input selects (below) stay modules of their own, and
# flattened in synthesis.
set slang_args [list --top $top --ignore-assertions --best-effort-hierarchy]
foreach dir $::env(RTL_INCLUDES) {
    lappend slang_args -I $dir
}
foreach define $::env(RTL_DEFINES) {
    lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Generic synthesis, flat
# We skip the generic ABC pass and the kit's adder map, so that the one ABC run below maps adders for delay.
synth -top $top -flatten -noabc
opt_clean -purge

# Register names
# Each flop is named after the bit that it holds, so scan, equivalence and timing reports can find it.
splitnets
yosys rename -wire -move-to-cell {t:$_DFF*} {t:$_SDFF*} {t:$_DFFE*} {t:$_SDFFE*}

# Flops
set dont_use_args {}
foreach pattern [concat $dont_use_cells $slvt_cells] {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach file $sequential_liberty {
    lappend liberty_args -liberty $file
}
# The kit's scan flops have no enable or reset, so enables and synchronous resets become logic in front of D.
dfflegalize -cell {$_DFF_P_} 01
dfflibmap {*}$liberty_args {*}$dont_use_args
opt -purge

# Logic, mapped for the clock period
# ABC sees every input driven by the smallest buffer and every output loaded by four of its inputs (fF).
set constraints $report_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach file $slow_liberty {
    lappend liberty_args -liberty $file
}
# ABC sees neither the flops nor the wires, so we give it 60% of the period. At the full period it left a
# ripple carry in the error counters that missed by 340 ps after placement.
# The late-input selects (keep_hierarchy in the RTL) are mapped first, each on its own and for the least delay, so
# that ABC, which sees no input delays, can neither move a late input to the front of the decodes that it selects
# nor map the select for area behind a long fanout chain. Mapped within the 60% target, a select of eight put seven
# gates behind cfg_out_ready.
set abc_delay [expr {0.6 * $::env(CLOCK_PERIOD)}]
abc -D 1 -constr $constraints {*}$liberty_args {*}$dont_use_args A:keep_hierarchy
abc -D $abc_delay -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Late-input selects, joined to the flat netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Constants and port feedthroughs
hilomap -hicell {*}[list $tie_high_cell H] -locell {*}[list $tie_low_cell L]
setundef -zero
insbuf -buf {*}[list $buffer_cell A Y]
opt_clean -purge
check -assert

# Reports and netlist
tee -q -o $report_dir/stat.json stat -json {*}$liberty_args
tee -o $report_dir/stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
