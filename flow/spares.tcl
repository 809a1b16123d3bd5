# Spare cells and decap

source flow/settings.tcl

read_db $flow_dir/7_cts.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]

# Logic cells are the standard cells other than decap and fill
proc is_logic {master} {
    if {![$master isCore] || [$master getName] in $::decap_masters} {
        return 0
    }
    foreach pattern $::fill_masters {
        if {[string match $pattern [$master getName]]} {
            return 0
        }
    }
    return 1
}

# Free sites of the rows
# Each row keeps its runs of free sites and the centre and area of each cell
# that it holds. Blockages are not read: the spare bands are blocked only to
# keep other logic out, and the channels' blockages are soft.
proc read_rows {} {
    global row_count row_x row_y row_site_height row_site row_sites row_orient row_free row_logic row_decap
    set by_height [dict create]
    set row_count 0
    foreach row [[ord::get_db_block] getRows] {
        set index $row_count
        lassign [$row getOrigin] row_x($index) row_y($index)
        set row_site_height($index) [[$row getSite] getHeight]
        set row_site($index) [[$row getSite] getWidth]
        set row_sites($index) [$row getSiteCount]
        set row_orient($index) [$row getOrient]
        set row_logic($index) {}
        set row_decap($index) {}
        set taken($index) {}
        dict lappend by_height $row_y($index) $index
        incr row_count
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {![dict exists $by_height [$box yMin]]} continue
        foreach index [dict get $by_height [$box yMin]] {
            set left $row_x($index)
            set site $row_site($index)
            if {[$box xMin] < $left || [$box xMax] > $left + $row_sites($index) * $site} continue
            lappend taken($index) [list [expr {([$box xMin] - $left) / $site}] [expr {([$box xMax] - $left + $site - 1) / $site}]]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[is_logic $master]} {
                lappend row_logic($index) [list $centre [expr {double([$box getDX]) * [$box getDY]}]]
            } elseif {[$master getName] in $::decap_masters} {
                lappend row_decap($index) $centre
            }
            break
        }
    }
    for {set index 0} {$index < $row_count} {incr index} {
        set free {}
        set position 0
        foreach span [lsort -integer -index 0 $taken($index)] {
            lassign $span start end
            if {$start > $position} {
                lappend free [list $position $start]
            }
            set position [expr {max($position, $end)}]
        }
        if {$position < $row_sites($index)} {
            lappend free [list $position $row_sites($index)]
        }
        set row_free($index) $free
        set row_logic($index) [lsort -integer -index 0 $row_logic($index)]
    }
}

# Start site in a free run nearest the ideal, leaving no gap of one site
proc fit {start end width ideal} {
    set best ""
    foreach candidate [list $start [expr {$end - $width}] [expr {max($start + 2, min($ideal, $end - $width - 2))}]] {
        set before [expr {$candidate - $start}]
        set after [expr {$end - $candidate - $width}]
        if {$before < 0 || $after < 0 || $before == 1 || $after == 1} continue
        if {$best eq "" || abs($candidate - $ideal) < abs($best - $ideal)} {
            set best $candidate
        }
    }
    return $best
}

