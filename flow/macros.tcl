# Macro placement

source flow/settings.tcl

read_db $flow_dir/2_pad_ring.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Macro rows
# Every macro's Metal2 pins land on the vertical routing tracks, so each pin
# takes a track of its own.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_bottom + $core_top) / 2.0}]
foreach {name x anchor offset orient pin_edge} $macros {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "macros: no macro instance $name"
    }
    set master [$inst getMaster]
    set height [expr {[$master getHeight] / double($dbu)}]
    set phase {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$orient in {MY R180}} {
            set centre [expr {[$master getWidth] - $centre}]
        }
        lappend phase [expr {$centre % round($track_pitch_x * $dbu)}]
    }
    set phase [lindex [lsort -integer $phase] [expr {[llength $phase] / 2}]]
    set x [expr {round(($core_left + $x) / $track_pitch_x) * $track_pitch_x - $phase / double($dbu)}]
    switch $anchor {
        south { set y [expr {$core_bottom + $offset}] }
        north { set y [expr {$core_top - $offset - $height}] }
        below_middle { set y [expr {$middle - $offset - $height}] }
        above_middle { set y [expr {$middle + $offset}] }
        middle { set y [expr {$middle + $offset - $height / 2.0}] }
        default { error "macros: unknown row anchor $anchor" }
    }
    set y [expr {round($y * 200) / 200.0}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "macros: %-26s at (%.2f, %.2f) %s, pins %s" $name $x $y $orient $pin_edge]
}

# Legal macro places: inside the core and apart
set gap [expr {round($macro_gap * $dbu)}]
foreach {name x anchor offset orient pin_edge} $macros {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: $name leaves the core"
    }
    foreach {other other_x other_anchor other_offset other_orient other_edge} $macros {
        if {$other eq $name} continue
        set other_box [[$block findInst $other] getBBox]
        if {[$box xMin] < [$other_box xMax] + $gap && [$other_box xMin] < [$box xMax] + $gap
            && [$box yMin] < [$other_box yMax] + $gap && [$other_box yMin] < [$box yMax] + $gap} {
            error "macros: $name stands less than $macro_gap um from $other"
        }
    }
}

# Rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Bands for spare cells
# The strips between the core edge and the north and south macro rows stay
# free of logic, so that spare cells can be placed within 300 um of every
# point under those macros.
create_blockage -region [list $core_left $core_bottom $core_right [expr {$core_bottom + $macro_band}]]
create_blockage -region [list $core_left [expr {$core_top - $macro_band}] $core_right $core_top]

# Channels between macros
# Narrow channels between neighbouring macros, and between a macro and the
# core edge, take soft blockages so that the placer leaves them to routing.
set boxes {}
set channel_sides {}
foreach {name x anchor offset orient pin_edge} $macros {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list $name {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
}
foreach one $boxes {
    lassign $one name left bottom right top

    # Nearest macro to the east that shares some height
    set east $core_right
    set east_name ""
    set low $bottom
    set high $top
    foreach other $boxes {
        lassign $other other_name other_left other_bottom other_right other_top
        if {$other_name eq $name || $other_left < $right || $other_bottom >= $top || $other_top <= $bottom} continue
        if {$other_left < $east} {
            set east $other_left
            set east_name $other_name
            set low [expr {max($bottom, $other_bottom)}]
            set high [expr {min($top, $other_top)}]
        }
    }
    set width [expr {$east - $right}]
    if {$east < $core_right && $width < $macro_channel_min} {
        error "macros: the channel east of $name is [format %.1f $width] um, under $macro_channel_min"
    }
    if {$width > 0 && $width <= $macro_channel_max} {
        create_blockage -soft -region [list $right $low $east $high]
        puts [format "macros: channel of %.1f um east of %s" $width $name]
        if {$east_name ne ""} {
            lappend channel_sides [list $name east] [list $east_name west]
        }
    }

    # Channel without rows
    # A product's settings may take the rows out of the channel east of a
    # macro, so that no supply rails, and none of their via stacks down from
    # the straps, take the channel's vertical tracks.
    if {[info exists rowless_channels] && $name in $rowless_channels} {
        set removed 0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] >= round($right * $dbu) && [$row_box xMax] <= round($east * $dbu) \
                && [$row_box yMax] > round($low * $dbu) && [$row_box yMin] < round($high * $dbu)} {
                odb::dbRow_destroy $row
                incr removed
            }
        }
        puts [format "macros: %d rows removed from the channel east of %s" $removed $name]
    }

    # Core edge to the west, where no macro stands between
    set open 1
    foreach other $boxes {
        lassign $other other_name other_left other_bottom other_right other_top
        if {$other_name ne $name && $other_right <= $left && $other_bottom < $top && $other_top > $bottom} {
            set open 0
        }
    }
    set width [expr {$left - $core_left}]
    if {$open && $width > 0 && $width <= $macro_channel_max} {
        create_blockage -soft -region [list $core_left $bottom $left $top]
        puts [format "macros: channel of %.1f um west of %s" $width $name]
    }
}

# Channel mouths
# Every wire that crosses the middle row through a channel between macros
# turns at the macro corners where the channel opens into the cell bands. The
# corners beyond the halo take soft blockages, which keep logic out, so that
# the cells' pin access does not take the Metal2 tracks that those turns need.
# Decap, which has no signal pins, may still fill them.
foreach side [lsort -unique $channel_sides] {
    lassign $side name edge
    set box [[$block findInst $name] getBBox]
    set x [expr {($edge eq "east" ? [$box xMax] : [$box xMin]) / double($dbu)}]
    set x_far [expr {$edge eq "east" ? $x + $macro_mouth : $x - $macro_mouth}]
    set bottom [expr {[$box yMin] / double($dbu) - $macro_halo}]
    set top [expr {[$box yMax] / double($dbu) + $macro_halo}]
    create_blockage -soft -region [list [expr {min($x, $x_far)}] [expr {$bottom - $macro_mouth}] [expr {max($x, $x_far)}] $bottom]
    create_blockage -soft -region [list [expr {min($x, $x_far)}] $top [expr {max($x, $x_far)}] [expr {$top + $macro_mouth}]]
    puts [format "macros: channel mouths kept free at the %s corners of %s" $edge $name]
}

write_db $flow_dir/3_macros.odb
write_def $flow_dir/3_macros.def
