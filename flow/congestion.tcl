# Global routing congestion map

source flow/settings.tcl

foreach lib [concat $lib_files $fast_lib_files] {
    read_liberty $lib
}
read_db $flow_dir/8_spares.odb
source $rc_script
follow_extraction_rules $rcx_rules
set ::clock_tree_built 1
source flow/scenes.tcl

# Route as the first global route of flow/groute.tcl
# Overflow is accepted here, so that a route on which the stage stops can
# still be mapped.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set route_options {}
if {[info exists route_critical_nets]} {
    lappend route_options -critical_nets_percentage $route_critical_nets
}
file delete $flow_dir/congestion.rpt
global_route {*}$route_options -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $flow_dir/congestion.rpt -allow_congestion

# Write capacity and usage of every gcell
# Usage counts the wires, the blocked tracks and the layer's reserve, in
# tracks, so a gcell is full when usage reaches capacity.
# The first line gives the grid's origin, pitch and count along x and y,
# because a DEF written before global routing holds no gcell grid.
set grid [[ord::get_db_block] getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
set channel [open $flow_dir/congestion_gcells.txt w]
puts $channel "grid [lindex $grid_x 0] [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}] $columns\
    [lindex $grid_y 0] [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}] $rows"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] < 2 || [$layer getName] ni $track_layers} continue
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set capacity [$grid getCapacity $layer $column $row]
            set usage [$grid getUsage $layer $column $row]
            if {$capacity > 0 || $usage > 0} {
                puts $channel "[$layer getName] $column $row $capacity $usage"
            }
        }
    }
}
close $channel
puts "congestion: $columns by $rows gcells written to $flow_dir/congestion_gcells.txt"
