# Fill cells and final views

source flow/settings.tcl

foreach lib [concat $lib_files $fast_lib_files] {
    read_liberty $lib
}
read_db $flow_dir/11_eco.odb
source $rc_script
follow_extraction_rules $rcx_rules
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/electrical.tcl

# Fill cells
# Decap went in before routing. The gaps left now take plain fill cells
# alone, because decap cells beside routed wires can break Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $flow_dir/final_check_placement.rpt

# Final views
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $bond_pad $flow_dir/final.v

# Timing on extracted wires
extract_for_timing $rcx_rules
report_scenes final $flow_dir/final_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $flow_dir/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $flow_dir/final_timing.rpt
with_ports_free $modes {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/final_electrical.rpt
}
report_design_area
