# Spare, decap and utilization check

source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# Spoil the design first where CHECK_EDIT names a script, to test the check
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "check_physical: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0

proc verdict {item passed text} {
    puts "check_physical: $item: [expr {$passed ? "ok" : "FAIL"}], $text"
    if {!$passed} {
        incr ::failures
    }
}

proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

proc square_microns {area} {
    format %.0f [expr {$area / $::dbu / $::dbu}]
}

# Cells by kind
# Logic cells are the standard cells other than decap and fill. Spares are
# the gates and flops that carry the spare prefix, without their tie cells,
# and they are counted against the other logic cells, which are the design's
# cells before the spares went in. A spare whose output drives a net has
# been taken into the logic by an ECO and counts as a logic cell.
set spare_masters [dict keys $spare_set]
set tie_masters [list $spare_tie_low $spare_tie_high]
set macros {}
set logic {}
set spares {}
set used_spares {}
set spare_ties {}
set decaps {}
set fills {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {![$master isCore]} continue
    if {$name in $decap_masters} {
        lappend decaps $inst
        continue
    }
    set fill 0
    foreach pattern $fill_masters {
        if {[string match $pattern $name]} {
            set fill 1
        }
    }
    if {$fill} {
        lappend fills $inst
        continue
    }
    lappend logic $inst
    if {[string match $spare_prefix* [$inst getName]]} {
        if {$name in $spare_masters} {
            set used 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {$used} {
                lappend used_spares $inst
            } else {
                lappend spares $inst
            }
        } elseif {$name in $tie_masters} {
            lappend spare_ties $inst
        }
    }
}
set others [expr {[llength $logic] - [llength $spares] - [llength $spare_ties]}]
puts "check_physical: [llength $logic] logic cells ([llength $spares] spares, [llength $spare_ties] spare tie cells),\
    [llength $decaps] decap, [llength $fills] fill, [llength $macros] macros"
puts "check_physical: [llength $used_spares] spares used by an ECO[expr {[llength $used_spares] ? ": [lmap inst $used_spares {$inst getName}]" : ""}]"

# Spare count
set share [expr {$others ? double([llength $spares]) / $others : 0.0}]
verdict "spare count" [expr {$share >= $spare_share_min && $share <= $spare_share_max}] \
    [format "%d spares, %.2f%% of %d other logic cells (%.1f%% to %.1f%%)" [llength $spares] [expr {100 * $share}] \
        $others [expr {100 * $spare_share_min}] [expr {100 * $spare_share_max}]]

# Spare inputs, each on a net driven by a spare tie cell
set loose {}
set crowded {}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        set driver ""
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ni $tie_masters} {
            lappend loose "[$inst getName]/[$mterm getName]"
        } elseif {[llength [$net getITerms]] - 1 > $spare_tie_fanout} {
            lappend crowded [$net getName]
        }
    }
}
set crowded [lsort -unique $crowded]
verdict "spare inputs" [expr {[llength $loose] == 0 && [llength $crowded] == 0}] \
    "[llength $loose] inputs not on a tie cell[expr {[llength $loose] ? ", such as [lindex $loose 0]" : ""}],\
    [llength $crowded] tie nets over $spare_tie_fanout loads"

