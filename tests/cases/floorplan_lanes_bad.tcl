# Lane 0 moved over the wrong macro, for the floorplan check

set spoiled [ord::get_db_block]
set spoiled_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spoiled_core [$spoiled getCoreArea]

# Move lane 0's registers to the west end of the lower band, over u_coef_b
foreach inst [$spoiled getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match {u_core/u_mac_lanes/*\[0\]\[*} $name]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {[$spoiled_core xMin] + 100 * $spoiled_dbu}] $y
}
