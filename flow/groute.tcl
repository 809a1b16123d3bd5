# Global routing, timing repair on the routes and antenna repair

source flow/settings.tcl

foreach lib [concat $lib_files $fast_lib_files] {
    read_liberty $lib
}
read_db $flow_dir/8_spares.odb
source $rc_script
follow_extraction_rules $rcx_rules
set_dont_use $place_dont_use
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/electrical.tcl

# Routing resources
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Count gcell edges over capacity
# The router writes its congestion report only when some edge is over, so an
# old report is removed first and a missing one counts as none. Detailed
# routing starts only from a global route with no edge over.
proc check_overflow {report} {
    set edges 0
    if {[file exists $report]} {
        set channel [open $report]
        set edges [regexp -all -line {^violation type:} [read $channel]]
        close $channel
    }
    puts "groute: $edges gcell edges over capacity ([file tail $report])"
    if {$edges > 0} {
        error "groute: global routing overflows on $edges gcell edges"
    }
}
file delete $flow_dir/9_groute_congestion.rpt $flow_dir/9_groute_congestion_repair.rpt

# First global route
# A derivative's settings may turn off timing-driven routing, whose choice
# is kept for the incremental routes that follow.
set route_options {}
if {[info exists route_critical_nets]} {
    lappend route_options -critical_nets_percentage $route_critical_nets
}
global_route {*}$route_options -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $flow_dir/9_groute_congestion.rpt -verbose
check_overflow $flow_dir/9_groute_congestion.rpt

# Repair on the routed wires
estimate_parasitics -global_routing
# A product's settings may keep a share of each capacitance and slew limit in
# hand. The repair includes the trees that every mode holds constant
# (flow/electrical.tcl). The timing repair takes out buffers on nets that it
# does not time, those trees among them, so the electrical repair runs again
# after it.
set repair_options {}
if {[info exists repair_cap_margin]} {
    lappend repair_options -cap_margin $repair_cap_margin
}
if {[info exists repair_slew_margin]} {
    lappend repair_options -slew_margin $repair_slew_margin
}
with_ports_free $modes {repair_design {*}$repair_options}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
with_ports_free $modes {repair_design {*}$repair_options}
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow_dir/9_groute_congestion_repair.rpt
check_overflow $flow_dir/9_groute_congestion_repair.rpt

# Antenna diodes
repair_antennas -iterations 5 -ratio_margin $antenna_ratio_margin
check_antennas -report_file $flow_dir/9_groute_antenna.rpt
detailed_placement
global_connect
check_placement -verbose -report_file_name $flow_dir/9_groute_check_placement.rpt

# Reports
estimate_parasitics -global_routing
with_ports_free $modes {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/9_groute_electrical.rpt
}
report_scenes groute $flow_dir/9_groute_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $flow_dir/9_groute_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $flow_dir/9_groute_timing.rpt
report_design_area

write_guides $flow_dir/9_groute.guide
write_db $flow_dir/9_groute.odb
write_def $flow_dir/9_groute.def