# Reach of the spares
# Every core point on the grid must lie within the reach of a spare's box.
# Spares are binned by their centres in squares a little wider than the
# reach, so a spare within reach of a point lies in its bin or a neighbour's.
# A point is left as soon as a spare lies within the farthest distance found
# so far.
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set bin [expr {$spare_reach + 20.0}]
set boxes {}
set bins [dict create]
foreach inst $spares {
    set box [$inst getBBox]
    set shape [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    lassign $shape x0 y0 x1 y1
    lappend boxes $shape
    dict lappend bins [expr {int((($x0 + $x1) / 2 - $left) / $bin)}],[expr {int((($y0 + $y1) / 2 - $bottom) / $bin)}] $shape
}
set worst {0.0 0.0 0.0}
set points 0
if {[llength $boxes]} {
    set steps_x [expr {int(ceil(($right - $left) / $spare_grid))}]
    set steps_y [expr {int(ceil(($top - $bottom) / $spare_grid))}]
    for {set i 0} {$i <= $steps_x} {incr i} {
        set x [expr {min($left + $i * $spare_grid, $right)}]
        set column [expr {int(($x - $left) / $bin)}]
        for {set j 0} {$j <= $steps_y} {incr j} {
            set y [expr {min($bottom + $j * $spare_grid, $top)}]
            set row [expr {int(($y - $bottom) / $bin)}]
            incr points
            set candidates {}
            foreach {di dj} {0 0 -1 0 1 0 0 -1 0 1 -1 -1 -1 1 1 -1 1 1} {
                set key [expr {$column + $di}],[expr {$row + $dj}]
                if {[dict exists $bins $key]} {
                    lappend candidates {*}[dict get $bins $key]
                }
            }
            set nearest 1e30
            foreach shape $candidates {
                lassign $shape x0 y0 x1 y1
                set nearest [expr {min($nearest, hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1)))}]
                if {$nearest <= [lindex $worst 0]} break
            }
            if {$nearest > $spare_reach} {
                foreach shape $boxes {
                    lassign $shape x0 y0 x1 y1
                    set nearest [expr {min($nearest, hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1)))}]
                }
            }
            if {$nearest > [lindex $worst 0]} {
                set worst [list $nearest $x $y]
            }
        }
    }
}
lassign $worst distance x y
if {[llength $boxes]} {
    verdict "spare reach" [expr {$distance <= $spare_reach}] \
        [format "%d core points on a %.0f um grid, the farthest, (%.0f, %.0f), %.1f um from a spare (at most %.0f)" \
            $points $spare_grid $x $y $distance $spare_reach]
} else {
    verdict "spare reach" 0 "no spares"
}

# Decap area
set logic_area [area_of $logic]
set decap_area [area_of $decaps]
set decap_share [expr {$logic_area > 0 ? $decap_area / $logic_area : 0.0}]
verdict "decap area" [expr {$decap_share >= $decap_share_min}] \
    [format "%s um2, %.2f%% of %s um2 of logic cells (at least %.0f%%)" [square_microns $decap_area] \
        [expr {100 * $decap_share}] [square_microns $logic_area] [expr {100 * $decap_share_min}]]

# Cells by row
set by_height [dict create]
set rows [$block getRows]
foreach row $rows {
    lassign [$row getOrigin] row_x row_y
    dict lappend by_height $row_y $row
    set row_logic($row) {}
    set row_decap($row) {}
    set row_area($row) 0.0
    set row_decap_area($row) 0.0
}
set strays {}
foreach {kind insts} [list logic $logic decap $decaps] {
    foreach inst $insts {
        set box [$inst getBBox]
        set home ""
        if {[dict exists $by_height [$box yMin]]} {
            foreach row [dict get $by_height [$box yMin]] {
                set span [$row getBBox]
                if {[$box xMin] >= [$span xMin] && [$box xMax] <= [$span xMax]} {
                    set home $row
                    break
                }
            }
        }
        if {$home eq ""} {
            lappend strays [$inst getName]
            continue
        }
        set area [expr {double([$box getDX]) * [$box getDY]}]
        if {$kind eq "logic"} {
            lappend row_logic($home) [expr {([$box xMin] + [$box xMax]) / 2}]
            set row_area($home) [expr {$row_area($home) + $area}]
        } else {
            lappend row_decap($home) [expr {([$box xMin] + [$box xMax]) / 2}]
            set row_decap_area($home) [expr {$row_decap_area($home) + $area}]
        }
    }
}
verdict "cells in rows" [expr {[llength $strays] == 0}] \
    "[llength $strays] logic or decap cells outside the rows[expr {[llength $strays] ? ", such as [lindex $strays 0]" : ""}]"

