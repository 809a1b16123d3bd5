# Detailed routing

source flow/settings.tcl

foreach lib [concat $lib_files $fast_lib_files] {
    read_liberty $lib
}
read_db $flow_dir/9_groute.odb
source $rc_script
follow_extraction_rules $rcx_rules
set ::clock_tree_built 1
source flow/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Routing on the global guides
read_guides $flow_dir/9_groute.guide
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer \
    -output_drc $flow_dir/10_droute_drc.rpt -verbose 1
finish_routes

# Antenna check on the real wires
# A second round of diodes reroutes only the nets that they touch.
if {[check_antennas -report_file $flow_dir/10_droute_antenna.rpt] > 0} {
    repair_antennas -iterations 5 -ratio_margin $antenna_ratio_margin
    detailed_placement
    global_connect
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal_layer \
        -output_drc $flow_dir/10_droute_drc.rpt -verbose 1
    finish_routes
    check_antennas -report_file $flow_dir/10_droute_antenna.rpt
}
puts "droute: [count_wiring_faults] wiring faults"

write_db $flow_dir/10_droute.odb
write_def $flow_dir/10_droute.def
