# Spoiled spares and decap for the physical check

set spoiled [ord::get_db_block]
set spoiled_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spoiled_core [$spoiled getCoreArea]

# Find the spare clusters nearest two points: the middle of the south core
# edge, under u_coef_a, and the core's centre
set spoiled_points [list \
    [list [expr {([$spoiled_core xMin] + [$spoiled_core xMax]) / 2}] [$spoiled_core yMin]] \
    [list [expr {([$spoiled_core xMin] + [$spoiled_core xMax]) / 2}] [expr {([$spoiled_core yMin] + [$spoiled_core yMax]) / 2}]]]
set spoiled_clusters {}
foreach spoiled_point $spoiled_points {
    lassign $spoiled_point spoiled_x spoiled_y
    set spoiled_nearest 1e30
    foreach spoiled_inst [$spoiled getInsts] {
        if {![string match $spare_prefix* [$spoiled_inst getName]]} continue
        set spoiled_box [$spoiled_inst getBBox]
        set spoiled_distance [expr {hypot(([$spoiled_box xMin] + [$spoiled_box xMax]) / 2 - $spoiled_x, \
            ([$spoiled_box yMin] + [$spoiled_box yMax]) / 2 - $spoiled_y)}]
        if {$spoiled_distance < $spoiled_nearest} {
            set spoiled_nearest $spoiled_distance
            set spoiled_cluster [lindex [split [string range [$spoiled_inst getName] [string length $spare_prefix] end] _] 0]
        }
    }
    lappend spoiled_clusters $spoiled_cluster
}

# Remove those clusters, tie cells and all
set spoiled_count 0
foreach spoiled_inst [$spoiled getInsts] {
    foreach spoiled_cluster $spoiled_clusters {
        if {[string match $spare_prefix${spoiled_cluster}_* [$spoiled_inst getName]]} {
            odb::dbInst_destroy $spoiled_inst
            incr spoiled_count
            break
        }
    }
}
puts "physical_bad: removed $spoiled_count cells of spare clusters $spoiled_clusters"

# Remove the decap of ten rows in the lower logic band, 600 um above the core
# edge
set spoiled_low [expr {[$spoiled_core yMin] + round(600 * $spoiled_dbu)}]
set spoiled_high [expr {$spoiled_low + round(10 * $row_height * $spoiled_dbu)}]
set spoiled_count 0
foreach spoiled_inst [$spoiled getInsts] {
    if {[[$spoiled_inst getMaster] getName] ni $decap_masters} continue
    set spoiled_y [[$spoiled_inst getBBox] yMin]
    if {$spoiled_y >= $spoiled_low && $spoiled_y < $spoiled_high} {
        odb::dbInst_destroy $spoiled_inst
        incr spoiled_count
    }
}
puts "physical_bad: removed $spoiled_count decap cells from the rows 600 um to 638 um above the core edge"

# Add a TopMetal1 stub to the first routed signal net
foreach spoiled_net [$spoiled getNets] {
    if {[$spoiled_net getSigType] eq "SIGNAL" && [$spoiled_net getWire] ne "NULL"} break
}
lassign [[[lindex [$spoiled_net getITerms] 0] getInst] getLocation] spoiled_x spoiled_y
set spoiled_encoder [odb::dbWireEncoder]
$spoiled_encoder append [$spoiled_net getWire]
$spoiled_encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$spoiled_encoder addPoint $spoiled_x $spoiled_y
$spoiled_encoder addPoint [expr {$spoiled_x + 10 * $spoiled_dbu}] $spoiled_y
$spoiled_encoder end
puts "physical_bad: added a TopMetal1 wire to [$spoiled_net getName]"