# Decap spread
# Every row that holds logic cells holds decap, and no logic cell's centre
# lies farther than half the stretch from a decap cell's centre, in its own
# row or another. Rows beside a macro's pin edge can be packed solid over
# more than the stretch, and the decap of the rows next to them shares their
# rails.
set half_stretch [expr {round($decap_stretch / 2 * $dbu)}]
set logic_rows 0
set bare_rows {}
set far_cells 0
set far_example ""
set shares {}
set bins [dict create]
foreach row $rows {
    set y [expr {[lindex [$row getOrigin] 1] + [[$row getSite] getHeight] / 2}]
    foreach centre $row_decap($row) {
        dict lappend bins [list [expr {$centre / $half_stretch}] [expr {$y / $half_stretch}]] [list $centre $y]
    }
}
foreach row $rows {
    if {[llength $row_logic($row)] == 0} continue
    incr logic_rows
    lappend shares [expr {$row_decap_area($row) / $row_area($row)}]
    if {[llength $row_decap($row)] == 0} {
        lappend bare_rows [$row getName]
    }
    set y [expr {[lindex [$row getOrigin] 1] + [[$row getSite] getHeight] / 2}]
    foreach centre $row_logic($row) {
        set near 0
        set bin_x [expr {$centre / $half_stretch}]
        set bin_y [expr {$y / $half_stretch}]
        foreach {dx dy} {0 0 -1 0 1 0 0 -1 0 1 -1 -1 -1 1 1 -1 1 1} {
            set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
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
            incr far_cells
            if {$far_example eq ""} {
                set far_example [format "at (%.1f, %.1f) in %s" [expr {$centre / double($dbu)}] \
                    [expr {$y / double($dbu)}] [$row getName]]
            }
        }
    }
}
set shares [lsort -real $shares]
verdict "decap rows" [expr {$logic_rows > 0 && [llength $bare_rows] == 0}] \
    "[llength $bare_rows] of $logic_rows rows with logic hold no decap[expr {[llength $bare_rows] ? ", such as [lindex $bare_rows 0]" : ""}]"
verdict "decap spread" [expr {$logic_rows > 0 && $far_cells == 0}] \
    [format "%d logic cells farther than %.0f um from decap%s" $far_cells [expr {$decap_stretch / 2}] \
        [expr {$far_cells ? ", such as one $far_example" : ""}]]
if {[llength $shares]} {
    puts [format "check_physical: decap share of a row from %.1f%% to %.1f%%, median %.1f%%" \
        [expr {100 * [lindex $shares 0]}] [expr {100 * [lindex $shares end]}] \
        [expr {100 * [lindex $shares [expr {[llength $shares] / 2}]]}]]
}

# Wiring layers
# Every signal and clock wire, vias included, stays on the top signal layer
# or below. The chip's pins on the bond pads are pins, not wires, and nets
# that only abut at the pads carry no wire.
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set wired_nets 0
set high_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired_nets
    $decoder begin $wire
    set highest 0
    while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$operation == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$operation == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            set layer [$decoder getLayer]
        }
        if {$layer ne "NULL"} {
            set highest [expr {max($highest, [$layer getRoutingLevel])}]
        }
    }
    if {$highest > $top_level} {
        lappend high_nets [$net getName]
    }
}
verdict "wiring layers" [expr {$wired_nets > 0 && [llength $high_nets] == 0}] \
    "[llength $high_nets] of $wired_nets wired signal and clock nets above $top_signal_layer[expr {[llength $high_nets] ? ", such as [lindex $high_nets 0]" : ""}]"

# Utilization of the placed design, without decap and fill
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area [area_of $macros]
set utilization [expr {($logic_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= $utilization_max}] \
    [format "%.1f%% of the core (logic cells %.3f mm2, macros %.3f mm2, at most %.0f%%)" \
        [expr {100 * $utilization}] [expr {$logic_area / $dbu / $dbu / 1e6}] \
        [expr {$macro_area / $dbu / $dbu / 1e6}] [expr {100 * $utilization_max}]]

if {$failures} {
    puts "check_physical: FAIL, $failures checks failed"
    exit 1
}
puts "check_physical: PASS"
