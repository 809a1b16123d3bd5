# Clock trees and timing repair

source flow/settings.tcl

foreach lib [concat $lib_files $fast_lib_files] {
    read_liberty $lib
}
read_db $flow_dir/6_place.odb
source $rc_script
follow_extraction_rules $rcx_rules
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers
source flow/scenes.tcl
source flow/electrical.tcl

# Clock trees
# The tree of clk reaches every register, clock gate and macro clock pin.
# The SPI registers sit behind the test clock mux, so their tree is shared
# by spi_sclk in operation and by clk in test mode.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
detailed_placement

# Constraints behind the tree
# Every mode's constraints are read again with the tree built, so that the
# budgets are timed from the propagated clocks.
set ::clock_tree_built 1
source flow/scenes.tcl
estimate_parasitics -placement
report_clock_skew > $flow_dir/7_cts_skew.rpt

# Electrical, setup and hold repair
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
check_placement -verbose -report_file_name $flow_dir/7_cts_check_placement.rpt
global_connect

# Trees below the clock gates
source flow/gate_trees.tcl
check_gate_trees [ord::get_db_block] $cts_cluster_size

# Reports
estimate_parasitics -placement
with_ports_free $modes {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/7_cts_electrical.rpt
}
report_scenes cts $flow_dir/7_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $flow_dir/7_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $flow_dir/7_cts_timing.rpt
report_design_area

write_db $flow_dir/7_cts.odb
write_def $flow_dir/7_cts.def