# Free place nearest a point, as a row and its start site
proc nearest_place {width x y} {
    global row_count row_x row_y row_site_height row_site row_sites row_free
    set best {}
    set best_distance 1e30
    for {set index 0} {$index < $row_count} {incr index} {
        set dy [expr {abs($row_y($index) + $row_site_height($index) / 2 - $y)}]
        if {$dy >= $best_distance} continue
        set left $row_x($index)
        set site $row_site($index)
        set dx [expr {max($left - $x, 0, $x - $left - $row_sites($index) * $site)}]
        if {hypot($dx, $dy) >= $best_distance} continue
        set ideal [expr {round(double($x - $left) / $site - $width / 2.0)}]
        foreach run $row_free($index) {
            lassign $run start end
            if {$end - $start < $width} continue
            set candidate [fit $start $end $width $ideal]
            if {$candidate eq ""} continue
            set distance [expr {hypot($left + ($candidate + $width / 2.0) * $site - $x, $dy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $index $candidate]
            }
        }
    }
    return $best
}

# New cell on free sites of a row
proc add_cell {master name index start} {
    global row_x row_y row_site row_orient row_free
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient $row_orient($index)
    $inst setLocation [expr {$row_x($index) + $start * $row_site($index)}] $row_y($index)
    $inst setPlacementStatus PLACED
    set end [expr {$start + [$master getWidth] / $row_site($index)}]
    set runs {}
    foreach run $row_free($index) {
        lassign $run run_start run_end
        if {$start >= $run_start && $end <= $run_end} {
            if {$start > $run_start} {
                lappend runs [list $run_start $start]
            }
            if {$end < $run_end} {
                lappend runs [list $end $run_end]
            }
        } else {
            lappend runs $run
        }
    }
    set row_free($index) $runs
    return $inst
}

# Spare cluster around a point in dbu
# Cells go widest first, each to the free sites nearest the point. Inputs are
# tied in groups through tie cells of the cluster, outputs stay open, and
# every cell and tie net is fixed and kept from repair. Returns the boxes of
# the spares in um.
proc add_cluster {cluster x y} {
    global db block dbu spare_set spare_sets spare_prefix spare_tie_low spare_tie_high spare_high_pins spare_tie_fanout
    set masters [lmap {name count} $spare_set { $db findMaster $name }]
    set masters [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $masters]
    set insts {}
    set boxes {}
    set tied [dict create low {} high {}]
    foreach master $masters {
        set label [regsub {^[^_]+_} [$master getName] {}]
        set count [expr {[dict get $spare_set [$master getName]] * $spare_sets}]
        for {set number 0} {$number < $count} {incr number} {
            set place [nearest_place [expr {[$master getWidth] / [[$master getSite] getWidth]}] $x $y]
            if {$place eq ""} {
                error "spares: no free sites for cluster $cluster"
            }
            set inst [add_cell $master $spare_prefix${cluster}_${label}_$number {*}$place]
            lappend insts $inst
            set box [$inst getBBox]
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                dict lappend tied [expr {[$mterm getName] in $spare_high_pins ? "high" : "low"}] $iterm
            }
        }
    }
    foreach {level tie_name} [list low $spare_tie_low high $spare_tie_high] {
        set master [$db findMaster $tie_name]
        set output [lsearch -inline -exact -index 0 [lmap mterm [$master getMTerms] {
            list [$mterm getIoType] [$mterm getName]
        }] OUTPUT]
        set loads [dict get $tied $level]
        for {set first 0} {$first < [llength $loads]} {incr first $spare_tie_fanout} {
            set number [expr {$first / $spare_tie_fanout}]
            set place [nearest_place [expr {[$master getWidth] / [[$master getSite] getWidth]}] $x $y]
            if {$place eq ""} {
                error "spares: no free sites for cluster $cluster"
            }
            set tie [add_cell $master $spare_prefix${cluster}_tie${level}_$number {*}$place]
            lappend insts $tie
            set net [odb::dbNet_create $block $spare_prefix${cluster}_${level}_$number]
            [$tie findITerm [lindex $output 1]] connect $net
            foreach iterm [lrange $loads $first [expr {$first + $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
        }
    }
    foreach inst $insts {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    return $boxes
}

# Core point farthest from any spare, on the check's grid
# Spares are binned by their centres in squares a little wider than the
# reach, so a spare within reach of a point lies in the point's bin or a
# neighbour. A point stops being searched as soon as a spare lies within the
# distance found so far.
proc farthest_point {boxes} {
    global core_box spare_reach spare_grid
    lassign $core_box left bottom right top
    set bin [expr {$spare_reach + 20.0}]
    set bins [dict create]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        dict lappend bins [expr {int((($x0 + $x1) / 2 - $left) / $bin)}],[expr {int((($y0 + $y1) / 2 - $bottom) / $bin)}] $box
    }
    set worst [list 0.0 $left $bottom]
    set steps_x [expr {int(ceil(($right - $left) / $spare_grid))}]
    set steps_y [expr {int(ceil(($top - $bottom) / $spare_grid))}]
    for {set i 0} {$i <= $steps_x} {incr i} {
        set x [expr {min($left + $i * $spare_grid, $right)}]
        set column [expr {int(($x - $left) / $bin)}]
        for {set j 0} {$j <= $steps_y} {incr j} {
            set y [expr {min($bottom + $j * $spare_grid, $top)}]
            set row [expr {int(($y - $bottom) / $bin)}]
            set candidates {}
            foreach {di dj} {0 0 -1 0 1 0 0 -1 0 1 -1 -1 -1 1 1 -1 1 1} {
                set key [expr {$column + $di}],[expr {$row + $dj}]
                if {[dict exists $bins $key]} {
                    lappend candidates {*}[dict get $bins $key]
                }
            }
            set nearest 1e30
            foreach box $candidates {
                lassign $box x0 y0 x1 y1
                set nearest [expr {min($nearest, hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1)))}]
                if {$nearest <= [lindex $worst 0]} break
            }
            if {$nearest > $spare_reach} {
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    set nearest [expr {min($nearest, hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1)))}]
                }
            }
            if {$nearest > [lindex $worst 0]} {
                set worst [list $nearest $x $y]
            }
        }
    }
    return $worst
}

