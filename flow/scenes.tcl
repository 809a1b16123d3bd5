# Modes and scenes

# Setup is judged at the slow corner and hold at both, in every mode. Shift
# counts too, because the chains cross from one branch of the tree to
# another.
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
}

# Hold allowance at the macros' clock pins
foreach mode $modes {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_allowance}] [get_pins u_core/*/u_macro/*_CLK]
}
set_mode [lindex $modes 0]
if {![info exists ::scenes_defined]} {
    foreach mode $modes {
        define_scene ${mode}_slow -mode $mode -liberty $lib_files
        define_scene ${mode}_fast -mode $mode -liberty $fast_lib_files
    }
    set ::scenes_defined 1
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode $modes {
        set_mode $mode
        set_propagated_clock [get_clocks -quiet * -filter "is_virtual == false"]
    }
    set_mode [lindex $modes 0]
}

# Worst slack of every scene, one line each
proc report_scenes {stage file} {
    set report [open $file w]
    foreach scene [lsort [lmap scene [sta::scenes] {$scene name}]] {
        set line [format "%s: %-10s worst setup slack %7.3f ns, worst hold slack %7.3f ns, setup TNS %8.3f ns" \
            $stage $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] \
            [total_negative_slack -max -scene $scene]]
        puts $line
        puts $report $line
    }
    close $report
}
