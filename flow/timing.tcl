# Placed timing of one mode

source flow/settings.tcl

# Constraints of the mode named by MODE (func, shift or bist)
set mode $::env(MODE)
foreach lib $lib_files {
    read_liberty $lib
}
read_db $flow_dir/6_place.odb
read_sdc constraints/$mode.sdc
source $rc_script
follow_extraction_rules $rcx_rules
set_dont_use $place_dont_use

# Trial clock tree
# With ideal clocks the forwarded clock tx_clk lacks the delay of the
# link_clk and tx_clk pads that its data pays, and no port path pays the
# tree's insertion delay. A tree is therefore built in this session alone and
# never written back, so that ports and the forwarded clock are timed as
# sign-off will time them behind the real tree. No budget changes.
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size
foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]]} {
        set_propagated_clock $clock
    }
}
estimate_parasitics -placement

# Summary
set report $flow_dir/6_place_timing_$mode.rpt
set worst [worst_slack -max]
set total [total_negative_slack -max]
set channel [open $report w]
puts $channel "mode $mode, slow corner, placed, trial clock tree"
puts $channel [format "worst setup slack %.3f ns" $worst]
puts $channel [format "total negative slack %.3f ns" $total]
close $channel
puts [format "timing: %s worst setup slack %.3f ns, total negative slack %.3f ns" $mode $worst $total]

# Tree latencies, the ten worst ends of each group, then the worst paths in full
report_clock_latency >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} >> $report