read_rows

# Cells before the spares
set cells 0
foreach inst [$block getInsts] {
    if {[is_logic [$inst getMaster]]} {
        incr cells
    }
}

# Cluster grid
# The outer grid rows lie in the middles of the spare bands, and the columns
# divide the core evenly. Of the grids whose farthest point is within the
# reach less the snap allowance, the one with fewest clusters is taken.
lassign $core_box core_left core_bottom core_right core_top
set reach [expr {$spare_reach - $spare_snap}]
set grid_bottom [expr {$core_bottom + $macro_band / 2}]
set grid_top [expr {$core_top - $macro_band / 2}]
set grid {}
for {set levels 2} {$levels <= 50} {incr levels} {
    set pitch_y [expr {($grid_top - $grid_bottom) / ($levels - 1)}]
    if {$pitch_y / 2 >= $reach} continue
    set columns [expr {int(ceil(($core_right - $core_left) / (2 * sqrt($reach ** 2 - ($pitch_y / 2) ** 2))))}]
    if {$grid eq "" || $levels * $columns < [lindex $grid 0] * [lindex $grid 1]} {
        set grid [list $levels $columns $pitch_y]
    }
}
lassign $grid levels columns pitch_y
set pitch_x [expr {($core_right - $core_left) / $columns}]
set clusters [expr {$levels * $columns}]
set set_size [tcl::mathop::+ {*}[dict values $spare_set]]
set spare_sets [expr {max(1, round($cells * $spare_share / ($clusters * $set_size)))}]
puts [format "spares: grid of %d by %d clusters, %.1f um by %.1f um apart, %d sets of %d cells each" \
    $columns $levels $pitch_x $pitch_y $spare_sets $set_size]

# Spare clusters
set spare_boxes {}
set cluster 0
for {set level 0} {$level < $levels} {incr level} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_left + ($column + 0.5) * $pitch_x}]
        set y [expr {$grid_bottom + $level * $pitch_y}]
        lappend spare_boxes {*}[add_cluster $cluster [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        incr cluster
    }
}

# Clusters where the grid leaves a point out of reach
# A cluster moved far from its grid point, round a macro, can leave a point
# out of reach, and one more cluster goes to that point.
lassign [farthest_point $spare_boxes] distance x y
while {$distance > $spare_reach} {
    if {$cluster >= 2 * $clusters} {
        error [format "spares: the point (%.0f, %.0f) is %.1f um from a spare" $x $y $distance]
    }
    puts [format "spares: the point (%.0f, %.0f) is %.1f um from a spare, one more cluster there" $x $y $distance]
    lappend spare_boxes {*}[add_cluster $cluster [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    incr cluster
    lassign [farthest_point $spare_boxes] distance x y
}
set spares [llength $spare_boxes]
set ties 0
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] getName] in [list $spare_tie_low $spare_tie_high]} {
        incr ties
    }
}
puts [format "spares: %d spares in %d clusters, %.2f%% of %d cells, and %d tie cells" \
    $spares $cluster [expr {100.0 * $spares / $cells}] $cells $ties]
puts [format "spares: farthest core point (%.0f, %.0f), %.1f um from a spare" $x $y $distance]
set share [expr {double($spares) / $cells}]
if {$share < $spare_share_min || $share > $spare_share_max} {
    error [format "spares: %.2f%% of the cells, outside %.1f%% to %.1f%%" [expr {100 * $share}] \
        [expr {100 * $spare_share_min}] [expr {100 * $spare_share_max}]]
}

