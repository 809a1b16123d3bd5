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
estimate_parasitics -placement

# Summary
# Clocks are ideal until the tree is built, so the east link's forwarded
# clock still lacks its pad delay, which its data already carries.
set report $flow_dir/6_place_timing_$mode.rpt
set worst [worst_slack -max]
set total [total_negative_slack -max]
set channel [open $report w]
puts $channel "mode $mode, slow corner, placed, ideal clocks"
puts $channel [format "worst setup slack %.3f ns" $worst]
puts $channel [format "total negative slack %.3f ns" $total]
close $channel
puts [format "timing: %s worst setup slack %.3f ns, total negative slack %.3f ns" $mode $worst $total]

# Worst path of each group, then the worst paths in full
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} >> $report
