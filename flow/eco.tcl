# Timing repair on the routed design

source flow/settings.tcl

foreach lib [concat $lib_files $fast_lib_files] {
    read_liberty $lib
}
read_db $flow_dir/10_droute.odb
source $rc_script
follow_extraction_rules $rcx_rules
set_dont_use $place_dont_use
set ::clock_tree_built 1
source flow/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing on extracted wires
extract_for_timing $rcx_rules
report_scenes eco_before $flow_dir/11_eco_before.rpt
set worst_setup [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {worst_slack -max -scene [$scene name]}]]
set worst_hold [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {worst_slack -min -scene [$scene name]}]]

# Repair rounds
# Only a routed design that misses setup or hold is repaired. Each round
# sizes or buffers, routes the touched nets again and extracts them, and a
# round that loses is taken back.
if {$worst_setup < 0.0 || $worst_hold < 0.0} {
    repair_routed_design $rcx_rules $setup_margin $eco_hold_margin \
        [lindex [split $signal_layers -] 0] $top_signal_layer
    check_antennas -report_file $flow_dir/11_eco_antenna.rpt
    puts "eco: [count_wiring_faults] wiring faults"
    extract_for_timing $rcx_rules
} else {
    puts [format "eco: setup %.3f ns and hold %.3f ns are met, nothing to repair" $worst_setup $worst_hold]
}
report_scenes eco $flow_dir/11_eco_timing.rpt

write_db $flow_dir/11_eco.odb
write_def $flow_dir/11_eco.def
