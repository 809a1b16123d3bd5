# Layout picture

source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Load the global router's gcell usage for a congestion map
# The map shows the fuller direction of each gcell, with the wires, blocked
# tracks and reserves of all routing layers of that direction.
set options {}
if {[info exists ::env(PICTURE_GCELLS)]} {
    set channel [open $::env(PICTURE_GCELLS)]
    lassign [gets $channel] label x_origin x_pitch columns y_origin y_pitch rows
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} {
        set grid [odb::dbGCellGrid_create [ord::get_db_block]]
        $grid addGridPatternX $x_origin $columns $x_pitch
        $grid addGridPatternY $y_origin $rows $y_pitch
    }
    while {[gets $channel line] >= 0} {
        lassign $line layer_name column row capacity usage
        set layer [[ord::get_db_tech] findLayer $layer_name]
        $grid setCapacity $layer $column $row $capacity
        $grid setUsage $layer $column $row $usage
    }
    close $channel
    gui::set_heatmap Routing ShowLegend 1
    lappend options -display_option {{Heat Maps/Routing Congestion} true}
}
if {[info exists ::env(PICTURE_AREA)]} {
    lappend options -area $::env(PICTURE_AREA)
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2}]

# Draw cells, macros and pads without the supply grid and names
save_image -resolution $resolution {*}$options \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)