# Spare bands
# Hard blockages kept the bands free of logic until now, and the legalizer
# counts no cell under one as placed in a row. Each that holds a spare turns
# soft, which still keeps global placement out.
set softened 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {![string match $spare_prefix* [$inst getName]]} continue
        set spare [$inst getBBox]
        if {[$spare xMin] < [$box xMax] && [$box xMin] < [$spare xMax] && [$spare yMin] < [$box yMax] && [$box yMin] < [$spare yMax]} {
            $blockage setSoft
            incr softened
            break
        }
    }
}
puts "spares: $softened blockages over spares made soft"

# Supplies
global_connect

# Legal places
# The spares are fixed, so the legalizer only moves a cell that it must.
set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "PLACED"} {
        dict set before [$inst getName] [$inst getLocation]
    }
}
detailed_placement
set moved 0
dict for {name location} $before {
    if {[[$block findInst $name] getLocation] ne $location} {
        incr moved
    }
}
puts "spares: legalization moved $moved other cells"

# Decap
# Each row with logic takes its share of decap in the gaps, spread along the
# row in step with its cell area, each piece at the west end of its gap.
# Every row, with logic or not, then takes small decap wherever a point of it
# lies farther than half the stretch from decap, so that cells which later
# repair puts into a bare row or stretch still have decap near them.
read_rows
set decap_large [$db findMaster [lindex $decap_masters 0]]
set decap_small [$db findMaster [lindex $decap_masters end]]
set small_area [expr {double([$decap_small getWidth]) * [$decap_small getHeight]}]
set large_area [expr {double([$decap_large getWidth]) * [$decap_large getHeight]}]
set half_stretch [expr {round($decap_stretch / 2 * $dbu)}]
set decap_count 0
set decap_area 0.0
set logic_area 0.0
set free_area 0.0
set logic_rows 0
set decap_rows 0
set shares {}
for {set index 0} {$index < $row_count} {incr index} {
    set site $row_site($index)
    set centres $row_decap($index)
    set placed 0.0

    # Share of a row with logic, spread with its cells
    if {[llength $row_logic($index)]} {
        incr logic_rows
        foreach run $row_free($index) {
            set free_area [expr {$free_area + double([lindex $run 1] - [lindex $run 0]) * $site * $row_site_height($index)}]
        }
        set row_area [tcl::mathop::+ 0.0 {*}[lmap cell $row_logic($index) { lindex $cell 1 }]]
        set budget [expr {$decap_share * $row_area}]
        set seen 0.0
        set cell_index 0
        foreach run $row_free($index) {
            lassign $run start end
            set run_end [expr {$row_x($index) + $end * $site}]
            while {$cell_index < [llength $row_logic($index)] && [lindex $row_logic($index) $cell_index 0] < $run_end} {
                set seen [expr {$seen + [lindex $row_logic($index) $cell_index 1]}]
                incr cell_index
            }
            set owed [expr {$budget * $seen / $row_area - $placed}]
            while {$owed >= $small_area / 2} {
                set master [expr {$owed >= 0.75 * $large_area ? $decap_large : $decap_small}]
                set width [expr {[$master getWidth] / $site}]
                if {[fit $start $end $width $start] ne $start} {
                    set master $decap_small
                    set width [expr {[$master getWidth] / $site}]
                    if {[fit $start $end $width $start] ne $start} break
                }
                add_cell $master $decap_prefix$decap_count $index $start
                lappend centres [expr {$row_x($index) + $start * $site + [$master getWidth] / 2}]
                incr decap_count
                set area [expr {double([$master getWidth]) * [$master getHeight]}]
                set placed [expr {$placed + $area}]
                set owed [expr {$owed - $area}]
                incr start $width
            }
        }
    }

    # Decap within half the stretch of every point of the row
    # Walking east, the first point out of reach gets a small decap as far
    # east as still reaches it.
    set width [expr {[$decap_small getWidth] / $site}]
    set row_end [expr {$row_x($index) + $row_sites($index) * $site}]
    set point $row_x($index)
    while {$point <= $row_end} {
        set covered_to -1
        foreach centre $centres {
            if {abs($centre - $point) <= $half_stretch} {
                set covered_to [expr {max($covered_to, $centre + $half_stretch)}]
            }
        }
        if {$covered_to >= $point} {
            set point [expr {$covered_to + 1}]
            continue
        }
        set best ""
        set target [expr {round(double($point + $half_stretch - $row_x($index)) / $site - $width / 2.0)}]
        foreach run $row_free($index) {
            lassign $run start end
            set candidate [fit $start $end $width $target]
            if {$candidate eq ""} continue
            set centre [expr {$row_x($index) + $candidate * $site + [$decap_small getWidth] / 2}]
            if {abs($centre - $point) > $half_stretch} continue
            if {$best eq "" || abs($candidate - $target) < abs($best - $target)} {
                set best $candidate
            }
        }
        if {$best eq ""} {
            set point [expr {$point + $half_stretch}]
            continue
        }
        add_cell $decap_small $decap_prefix$decap_count $index $best
        set centre [expr {$row_x($index) + $best * $site + [$decap_small getWidth] / 2}]
        lappend centres $centre
        incr decap_count
        set placed [expr {$placed + $small_area}]
        set point [expr {$centre + $half_stretch + 1}]
    }
    set row_decap($index) $centres

    if {[llength $centres]} {
        incr decap_rows
    }
    if {[llength $row_logic($index)]} {
        lappend shares [expr {$placed / $row_area}]
        set logic_area [expr {$logic_area + $row_area}]
    }
    set decap_area [expr {$decap_area + $placed}]
}

