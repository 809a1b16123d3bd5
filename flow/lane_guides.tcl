# Lane regions

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Walk back from the data inputs of registers through logic
# Returns the logic cells of the cone, the registers at its inputs and the
# macro pins that feed it.
proc input_cone {registers claimed} {
    set cells {}
    set sources {}
    set macro_pins {}
    set seen [dict create]
    set queue {}
    foreach inst $registers {
        lappend queue [$inst findITerm D]
    }
    while {[llength $queue]} {
        set iterm [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            set master [$source getMaster]
            set name [$source getName]
            if {[$master isBlock]} {
                lappend macro_pins $driver
            } elseif {[dict exists $seen $name] || [dict exists $claimed $name]} {
                continue
            } elseif {[$master isSequential]} {
                dict set seen $name 1
                lappend sources $source
            } else {
                dict set seen $name 1
                lappend cells $source
                foreach input [$source getITerms] {
                    if {[$input isInputSignal]} {
                        lappend queue $input
                    }
                }
            }
        }
    }
    return [list $cells $sources $macro_pins]
}

# Cells of each lane
# Names are matched without the escapes that the netlist gives brackets and
# separators. A lane holds the read registers of its macro bits, its
# distribute registers, its four multipliers and its complex product. The
# read registers are those at the inputs of its distribute stage that a
# macro feeds.
set claimed [dict create]
set lane_cells [dict create]
set lane_pins [dict create]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set registers {}
    foreach stage $lane_stages {
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {[string match "$lane_module/$stage\\\[$lane\\\]*" $name]} {
                lappend registers $inst
            }
        }
    }
    if {![llength $registers]} {
        error "lane_guides: no registers of lane $lane"
    }
    lassign [input_cone $registers $claimed] cells sources
    set pins {}
    foreach source $sources {
        lassign [input_cone [list $source] $claimed] source_cells source_sources source_pins
        if {[llength $source_pins]} {
            lappend registers $source
            lappend cells {*}$source_cells
            lappend pins {*}$source_pins
        }
    }
    set cells [lsort -unique [concat $registers $cells]]
    foreach inst $cells {
        dict set claimed [$inst getName] $lane
    }
    dict set lane_cells $lane $cells
    dict set lane_pins $lane $pins
}

# One region for each lane over the macro pins of its bits
# The region spans the pins across, starts above the macro row and is as
# tall as the lane's cells need at the lane density. Other cells may share it.
foreach lane [dict keys $lane_cells] {
    set cells [dict get $lane_cells $lane]
    set pins [dict get $lane_pins $lane]
    if {![llength $pins]} {
        error "lane_guides: no macro pin feeds lane $lane"
    }
    set left {}
    set right {}
    set bottom {}
    foreach iterm $pins {
        set box [$iterm getBBox]
        lappend left [$box xMin]
        lappend right [$box xMax]
        lappend bottom [[[$iterm getInst] getBBox] yMax]
    }
    set left [tcl::mathfunc::min {*}$left]
    set right [tcl::mathfunc::max {*}$right]
    set bottom [expr {[tcl::mathfunc::max {*}$bottom] + round($macro_halo * $dbu)}]
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set height [expr {round($area / ($right - $left) / $lane_density)}]
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $bottom $right [expr {$bottom + $height}]
    set group [odb::dbGroup_create $region lane_$lane]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "lane_guides: lane %d, %d cells of %.0f um2 in (%.1f %.1f) to (%.1f %.1f)" $lane [llength $cells] \
        [expr {$area / $dbu / $dbu}] [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
        [expr {$right / double($dbu)}] [expr {($bottom + $height) / double($dbu)}]]
}

# Channel under a lane that two macros feed
# The rows of the channel between those macros, up to the top of their halos,
# are removed. The lane's bits leave both macros beside that channel, so the
# clock leaves, buffers and repairs of the lane were legalized into it and
# packed its short rows solid, with no room for decap. A blockage would not
# serve, because the spare and decap stage places by rows alone.
foreach lane [dict keys $lane_pins] {
    set macros [lsort -unique [lmap iterm [dict get $lane_pins $lane] { $iterm getInst }]]
    if {[llength $macros] != 2} continue
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] west east
    set halo [expr {round($macro_halo * $dbu)}]
    set left [expr {[[$west getBBox] xMax] + $halo}]
    set right [expr {[[$east getBBox] xMin] - $halo}]
    set top [expr {max([[$west getBBox] yMax], [[$east getBBox] yMax])}]
    set bottom [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin])}]
    set removed 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMax] > $bottom && [$box yMin] < $top + $halo} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
    puts [format "lane_guides: %d rows removed from the channel under lane %d, from %.1f to %.1f" \
        $removed $lane [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
}