# Logic cells out of reach of decap, which the gaps could not mend
# A row packed solid beside a macro's pin edge takes no decap over more than
# the stretch, and there the decap of the rows next to it counts, which
# shares its rails.
set bins [dict create]
for {set index 0} {$index < $row_count} {incr index} {
    set y [expr {$row_y($index) + $row_site_height($index) / 2}]
    foreach centre $row_decap($index) {
        dict lappend bins [list [expr {$centre / $half_stretch}] [expr {$y / $half_stretch}]] [list $centre $y]
    }
}
set bare_rows 0
set out_of_reach 0
for {set index 0} {$index < $row_count} {incr index} {
    if {[llength $row_logic($index)] == 0} continue
    if {[llength $row_decap($index)] == 0} {
        incr bare_rows
    }
    set y [expr {$row_y($index) + $row_site_height($index) / 2}]
    foreach cell $row_logic($index) {
        set centre [lindex $cell 0]
        set near 0
        foreach {dx dy} {0 0 -1 0 1 0 0 -1 0 1 -1 -1 -1 1 1 -1 1 1} {
            set key [list [expr {$centre / $half_stretch + $dx}] [expr {$y / $half_stretch + $dy}]]
            if {![dict exists $bins $key]} continue
            foreach decap [dict get $bins $key] {
                if {hypot([lindex $decap 0] - $centre, [lindex $decap 1] - $y) <= $half_stretch} {
                    set near 1
                    break
                }
            }
            if {$near} break
        }
        if {!$near} {
            incr out_of_reach
            if {$out_of_reach <= 10} {
                puts [format "spares: no decap near the cell at (%.1f, %.1f)" \
                    [expr {$centre / double($dbu)}] [expr {$row_y($index) / double($dbu)}]]
            }
        }
    }
}

set shares [lsort -real $shares]
puts [format "spares: %d decap cells, %.0f um2, %.2f%% of %.0f um2 of logic cells, %.1f%% of the free sites in rows with logic" \
    $decap_count [expr {$decap_area / $dbu / $dbu}] [expr {100 * $decap_area / $logic_area}] \
    [expr {$logic_area / $dbu / $dbu}] [expr {100 * $decap_area / $free_area}]]
puts [format "spares: decap in %d rows, %d of %d rows with logic without decap, row shares %.1f%% to %.1f%% (median %.1f%%)" \
    $decap_rows $bare_rows $logic_rows [expr {100 * [lindex $shares 0]}] [expr {100 * [lindex $shares end]}] \
    [expr {100 * [lindex $shares [expr {[llength $shares] / 2}]]}]]
if {$bare_rows || $out_of_reach} {
    error "spares: $bare_rows rows with logic hold no decap, $out_of_reach logic cells have none within [expr {$decap_stretch / 2}] um"
}
if {$decap_area < $decap_share_min * $logic_area} {
    error "spares: decap under [expr {100 * $decap_share_min}]% of the logic cell area"
}

# Supplies of the new cells
global_connect
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name] && ![string match $decap_prefix* $name]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "spares: $name/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

# Legal placement
file delete $flow_dir/8_spares_check_placement.rpt
check_placement -verbose -report_file_name $flow_dir/8_spares_check_placement.rpt

write_db $flow_dir/8_spares.odb
write_def $flow_dir/8_spares.def
